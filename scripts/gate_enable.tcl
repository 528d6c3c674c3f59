# Clock-gating checks at the clock gates and their copies
#
# One corner and one mode a session, timed as sign-off times them: the final
# database, sign-off's extraction of that corner and sign-off's effective
# constraints of that mode (GATE_SIGNOFF names the sign-off run's folder).
# For every clock gate it takes the setup and hold slack at the enable
# (GATE) and the test enable (SCE), and prints for each gate that has copies
# the worst over the copies, the copy that gives it and its distance from
# the enable's driver. It fails on a negative slack, a missing file, or an
# enable pin that is neither timed nor held constant by the mode.

set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
set database $::env(GATE_DATABASE)
set signoff_dir $::env(GATE_SIGNOFF)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $corner_names $corner]} {
  puts "gate enable: FAIL unknown corner $corner"
  exit 1
}
set spef $signoff_dir/parasitics/[dict get $corner_names $corner].spef
set sdc $signoff_dir/timing/$mode/[dict get $corner_names $corner]/effective.sdc
foreach file [list $database $spef $sdc] {
  if {![file readable $file]} {
    puts "gate enable: FAIL missing $file"
    exit 1
  }
}

read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
sta::find_logic_constants

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set infinite 1e29

# Slack at a pin, or "" where no path reaches it
proc pin_slack {pin side} {
  set value [get_property $pin [expr {$side eq "setup" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || abs($value) > $::infinite} {
    return ""
  }
  return $value
}

proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

# Group the gates by the gate that they copy
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  dict lappend groups [regsub {_copy_[0-9]+$} [$inst getName] {}] $inst
}

set failures 0
set overall {setup {} hold {}}
set timed 0
set constant 0
foreach {original insts} $groups {
  set worst {setup {} hold {}}
  foreach inst $insts {
    foreach pin_name {GATE SCE} {
      set pin [get_pins [$inst getName]/$pin_name]
      if {[llength $pin] != 1} {
        puts "gate enable: FAIL no timing pin [$inst getName]/$pin_name"
        incr failures
        continue
      }
      set any 0
      foreach side {setup hold} {
        set slack [pin_slack $pin $side]
        if {$slack eq ""} {
          continue
        }
        set any 1
        # Distance from the enable's driver
        set iterm [$inst findITerm $pin_name]
        set distance 0
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            lassign [$other getAvgXY] found x y
            lassign [$iterm getAvgXY] found pin_x pin_y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
          }
        }
        set entry [list $slack [$inst getName]/$pin_name $distance]
        if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
          dict set worst $side $entry
        }
        if {[dict get $overall $side] eq "" || $slack < [lindex [dict get $overall $side] 0]} {
          dict set overall $side $entry
        }
        if {$slack < 0} {
          puts [format "gate enable: FAIL %s %s slack %.4f ns at %s" $corner/$mode $side $slack [$inst getName]/$pin_name]
          incr failures
        }
      }
      if {$any} {
        incr timed
      } elseif {[is_constant $pin]} {
        incr constant
      } else {
        puts "gate enable: FAIL [$inst getName]/$pin_name is neither timed nor constant in $mode"
        incr failures
      }
    }
  }
  if {[llength $insts] > 1} {
    set line [format "gate enable: %s %s, %d gates" $corner/$mode $original [llength $insts]]
    foreach side {setup hold} {
      if {[dict get $worst $side] ne ""} {
        lassign [dict get $worst $side] slack where distance
        append line [format ", %s %.3f ns at %s (%.0f um from its driver)" $side $slack $where $distance]
      }
    }
    puts $line
  }
}
if {$timed == 0} {
  puts "gate enable: FAIL no enable pin is timed at $corner/$mode"
  incr failures
}
foreach side {setup hold} {
  if {[dict get $overall $side] ne ""} {
    lassign [dict get $overall $side] slack where distance
    puts [format "gate enable: %s worst %s slack %.4f ns at %s, %.0f um from its driver" $corner/$mode $side $slack $where $distance]
  }
}
puts "gate enable: $corner/$mode [dict size $groups] gated domains, [tcl::mathop::+ {*}[lmap {name insts} $groups {llength $insts}]] gates with the copies, $timed enable pins timed, $constant held constant"
if {$failures} {
  puts "gate enable: FAIL $failures at $corner/$mode"
  exit 1
}
puts "gate enable: PASS $corner/$mode"

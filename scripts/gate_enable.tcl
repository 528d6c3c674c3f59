# Clock gate copies and their enables

set database $::env(GATE_DATABASE)
set signoff_dir $::env(GATE_SIGNOFF)
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set modes {func shift}
set failures 0
proc fail {detail} {
  puts "gate enable: FAIL $detail"
  incr ::failures
}

if {![file readable $database]} {
  puts "gate enable: FAIL missing $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group the gates by the gate that they copy
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict lappend groups [regsub {_copy_[0-9]+$} [$inst getName] {}] $inst
  }
}
set copies [tcl::mathop::+ {*}[lmap {name insts} $groups {llength $insts}]]
puts "gate enable: $database, [dict size $groups] gates in the RTL, $copies with their copies"

# Trace a pin's net back through buffers to the first other driver
proc source_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "unconnected"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]]} {
        return "port [[lindex [$net getBTerms] 0] getName]"
      }
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set iterm [$inst findITerm A]
  }
}

# Check that every copy takes its enables from the gate's own sources
# Repair buffers the enable nets for the fanout limit, so each copy's GATE
# and SCE are traced back through buffers and delay cells.
set places {}
dict for {original insts} $groups {
  foreach pin {GATE SCE} {
    set sources {}
    foreach inst $insts {
      dict lappend sources [source_of [$inst findITerm $pin]] [$inst getName]
    }
    if {[dict size $sources] != 1} {
      fail "the copies of $original take $pin from [dict size $sources] sources: $sources"
    }
  }
  foreach inst $insts {
    lassign [[$inst findITerm GATE] getAvgXY] found x y
    dict set places [string map {\\ ""} [$inst getName]] [list $x $y]
  }
}

# Read sign-off's slack at every gate's enables
# Sign-off times GATE in both modes and holds SCE constant in both, so a
# gate whose GATE has no setup or hold row at some corner and mode was not
# timed there.
set worst {}
foreach mode $modes {
  foreach {corner name} $corners {
    set report $signoff_dir/timing/$mode/$name/sta.tsv
    if {![file readable $report]} {
      fail "missing $report"
      continue
    }
    set slacks {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack" || ![regexp {^(.+)/(GATE|SCE)$} [lindex $fields 5] -> gate pin]} {
        continue
      }
      if {![dict exists $places $gate]} {
        continue
      }
      set side [lindex $fields 2]
      set slack [lindex $fields 4]
      set key [list $gate $pin $side]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
      }
    }
    close $stream
    dict for {original insts} $groups {
      foreach inst $insts {
        set gate [string map {\\ ""} [$inst getName]]
        foreach side {setup hold} {
          if {![dict exists $slacks [list $gate GATE $side]]} {
            fail "sign-off's report at $mode/$corner has no $side slack at $gate/GATE"
          }
        }
      }
    }
    # Worst of each gate's copies, and the worst overall
    set overall {setup {} hold {}}
    dict for {original insts} $groups {
      set line ""
      foreach side {setup hold} {
        set best {}
        foreach inst $insts {
          set gate [string map {\\ ""} [$inst getName]]
          foreach pin {GATE SCE} {
            if {[dict exists $slacks [list $gate $pin $side]]} {
              set slack [dict get $slacks [list $gate $pin $side]]
              if {$best eq "" || $slack < [lindex $best 0]} {
                set best [list $slack $gate/$pin]
              }
            }
          }
        }
        if {$best ne ""} {
          append line [format ", %s %.3f ns at %s" $side {*}$best]
          if {[dict get $overall $side] eq "" || [lindex $best 0] < [lindex [dict get $overall $side] 0]} {
            dict set overall $side $best
          }
        }
      }
      if {[llength $insts] > 1} {
        puts [format "gate enable: %s/%s %s, %d gates%s" $mode $corner [string map {\\ ""} $original] [llength $insts] $line]
      }
    }
    foreach side {setup hold} {
      if {[dict get $overall $side] ne ""} {
        puts [format "gate enable: %s/%s worst %s slack %.4f ns at %s" $mode $corner $side {*}[dict get $overall $side]]
      }
    }
  }
}

if {$failures} {
  puts "gate enable: FAIL $failures problems"
  exit 1
}
puts "gate enable: PASS, every copy on its gate's enable sources, sign-off timed every gate's enable at every corner and mode"

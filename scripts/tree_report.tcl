# Clock tree report

# Insertion, skew, slew, buffers and power of a built tree at one corner, on
# placement estimates, or on the extracted wires of a sign-off run where
# TREE_SPEF_DIR names its parasitics folder. At the typical corner it also
# gives the power with the activity that a sign-off run recorded for the
# workload (TREE_ACTIVITY).
# Tree buffers that the recorded netlist did not have take the activity of
# their clock gate's output, or of their clock above the gates.

set database $::env(TREE_DATABASE)
set corner $::env(TREE_CORNER)
set files [list $database]
if {$corner eq "typ"} {
  lappend files $::env(TREE_ACTIVITY)
}
foreach file $files {
  if {![file readable $file]} {
    puts "tree report: FAIL missing $file"
    exit 1
  }
}
source [file dirname [info script]]/../flow/extract.tcl

# Read the kit at one corner and the database
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# Scale the wire models as sign-off's extraction does
set scale [expr {[dict exists $::capacitance_scale $corner] ? [dict get $::capacitance_scale $corner] : 1.0}]
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
while {[gets $stream line] >= 0} {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
}
close $stream
set spef_dir [expr {[info exists ::env(TREE_SPEF_DIR)] ? $::env(TREE_SPEF_DIR) : ""}]
if {$spef_dir eq ""} {
  estimate_parasitics -placement
} else {
  set spef $spef_dir/[dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
  if {![file readable $spef]} {
    puts "tree report: FAIL missing $spef"
    exit 1
  }
  read_spef $spef
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

proc is_tree_buffer {name} {
  foreach pattern {clkbuf_* delaybuf_* clk_ctrl_balance* clock_split_* clock_skew_*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Count the tree buffers by size
set sizes {}
set tree_pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_tree_buffer $name]} {
    dict incr sizes [[$inst getMaster] getName]
    lappend tree_pins [get_pins $name/A]
  } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend tree_pins [get_pins $name/CLK]
  }
}
set total 0
foreach {cell count} $sizes {
  incr total $count
}
puts "tree report: $total tree buffers: [lsort -stride 2 $sizes]"
set delay_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]]
set gate_count [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] sg13g2_slgcp_1]]
puts "tree report: $delay_buffers delay buffers, $gate_count clock gates"

# Arrival at the register clock pins
foreach clock {clk clk_ctrl} {
  set arrivals {}
  set slew 0.0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "name == CLK"] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    lappend arrivals [sta::time_sta_ui [$path arrival]]
    if {[get_property $pin slew_max] > $slew} {
      set slew [get_property $pin slew_max]
      set worst [get_full_name $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "tree report: %s %s %d registers, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
    $corner $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  puts [format "tree report: %s %s worst clock-pin slew %.3f ns (%s)" $corner $clock $slew $worst]
}

# Deepest path at this corner
# Every register is padded up to the latest domain, so the path that sets
# the insertion is the one with the fewest delay buffers: of the clk
# registers whose path has the fewest, the one whose clock arrives last. It
# is printed from the clock port down, each tree cell with its position and
# the arrival at its output.
proc arrival_at {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}
proc driver_of {iterm} {
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      return $candidate
    }
  }
  return ""
}
# Delay buffers from a net's driver up to the clock port
proc padding_above {net} {
  if {[dict exists $::padding $net]} {
    return [dict get $::padding $net]
  }
  set count 0
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set inst [$candidate getInst]
      set input [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
      set count [expr {[padding_above [$input getNet]] + [string match delaybuf_* [$inst getName]]}]
    }
  }
  dict set ::padding $net $count
  return $count
}
# With TREE_DOMAIN naming a gate, only the registers below it and its copies
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend found $iterm
    } elseif {[is_tree_buffer [$inst getName]]} {
      lappend found {*}[registers_below [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set candidates [get_pins -of_objects [all_registers -clock clk] -filter "name == CLK"]
if {[info exists ::env(TREE_DOMAIN)] && $::env(TREE_DOMAIN) ne ""} {
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getName] eq $::env(TREE_DOMAIN) || [string match $::env(TREE_DOMAIN)_copy_* [$inst getName]]} {
      foreach iterm [registers_below [[$inst findITerm GCLK] getNet]] {
        lappend candidates [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
  }
  puts "tree report: $corner deepest path below $::env(TREE_DOMAIN), [llength $candidates] registers"
}
set padding {}
set deepest ""
foreach pin $candidates {
  lassign [sta::sta_to_db_pin $pin] iterm
  set key [list [padding_above [$iterm getNet]] [expr {-[arrival_at $pin]}]]
  if {$deepest eq "" || [lindex $key 0] < [lindex $best 0] || ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
    set best $key
    set deepest $pin
  }
}
set steps {}
lassign [sta::sta_to_db_pin $deepest] iterm
while {[set driver [driver_of $iterm]] ne ""} {
  set inst [$driver getInst]
  lassign [$inst getLocation] x y
  set steps [linsert $steps 0 [format "tree report: %s deepest %-48s %-15s %6.0f %6.0f %.3f" $corner [$inst getName] \
    [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [arrival_at [get_pins [$inst getName]/[[$driver getMTerm] getName]]]]]
  set iterm [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" ? "CLK" : "A"}]]
}
puts [join $steps \n]
puts [format "tree report: %s deepest %-48s %-15s %6s %6s %.3f (%d delay buffers above)" $corner [get_full_name $deepest] register "" "" \
  [arrival_at $deepest] [lindex $best 0]]

# Slew at the tree's own inputs
set slew 0.0
foreach pin $tree_pins {
  if {[get_property $pin slew_max] > $slew} {
    set slew [get_property $pin slew_max]
    set worst [get_full_name $pin]
  }
}
puts [format "tree report: %s worst slew at a tree buffer or gate input %.3f ns (%s)" $corner $slew $worst]

if {$corner ne "typ"} {
  exit 0
}

# Set the workload's activity
namespace eval ::so {}
source $::env(TREE_ACTIVITY)
proc set_domain_activity {net activity} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_tree_buffer [$inst getName]]} {
      continue
    }
    foreach pin {A X} {
      sta::set_power_pin_activity [get_pins [$inst getName]/$pin] {*}$activity
    }
    set_domain_activity [[$inst findITerm X] getNet] $activity
  }
}
foreach clock {clk clk_ctrl} {
  set_domain_activity [[$block findBTerm $clock] getNet] $::so::activity($clock)
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    # A copy of a gate takes the activity of the gate it copies
    set name [string map {\\ {} / .} [regsub {_copy_[0-9]+$} [$inst getName] {}]].GCLK
    if {![info exists ::so::activity($name)]} {
      puts "tree report: FAIL no activity for $name"
      exit 1
    }
    set_domain_activity [[$inst findITerm GCLK] getNet] $::so::activity($name)
  }
}

# Power by class, and of the tree by buffer size
set classes {}
set tree_cells {}
set tree_sizes {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match RM_* $cell]} {
    set class macros
  } elseif {[is_tree_buffer $name]} {
    set class tree
    dict incr tree_cells $cell
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    dict set tree_sizes $cell [expr {[dict exists $tree_sizes $cell] ? [dict get $tree_sizes $cell] + $power : $power}]
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    set class gates
  } elseif {[string match sg13g2_sdf* $cell]} {
    set class registers
  } else {
    set class other
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set classes $class [expr {[dict exists $classes $class] ? [dict get $classes $class] + $power : $power}]
}
set sum 0.0
dict for {class power} $classes {
  puts [format "tree report: typ power %-9s %.2f mW" $class [expr {$power * 1e3}]]
  set sum [expr {$sum + $power}]
}
puts [format "tree report: typ power total     %.2f mW" [expr {$sum * 1e3}]]
foreach cell [lsort [dict keys $tree_sizes]] {
  puts [format "tree report: typ tree power %-13s %4d cells %.2f mW" $cell [dict get $tree_cells $cell] [expr {[dict get $tree_sizes $cell] * 1e3}]]
}

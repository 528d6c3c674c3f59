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
    set name [string map {\\ {} / .} [$inst getName]].GCLK
    if {![info exists ::so::activity($name)]} {
      puts "tree report: FAIL no activity for $name"
      exit 1
    }
    set_domain_activity [[$inst findITerm GCLK] getNet] $::so::activity($name)
  }
}

# Power by class
set classes {}
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[string match RM_* $cell]} {
    set class macros
  } elseif {[is_tree_buffer $name]} {
    set class tree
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

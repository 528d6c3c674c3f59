# Skew between the two clock trees

source [file dirname [info script]]/../flow/transfer_skew.tcl
source [file dirname [info script]]/../flow/extract.tcl

set corner $::env(SKEW_CORNER)
set database $::env(SKEW_DATABASE)
set limit 0.150
puts "clock_skew: $database at the $corner corner"

# Load one corner only, so that no latency mixes corners
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
if {![file exists $database]} {
  puts "FAIL  clock_skew: $database is missing"
  exit 1
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract a routed layout, estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "clock_skew: extracting routed wires"
  extract_routed $corner
} else {
  puts "clock_skew: estimating placed wires"
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Measure without the OCV derates, which would widen one side only
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set skews [transfer_skews $corner]
lassign [skew_summary $skews] offset worst
puts [format "clock_skew: %d register pairs, clk_ctrl %.3f ns ahead of clk on average" [llength $skews] $offset]
puts [format "clock_skew: worst pair %.3f ns, %s to %s" {*}$worst]

# Report the SRAM clock against its capture registers
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
foreach macro $macros {
  set name [get_full_name $macro]
  set wrapper [string range $name 0 [string last /u_sram $name]-1]
  set capture {}
  foreach cell $flops {
    if {[string first $wrapper/read_data [get_full_name $cell]] == 0} {
      lappend capture $cell
    }
  }
  if {![llength $capture]} {
    continue
  }
  set sum 0.0
  foreach cell $capture {
    set sum [expr {$sum + [clock_pin_latency $cell]}]
  }
  set pin [get_pins -of_objects $macro -filter "name == A_CLK"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  puts [format "clock_skew: %-34s A_CLK %.3f ns, capture registers %.3f ns" $wrapper \
    [sta::time_sta_ui [$path arrival]] [expr {$sum / [llength $capture]}]]
}

if {abs([lindex $worst 0]) > $limit} {
  puts [format "FAIL  clock_skew: %.3f ns between clk and clk_ctrl at %s, over %.3f ns" [lindex $worst 0] $corner $limit]
  exit 1
}
puts [format "pass  clock_skew: %.3f ns between clk and clk_ctrl at %s, limit %.3f ns" [lindex $worst 0] $corner $limit]

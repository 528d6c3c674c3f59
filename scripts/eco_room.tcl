# Room for the outdoor change

source [file dirname [info script]]/../flow/extract.tcl

set corner $::env(ROOM_CORNER)
set mode $::env(ROOM_MODE)
set database $::env(ROOM_DATABASE)
set hold_floor 0.020
set slew_floor 0.8
puts "eco_room: $database at the $corner corner in $mode"

# Load one corner and one mode only, so that nothing mixes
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
  puts "FAIL  eco_room: $database is missing"
  exit 1
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed $corner
set ::clock_tree_built 1

# Count hold endpoints under the floor
read_sdc [file dirname [info script]]/../flow/$mode.sdc
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_floor]
set worst ""
if {[llength $ends]} {
  set worst [format "%.3f" [get_property [lindex $ends 0] slack]]
}
puts [format "eco_room: %s %s: %d hold endpoints under %.0f ps, worst %s ns" \
  $corner $mode [llength $ends] [expr {$hold_floor * 1000}] $worst]

# Count pins between the change's transition limit and the base's
# With the limit cut to 0.8 ns, every pin over it is reported as a miss, so
# the count covers the pins that the change must mend.
if {$corner eq "slow" && $mode eq "func"} {
  set_max_transition $slew_floor [current_design]
  set report [file join [file dirname $database] eco_room_slew.rpt]
  report_check_types -max_slew -violators -digits 3 > $report
  set count 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  close $stream
  puts [format "eco_room: slow: %d pins with slew over %.1f ns (%s)" $count $slew_floor $report]
}

# Count the instances that the 4% share allows
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr placed
}
puts [format "eco_room: %d placed instances without fill, 4%% is %d" $placed [expr {$placed * 4 / 100}]]

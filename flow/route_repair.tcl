# Repair on routed wires

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan_setup.tcl
source [file dirname [info script]]/transfer_skew.tcl
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
open_stage $input

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Summarize timing and electrical misses
proc report_state {title} {
  puts "route repair: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(RESULTS)/$::output.electrical.rpt
  set misses 0
  set stream [open $::env(RESULTS)/$::output.electrical.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr misses
    }
  }
  close $stream
  puts "route repair: $misses slew, capacitance and fanout misses"
}

# Time on extracted wires
# The placement estimate comes first only to give repair a wire model for
# the nets that it changes. Without one it timed them with no wire at all
# (EST-0027), and its setup repairs came out 0.6 ns short once rerouted.
estimate_parasitics -placement
read_corner_spefs $::env(RESULTS)/$::input.spef {slow fast}
time_with_tree
release_scan_setup
report_state "routed database"

# Record every net's pins and their cells
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Set up the legalizer before any buffer goes in
# insert_buffer legalizes its new cell and crashed (SIGFPE in the
# legalizer's grid) in a session that had not yet placed anything.
remove_fillers
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
set before [net_signatures]
global_route -start_incremental

# Move clk_ctrl onto clk on the extracted wires
# Buffers only go into the chain here. Taking one out of the routed chain
# stopped the incremental router (GRT-0703) in a trial, and insert_buffer
# stops on SPEF parasitics (EST-0104), so the count is taken from the
# extracted offset and the buffers go in on placement estimates, before the
# SPEF is read again. Each buffer of the chain moves the offset by about
# 0.093 ns at slow.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
lassign [skew_summary [transfer_skews slow]] offset worst
set count [expr {max(0, int(round($offset / 0.093)))}]
puts [format "route repair: clk_ctrl %.3f ns ahead of clk at the transfer registers, adding %d balance buffers" $offset $count]
estimate_parasitics -placement
set root [[$block findBTerm clk_ctrl] getNet]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -buffer_cell $::env(CTS_BALANCE_BUF) -net [$root getName] \
    -buffer_name clk_ctrl_balance_route_$index -net_name clk_ctrl_balance_route
  set root [[$block findBTerm clk_ctrl] getNet]
}

# Read the SPEF again over the estimates
# Repair stopped on the parasitics' state (EST-0104) when the SPEF was last
# read before the incremental router started, so it is read again here.
read_corner_spefs $::env(RESULTS)/$::input.spef {slow fast}
if {$count > 0} {
  lassign [skew_summary [transfer_skews slow]] offset worst
  puts [format "route repair: clk_ctrl %.3f ns ahead of clk at the transfer registers, worst pair %.3f ns (%s to %s)" \
    $offset {*}$worst]
}
time_with_tree
release_scan_setup

# Repair slew, capacitance, fanout, setup and hold
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_state "after repair, changed nets estimated"

# Legalize the new and resized cells
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
check_placement -verbose

# Reroute the nets whose pins changed or moved
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "route repair: rerouting $rerouted nets"
global_route -end_incremental -congestion_report_file $::env(RESULTS)/$::output.congestion.rpt
detailed_route \
  -output_drc $::env(RESULTS)/$::output.drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -verbose 1

# Repair antennas on the final wires
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE)
  detailed_route \
    -output_drc $::env(RESULTS)/$::output.drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1
}
check_antennas -report_file $::env(RESULTS)/$::output.antenna.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage $output

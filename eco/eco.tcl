# Outdoor hold and transition repair

source [file dirname [info script]]/session.tcl

# Time the input on its extracted wires
# The placement estimate only gives repair a wire model for the nets that it
# changes (without one they were timed with no wire at all, EST-0027).
estimate_parasitics -placement
read_corner_spefs $input_spef $corners $opened
time_with_tree
release_scan_setup
report_state "input database"

# Set up the legalizer before any buffer goes in
# insert_buffer legalizes its new cell and crashed (SIGFPE in the
# legalizer's grid) in a session that had not yet placed anything.
remove_fillers
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set input_places [instance_places]
legalize $input_places
set input_nets [net_signatures]
start_record

# Estimate again and read the SPEF over the estimates
# Repair stopped on the parasitics' state (EST-0104) when the estimate and
# the SPEF were last read before the incremental router started.
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $input_spef $corners $opened
time_with_tree
release_scan_setup

# Repair slew, capacitance and fanout, then setup and hold
# Only buffers, delay cells and sizes may change, so pin swaps, cloning and
# buffer removal are left out.
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
record_step repair_design
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) {*}$moves
record_step setup_repair
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) {*}$moves
record_step hold_repair

# Mend the endpoints that hold repair leaves (RSZ-0064)
# A delay cell goes in front of each endpoint that still misses hold with the
# margin, where setup can take the cell's delay at slow (0.8 ns in a trial).
set delay_cell sg13g2_dlygate4sd3_1
set setup_room 1.0
set mended 0
for {set pass 0} {$pass < 3} {incr pass} {
  set misses {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set misses [get_full_name $pin] [get_property $path slack]
      }
    }
  }
  set inserted 0
  dict for {name slack} $misses {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $setup_room} {
      puts [format "eco: %s misses hold by %.3f ns, setup slack %.3f ns leaves no room" $name [expr {-$slack}] $setup]
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name hold_${output}_$mended -net_name hold_${output}_net_$mended
    incr mended
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "eco: $mended delay cells in front of endpoints that hold repair left"
record_step delay_cells

# Repair the nets that hold buffers and delay cells changed
# Their new loads and wires came after the first repair_design.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
record_step repair_design_after_hold
report_state "after repair, changed nets estimated"

finish_change $input_places $input_nets

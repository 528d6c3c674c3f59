# Setup repair on the routed database

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan_setup.tcl
source [file dirname [info script]]/reroute.tcl
set input $::env(SETUP_REPAIR_INPUT)
set output $::env(SETUP_REPAIR_OUTPUT)
open_stage $input
set opened [net_signatures]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
set before [net_signatures]

# Remove the buffer chains that the route repair rounds strung
# Those rounds keep every buffer, and on the released block of cebef18 they
# left seven sg13g2_buf_1 in a row on a lane's slope path (0.72 ns), which
# missed setup at sign-off by 0.016 ns. Removal inside the incremental
# global route stops on GRT-0703, so it comes first, and the merged nets
# lose their wires to be routed again with the rest.
remove_buffer_chains
dict for {name pins} [net_signatures] {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[[ord::get_db_block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -start_incremental

# Time on the extracted wires of the last repair round
# The placement estimate under the SPEF times the nets that a resized cell
# drops from it. It must follow the legalization, or repair stops on the
# parasitics' state (EST-0104).
estimate_parasitics -placement
read_corner_spefs $::env(RESULTS)/$input.spef {slow fast} $opened
time_with_tree
release_scan_setup
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Step up clock leaves that route repair loaded
# Route repair gives a transfer register that its clock reaches early a
# sg13g2_buf_8 of its own on the same leaf, and six of them took a
# sg13g2_buf_2 leaf to 0.231 ns at its last register at slow (over 150 ps at
# typical). Such a leaf buffer steps up one size at a time until its
# registers read under 0.2 ns at slow, about 130 ps at typical.
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_slew 0.2
for {set round 0} {$round < 3} {incr round} {
  sta::find_delays
  set leaves {}
  foreach pin [get_pins -of_objects [all_registers] -filter "name == CLK"] {
    if {[get_property $pin slew_max] <= $leaf_slew} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set index [lsearch -exact $sizes [get_property $cell ref_name]]
      if {$index >= 0 && $index < [llength $sizes] - 1} {
        dict set leaves [get_full_name $cell] [lindex $sizes $index+1]
      }
    }
  }
  if {![dict size $leaves]} {
    break
  }
  dict for {name cell} $leaves {
    puts "setup repair: $name to $cell"
    replace_cell [get_cells $name] $cell
  }
}

# Read the wires again
# A new cell drops the estimate of the net at its input, and repair stops on
# that state (EST-0104).
estimate_parasitics -placement
read_corner_spefs $::env(RESULTS)/$input.spef {slow fast} $opened

# Size the cells of the failing paths
# Each round on extracted wires lost about 0.2 ns against the estimate of the
# nets that it rerouted (0.092 ns estimated, -0.106 ns at sign-off in the
# first clean run of the release 1.2 tree), so setup repair here only
# resizes and swaps pins, which moves few wires, and keeps a wider margin.
# The hold repair after it can still insert delay buffers.
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Legalize the resized cells
detailed_placement
check_placement -verbose

# Reroute the nets whose pins changed or moved
reroute_changed $before "setup repair" $::env(RESULTS)/$output

save_stage $output

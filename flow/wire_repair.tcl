# Repeaters on the long nets of the paths that still miss setup, on the
# routed database
#
# The last setup repair only resizes and swaps pins. Where a failing path
# crosses the block on one net, the driver sees the whole wire and no size
# mends it: at four lanes the path from the window's luma_kind registers to
# lane 1's slope products (g_lane[1].u_luma_lane) had a sg13g2_nor2b_2
# driving 490 um of wire (0.125 pF, 0.74 ns and a 0.81 ns slew) and missed
# by 0.344 ns at slow on the routed extraction. This stage takes every
# endpoint under WIRE_REPAIR_MARGIN on the extraction of its input, and on
# each such path puts one WIRE_REPAIR_BUFFER on every net whose farthest
# load lies more than WIRE_REPAIR_LENGTH um from its driver and whose slew
# at the driver exceeds WIRE_REPAIR_SLEW ns at slow, at WIRE_REPAIR_FRACTION
# of the way from the driver to the loads' centre. A long net that a strong
# driver already drives fast is left alone: a first trial that also split
# two sg13g2_buf_16 nets of about 300 um (slew 0.05 ns) gained only
# 0.06 ns of the 0.344 ns.
# The new nets are timed on placement estimates, the path's cells are then
# resized as in the setup repair, and the changed nets are routed again.

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan_setup.tcl
source [file dirname [info script]]/reroute.tcl
set input $::env(WIRE_REPAIR_INPUT)
set output $::env(WIRE_REPAIR_OUTPUT)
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
global_route -start_incremental

# Time on the input's extracted wires
estimate_parasitics -placement
read_corner_spefs $::env(RESULTS)/$input.spef {slow fast} $opened
time_with_tree
release_scan_setup
report_worst_slack -max -digits 3
report_tns -digits 3

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {$::env(WIRE_REPAIR_LENGTH) * $units}]
set fraction $::env(WIRE_REPAIR_FRACTION)

proc pin_point {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the long nets on the failing paths
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 10000 -endpoint_path_count 1 \
  -slack_max $::env(WIRE_REPAIR_MARGIN)]
puts "wire repair: [llength $paths] endpoints under $::env(WIRE_REPAIR_MARGIN) ns at slow"
set long {}
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $long $name]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(WIRE_REPAIR_SLEW)} {
      continue
    }
    lassign [pin_point $pin] x0 y0
    set far 0
    set sx 0
    set sy 0
    set loads 0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      lassign [pin_point $load] x y
      set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr loads
    }
    if {$loads == 0 || $far <= $limit} {
      continue
    }
    set x [expr {round($x0 + $fraction * ($sx / double($loads) - $x0)) / double($units)}]
    set y [expr {round($y0 + $fraction * ($sy / double($loads) - $y0)) / double($units)}]
    dict set long $name [list [get_full_name $pin] $loads [expr {$far / double($units)}] $x $y \
      [format %.3f [get_property $path slack]] [format %.3f $slew]]
  }
}

# One repeater on each
set count 0
dict for {name entry} $long {
  lassign $entry driver loads far x y slack slew
  set buffer wire_repair_$count
  puts [format "wire repair: %s (driver %s, slew %s ns, %d loads, farthest %.1f um, path slack %s ns) gets %s %s at (%.2f, %.2f) um" \
    $name $driver $slew $loads $far $slack $::env(WIRE_REPAIR_BUFFER) $buffer $x $y]
  insert_buffer -buffer_cell $::env(WIRE_REPAIR_BUFFER) -net [get_nets $name] -location [list $x $y] \
    -buffer_name $buffer -net_name wire_repair_net_$count
  incr count
}
puts "wire repair: $count repeaters"

# Time the new nets on placement, the rest on the extraction
estimate_parasitics -placement
read_corner_spefs $::env(RESULTS)/$input.spef {slow fast} $opened
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Size the cells of the failing paths, as the setup repair does
repair_timing -setup -setup_margin $::env(SETUP_REPAIR_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Legalize the repeaters and resized cells
detailed_placement
check_placement -verbose

# Reroute the nets whose pins changed or moved
reroute_changed $before "wire repair" $::env(RESULTS)/$output

save_stage $output

# Global routing

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan_setup.tcl
open_stage 4_2_repair

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Reserve capacity by layer
# Crowded Metal2 slows detailed routing most, so it keeps the largest share
# free. The layer list comes in name and fraction pairs.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $::env(RESULTS)/5_1_global_route.congestion.rpt

# Time on global-route wires
estimate_parasitics -global_routing
time_with_tree
release_scan_setup
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Repair on global-route wires and route what changed
# Nets that the router took around a macro or a crowded channel mouth are
# slower than placement foresaw, so slew and setup are repaired again. Hold
# is left to the repair on routed wires, because hold repair here reroutes
# the changed nets after every step and ran for over 15 minutes. With
# GLOBAL_ROUTE_BUFFER_REMOVAL at 0 the repair keeps every buffer, because
# the four-lane level's first removal stopped the router on an edge usage
# that wrapped below zero (GRT-0228).
global_route -start_incremental
repair_design
set removal {}
if {!$::env(GLOBAL_ROUTE_BUFFER_REMOVAL)} {
  set removal -skip_buffer_removal
}
repair_timing -setup -setup_margin $::env(GLOBAL_ROUTE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) {*}$removal
remove_buffer_chains
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement

# Route every net again where the level allows congestion
# At four lanes the incremental reroute of the 868 repair buffers of cebef18
# stopped on GRT-0232, and so did the antenna repair's reroute after it,
# while a full global route of the same netlist had no overflow.
if {$::env(REROUTE_ALLOW_CONGESTION)} {
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 100 -congestion_report_file $::env(RESULTS)/5_1_global_route.repair.congestion.rpt
} else {
  global_route -end_incremental -congestion_report_file $::env(RESULTS)/5_1_global_route.repair.congestion.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Protect the gates from long wires
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS)
check_antennas
check_placement -verbose

global_connect
save_stage 5_1_global_route

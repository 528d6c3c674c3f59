# Detailed routing

source [file dirname [info script]]/open.tcl
open_stage 5_2_fill

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route \
  -output_drc $::env(RESULTS)/5_3_detail_route.drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -verbose 1

check_antennas -report_file $::env(RESULTS)/5_3_detail_route.antenna.rpt

save_stage 5_3_detail_route

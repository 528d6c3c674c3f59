# Global placement

source [file dirname [info script]]/open.tcl
open_stage 2_5_pdn

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Spread the cells
# Padding is left to detailed placement, because here it raises the placer's
# own target density above PLACE_DENSITY and crowds the port registers.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source [file dirname [info script]]/scan_chains.tcl

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Tie the new buffers to the supplies
global_connect

save_stage 3_1_global_place

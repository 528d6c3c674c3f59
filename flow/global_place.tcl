# Global placement

source [file dirname [info script]]/open.tcl
open_stage 2_5_pdn

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Spread the cells
# A site of padding on each side keeps room beside every cell for the repair
# buffers that follow and for the delay cells of a later change.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PADDING) -pad_right $::env(PLACE_PADDING)

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Tie the new buffers to the supplies
global_connect

save_stage 3_1_global_place

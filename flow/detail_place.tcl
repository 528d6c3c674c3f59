# Detailed placement

source [file dirname [info script]]/open.tcl
open_stage 3_1_global_place

# Legalize with the same padding as global placement
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 3_2_detail_place

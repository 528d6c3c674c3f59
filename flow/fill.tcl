# Filler cells

source [file dirname [info script]]/open.tcl
open_stage 5_1_global_route

# Fill the rows with plain filler before detailed routing
# Decap cells are left out, because they break Metal1 spacing (M1.b).
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

save_stage 5_2_fill

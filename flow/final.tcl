# Final database and views

source [file dirname [info script]]/open.tcl
open_stage 5_9_slew_repair

# Write the database and DEF before any extraction, which drops the router's patches
save_stage 6_final
write_def $::env(RESULTS)/6_final.def
write_verilog $::env(RESULTS)/6_final.v

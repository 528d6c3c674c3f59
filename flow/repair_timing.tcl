# Timing repair after the clock tree

source [file dirname [info script]]/open.tcl
open_stage 4_1_clock_tree
estimate_parasitics -placement
time_with_tree

# Repair slew, capacitance and fanout
repair_design

# Repair setup, then hold, at both corners
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
remove_buffer_chains
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Legalize the new cells
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
hold_buffer_share

save_stage 4_2_repair

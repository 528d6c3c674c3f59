# Power grid

source [file dirname [info script]]/open.tcl
open_stage 2_4_pins

# Connect cell and macro supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The Metal1 rails join the TopMetal1 straps that cross them. Metal5 straps
# would run parallel to the rails and join none, so they are drawn only over
# the macros. The TopMetal1 straps are the block's supply pins, and TopMetal2
# stays empty for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOPMETAL1_STRAP_WIDTH) \
  -pitch $::env(TOPMETAL1_STRAP_PITCH) -offset [expr {$::env(TOPMETAL1_STRAP_PITCH) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Macro grid
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -grid_over_boundary -halo $::env(MACRO_HALO)
add_pdn_stripe -grid sram -layer Metal5 -width $::env(METAL5_STRAP_WIDTH) \
  -pitch $::env(METAL5_STRAP_PITCH) -offset [expr {$::env(METAL5_STRAP_PITCH) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_5_pdn

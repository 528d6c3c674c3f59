# Scan shift netlist

set database $::env(SCAN_SHIFT_DB)
set netlist $::env(SCAN_SHIFT_NETLIST)

# Read the kit and the SRAM abstracts
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach lef [lsort [glob $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.lef]] {
  read_lef $lef
}

# Write the database's netlist
read_db $database
write_verilog $netlist
puts "scan_shift: wrote [file tail $netlist] with [llength [[ord::get_db_block] getInsts]] instances"

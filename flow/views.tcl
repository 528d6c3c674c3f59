# Hand-off views

set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
file mkdir $views

# Load the kit at one corner only
# With several corners loaded, a timing view gets the slow corner's
# clock-to-output at the fast corner too, which would hide hold misses at the
# chip level.
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file dirname [info script]]/extract.tcl
extract_routed $corner

# Read the functional constraints
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Count no port driver into the arcs
# The chip times its own drivers, and a driving cell on the clock ports
# would be added to every arc of the view.
set_drive 0 [all_inputs]

puts "views: Liberty at $corner"
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

# Write the corner-free views once, from the typical session
if {$corner eq "typ"} {
  puts "views: LEF abstract, netlist, SPEF and SDC"
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  write_verilog $views/$name.v
  write_spef $views/$name.spef
  write_sdc -no_timestamp $views/$name.sdc
}

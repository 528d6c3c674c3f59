# Extraction of a routed database

source [file dirname [info script]]/../flow/open.tcl

# Open the database from its own folder
set ::env(RESULTS) [file dirname $::env(ECO_INPUT)]
open_stage [file rootname [file tail $::env(ECO_INPUT)]]
extract_spef $::env(ECO_SPEF)

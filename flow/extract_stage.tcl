# Extraction of a routed stage

source [file dirname [info script]]/open.tcl
open_stage $::env(EXTRACT_STAGE)
extract_spef $::env(RESULTS)/$::env(EXTRACT_STAGE).spef

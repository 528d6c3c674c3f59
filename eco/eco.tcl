# Outdoor hold and transition repair

source [file dirname [info script]]/../flow/open.tcl
source [file dirname [info script]]/../flow/scan_setup.tcl

# Read the kit at three corners
# Sign-off judges hold at the typical corner too, where the base missed even
# with 40 ps of uncertainty, so the repair sees all three.
set corners {slow typ fast}
proc read_views {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::corners
  foreach corner $::corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the round's input with the ECO's repair constraints
# open_stage reads from RESULTS, which is pointed at the input's folder here.
set folder $::env(ECO_RESULTS)
set input $::env(ECO_INPUT)
set input_spef $::env(ECO_SPEF)
set output $::env(ECO_OUTPUT)
set ::env(RESULTS) [file dirname $input]
open_stage [file rootname [file tail $input]] $folder/repair.sdc
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

# Route on the flow's layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Summarize timing and electrical misses at each corner
proc report_state {title} {
  puts "eco: $title"
  foreach corner $::corners {
    set slacks {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
      lappend slacks [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    }
    puts "eco: $corner setup [lindex $slacks 0] ns, hold [lindex $slacks 1] ns"
  }
  report_tns -digits 3
  set report $::folder/$::output.electrical.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report
  set misses 0
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr misses
    }
  }
  close $stream
  puts "eco: $misses slew, capacitance and fanout misses"
}

# Time the input on its extracted wires
# The placement estimate only gives repair a wire model for the nets that it
# changes (without one they were timed with no wire at all, EST-0027).
estimate_parasitics -placement
read_corner_spefs $input_spef $corners
time_with_tree
release_scan_setup
report_state "input database"

# Record every instance's cell and place
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    dict set places [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# Lock every instance that keeps its cell, and return them
proc lock_unchanged {places} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

# Legalize with the input's cells held in place
proc legalize {places} {
  set locked [lock_unchanged $places]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Record every net's pins and their cells
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Set up the legalizer before any buffer goes in
# insert_buffer legalizes its new cell and crashed (SIGFPE in the
# legalizer's grid) in a session that had not yet placed anything.
remove_fillers
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set input_places [instance_places]
legalize $input_places
set input_nets [net_signatures]
global_route -start_incremental

# Estimate again and read the SPEF over the estimates
# Repair stopped on the parasitics' state (EST-0104) when the estimate and
# the SPEF were last read before the incremental router started.
estimate_parasitics -placement
read_corner_spefs $input_spef $corners
time_with_tree
release_scan_setup

# Repair slew, capacitance and fanout, then setup and hold
# Only buffers, delay cells and sizes may change, so pin swaps, cloning and
# buffer removal are left out.
set moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) {*}$moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) {*}$moves

# Mend the endpoints that hold repair leaves (RSZ-0064)
# A delay cell goes in front of each endpoint that still misses hold with the
# margin, where setup can take the cell's delay at slow (0.8 ns in a trial).
set delay_cell sg13g2_dlygate4sd3_1
set setup_room 1.0
set mended 0
for {set pass 0} {$pass < 3} {incr pass} {
  set misses {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(ECO_HOLD_MARGIN) \
        -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port]} {
        dict set misses [get_full_name $pin] [get_property $path slack]
      }
    }
  }
  set inserted 0
  dict for {name slack} $misses {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $setup_room} {
      puts [format "eco: %s misses hold by %.3f ns, setup slack %.3f ns leaves no room" $name [expr {-$slack}] $setup]
      continue
    }
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
      -buffer_name hold_${output}_$mended -net_name hold_${output}_net_$mended
    incr mended
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "eco: $mended delay cells in front of endpoints that hold repair left"
report_state "after repair, changed nets estimated"

# Legalize the new and resized cells
legalize $input_places
check_placement -verbose

# Reroute the nets whose pins changed or moved
set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $input_nets $name] && [dict get $input_nets $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: rerouting $rerouted nets"
global_route -end_incremental -congestion_report_file $folder/$output.congestion.rpt
detailed_route \
  -output_drc $folder/$output.drc.rpt \
  -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
  -verbose 1

# Repair antennas on the final wires
for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
  repair_antennas $::env(ANTENNA_DIODE)
  detailed_route \
    -output_drc $folder/$output.drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1
}
check_antennas -report_file $folder/$output.antenna.rpt

# Fill the rows again
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Count the instances touched against the input
set added 0
set resized 0
set moved 0
set final_places [instance_places]
dict for {name place} $final_places {
  if {![dict exists $input_places $name]} {
    incr added
    continue
  }
  set before [dict get $input_places $name]
  if {[lindex $before 0] ne [lindex $place 0]} {
    incr resized
  }
  if {[lrange $before 1 2] ne [lrange $place 1 2]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $input_places] {
  if {![dict exists $final_places $name]} {
    incr removed
  }
}
set input_count [dict size $input_places]
puts [format "eco: %d added, %d resized, %d moved, %d removed of %d input instances (%.2f%% touched)" \
  $added $resized $moved $removed $input_count [expr {100.0 * ($added + $resized + $moved) / $input_count}]]
hold_buffer_share

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $folder/$output.odb
write_def $folder/$output.def
write_verilog $folder/$output.v
puts "eco: saved $output.odb"

# Time the result on its own extracted wires with the functional constraints
extract_routed $corners
set ::stage_sdc $folder/func.sdc
time_with_tree
report_state "$output, extracted, func constraints"

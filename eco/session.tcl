# Outdoor change session

source [file dirname [info script]]/../flow/open.tcl
source [file dirname [info script]]/../flow/scan_setup.tcl
source [file dirname [info script]]/../flow/reroute.tcl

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
set opened [net_signatures]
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

# Record which step made or resized each instance
# Each line of $output.made names an instance that a step added or gave a new
# cell, with the step and the cell, for the diagnosis of electrical misses.
proc start_record {} {
  set ::made_stream [open $::folder/$::output.made w]
  set ::known_cells {}
  record_step input
}

proc record_step {step} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set name [$inst getName]
    set cell [$master getName]
    if {[dict exists $::known_cells $name] && [dict get $::known_cells $name] eq $cell} {
      continue
    }
    if {$step ne "input"} {
      puts $::made_stream [list $name $step $cell [expr {[dict exists $::known_cells $name] ? "resized" : "added"}]]
    }
    dict set ::known_cells $name $cell
  }
  flush $::made_stream
}

# Count the instances touched against the input
proc report_touched {input_places} {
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
}

# Write the database, DEF and netlist
# Extraction drops the router's patches, so they are written before it.
proc save_output {} {
  write_db $::folder/$::output.odb
  write_def $::folder/$::output.def
  write_verilog $::folder/$::output.v
  puts "eco: saved $::output.odb"
}

# Read a SPEF into each corner, leaving out some nets
# A net whose pins changed is left out, since the old extraction still
# holds the moved pins (STA-1651) and would time it on the old wire. It is
# then estimated on placement with every other net whose pins changed since
# the input was opened (read_corner_spefs, flow/extract.tcl).
proc read_corner_spefs_except {spef corners nets opened} {
  set skip {}
  foreach name $nets {
    dict set skip [string map {\\ ""} $name] 1
  }
  set filtered [file rootname $spef]_except_[pid].spef
  set in [open $spef]
  set out [open $filtered w]
  set indices {}
  set in_map 0
  set skipping 0
  set left_out 0
  while {[gets $in line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*\d+) (.+)$} $line -> index name]} {
      if {[dict exists $skip [string map {\\ ""} $name]]} {
        dict set indices $index 1
      }
    } elseif {[string match "*D_NET *" $line]} {
      set in_map 0
      if {[dict exists $indices [lindex $line 1]]} {
        set skipping 1
        incr left_out
      }
    }
    if {!$skipping} {
      puts $out $line
    } elseif {$line eq "*END"} {
      set skipping 0
    }
  }
  close $in
  close $out
  puts "eco: read $spef without $left_out of [llength $nets] changed nets"
  read_corner_spefs $filtered $corners $opened
  file delete $filtered
}

# Legalize, reroute, save and time the change on its own extracted wires
proc finish_change {input_places input_nets} {
  legalize $input_places
  check_placement -verbose
  reroute_changed $input_nets eco $::folder/$::output
  record_step antenna_repair
  close $::made_stream
  report_touched $input_places
  hold_buffer_share
  save_output
  extract_routed $::corners
  set ::stage_sdc $::folder/func.sdc
  time_with_tree
  report_state "$::output, extracted, func constraints"
}

# Reroute after repair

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

# Reroute the nets whose pins changed or moved, then mend antennas and fill
# The reports go to files that begin with prefix.
proc reroute_changed {before label prefix} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "$label: rerouting $rerouted nets"
  global_route -end_incremental -congestion_report_file $prefix.congestion.rpt
  detailed_route \
    -output_drc $prefix.drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1

  # Repair antennas on the final wires
  for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE)
    detailed_route \
      -output_drc $prefix.drc.rpt \
      -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
      -verbose 1
  }
  check_antennas -report_file $prefix.antenna.rpt

  # Fill the rows again
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
}

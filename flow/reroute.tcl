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

# Estimate the nets whose pins changed since some signatures were taken
# A net that the extraction holds keeps its old wire, with the moved pins
# left off it (STA-1651), and a new net has none, so each is estimated on
# placement. The count goes to the log, so that a round shows how many nets
# it timed on an estimate.
proc estimate_changed_nets {opened source} {
  set block [ord::get_db_block]
  est::set_parasitics_src placement
  set count 0
  dict for {name pins} [net_signatures] {
    if {[dict exists $opened $name] && [dict get $opened $name] eq $pins} {
      continue
    }
    set net [$block findNet $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set sta_net [sta::find_net $name]
    if {$sta_net eq "" || $sta_net eq "NULL"} {
      error "parasitics: no timing net for $name"
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  est::set_parasitics_src $source
  sta::delays_invalid
  puts "parasitics: $count nets changed since the extraction, estimated on placement"
  return $count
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

  # Leave congestion to the detailed router where the level allows it
  set congestion {}
  if {$::env(REROUTE_ALLOW_CONGESTION)} {
    set congestion -allow_congestion
  }
  global_route -end_incremental -congestion_report_file $prefix.congestion.rpt {*}$congestion
  detailed_route \
    -output_drc $prefix.drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1

  # Repair antennas on the final wires
  for {set round 0} {$round < $::env(ANTENNA_ITERATIONS) && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_DIODE) {*}$congestion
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

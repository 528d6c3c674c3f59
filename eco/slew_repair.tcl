# Outdoor transition repair on extracted wires

source [file dirname [info script]]/session.tcl

set scale [expr {1.0 - $::env(ECO_SLEW_REPAIR_MARGIN) / 100.0}]
set limit $::env(ECO_SLEW_LIMIT)
set target [expr {$limit * $scale}]

# SRAM inputs allow 0.5952 ns at slow in their Liberty, below the
# constraint's limit, so they are held to that with the same margin.
set macro_limit 0.5952
set macro_target [expr {$macro_limit * $scale}]

# Time the input on its extracted wires
estimate_parasitics -placement
read_corner_spefs $input_spef $corners $opened
time_with_tree
release_scan_setup
report_state "input database"

# Name the SRAM instances as timing names them
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] 1
  }
}

proc is_macro {cell} {
  return [dict exists $::macros [get_full_name $cell]]
}

# List the pins over the target at any corner, worst first
proc pins_over_target {} {
  sta::find_delays
  set found {}
  foreach pin [get_pins */*] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::macro_target} {
      continue
    }
    if {$slew > $::target || [is_macro [get_cells -of_objects $pin]]} {
      lappend found [list $pin $slew]
    }
  }
  foreach port [get_ports *] {
    set slew [get_property $port slew_max]
    if {$slew ne "" && $slew > $::target} {
      lappend found [list $port $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc print_pins {title pins} {
  puts "eco: [llength $pins] pins $title"
  foreach item $pins {
    puts [format "eco:   %s %.4f ns" [get_full_name [lindex $item 0]] [lindex $item 1]]
  }
}

# Check only
# report_state counts the pins over their own limits at every corner.
if {[info exists ::env(ECO_SLEW_CHECK)] && $::env(ECO_SLEW_CHECK)} {
  set ::stage_sdc $folder/func.sdc
  time_with_tree
  report_state "[file rootname [file tail $input]], extracted, func constraints"
  print_pins "over the repair target" [pins_over_target]
  set stream [open $folder/$output.electrical.rpt]
  set report [read $stream]
  close $stream
  puts $report
  # Timing counts an antenna diode's pin as a load, and sign-off counts a
  # diode as capacitance only. A fanout miss therefore counts only where the
  # loads other than diodes are over the limit: the reroutes had put seven
  # diodes on a net of four row-buffer wrapper inputs in the first build of
  # the base's transition stage, which timing read as a fanout of 11.
  # The report leaves the slack column empty where the slack is -1.
  set misses 0
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
      continue
    }
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {$section eq "fanout" && [regexp {^(\S+)\s+(\d+)\s+(\d+)\s+(-?\d+\s+)?\(VIOLATED\)$} $line -> name limit fanout]} {
      set loads 0
      set diodes 0
      foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == input"] {
        if {[get_property [get_cells -of_objects $load] ref_name] eq $::env(ANTENNA_DIODE)} {
          incr diodes
        } else {
          incr loads
        }
      }
      if {$loads + $diodes != $fanout} {
        puts "eco: $name has $loads loads and $diodes antenna diodes, where the report gives a fanout of $fanout"
        incr misses
      } elseif {$loads <= $limit} {
        puts "eco: $name drives $loads loads and $diodes antenna diodes, within the fanout limit of $limit without the diodes"
      } else {
        incr misses
      }
      continue
    }
    incr misses
  }
  if {$misses} {
    puts "eco: FAIL, $misses pins over their transition, capacitance or fanout limits"
    exit 1
  }
  puts "eco: no pin over its transition, capacitance or fanout limit"
  exit 0
}

# Stop when no pin is over the target
set over [pins_over_target]
print_pins [format "over the repair target (%.3f ns, %.3f ns at SRAM inputs)" $target $macro_target] $over
if {![llength $over]} {
  exit 0
}

# Set up the legalizer and the incremental router
remove_fillers
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set input_places [instance_places]
legalize $input_places
set input_nets [net_signatures]
global_route -start_incremental
start_record
estimate_parasitics -placement
read_corner_spefs $input_spef $corners $opened
time_with_tree
release_scan_setup

# Worst transition on the nets at a cell's pins
proc worst_slew {cell} {
  sta::find_delays
  set worst 0.0
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -of_objects $net] {
      set slew [get_property $other slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Find an instance by its timing name
# The database escapes the brackets in instance names and timing does not.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the database"
  }
  return $inst
}

# Whether a cell shares a net with an SRAM pin
proc macro_load {cell} {
  foreach pin [get_pins -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach other [get_pins -of_objects $net] {
      if {[is_macro [get_cells -of_objects $other]]} {
        return 1
      }
    }
  }
  return 0
}

# Larger cells of the same function
# IHP names a cell's drive after its last underscore (sg13g2_buf_4).
proc larger_cells {cell} {
  if {![regexp {^(.*)_(\d+)$} $cell -> family size]} {
    return {}
  }
  set found {}
  foreach candidate [get_lib_cells */${family}_*] {
    set name [get_name $candidate]
    if {[regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> other] && $other > $size
        && $name ni $::env(DONT_USE_CELLS)} {
      dict set found $other $name
    }
  }
  set sizes {}
  foreach other [lsort -integer [dict keys $found]] {
    lappend sizes [dict get $found $other]
  }
  return $sizes
}

# Nearest point of a route to a pin
proc route_nearest {graph x y} {
  set best {}
  set best_distance {}
  foreach point [dict keys $graph] {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  return $best
}

# Routed path from a net's driver to its farthest load
# The detailed router stores a net as separate segments that meet at their
# ends or inside one another, so the segments are split at every end that
# lies on them, and the path runs through the shared points. Returns the
# path's length, the pins' Manhattan distance and the point halfway along,
# in database units, when the path is over twice the distance, else nothing.
proc route_detour {net driver} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $point ne $previous} {
        lappend segments [list {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  if {![llength $segments]} {
    return {}
  }
  # Split each segment at the ends of the others that lie on it
  set ends {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    dict set ends "$x1 $y1" 1
    dict set ends "$x2 $y2" 1
  }
  set graph {}
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set points [list [list $x1 $y1] [list $x2 $y2]]
    dict for {end -} $ends {
      lassign $end x y
      if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
          && ($x == $x1 && $x == $x2 || $y == $y1 && $y == $y2)} {
        lappend points [list $x $y]
      }
    }
    set points [lsort -unique [lsort -integer -index 1 [lsort -integer -index 0 $points]]]
    set points [lsort -integer -index [expr {$x1 == $x2 ? 1 : 0}] $points]
    for {set index 1} {$index < [llength $points]} {incr index} {
      set a [lindex $points $index-1]
      set b [lindex $points $index]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend graph $a [list $b $length]
      dict lappend graph $b [list $a $length]
    }
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  set start [route_nearest $graph $driver_x $driver_y]
  # Shortest distances from the driver along the route
  set distance [dict create $start 0]
  set parent [dict create $start {}]
  set queue [list [list 0 $start]]
  while {[llength $queue]} {
    set queue [lsort -integer -index 0 $queue]
    lassign [lindex $queue 0] here point
    set queue [lrange $queue 1 end]
    if {$here > [dict get $distance $point]} {
      continue
    }
    foreach edge [dict get $graph $point] {
      lassign $edge next length
      set there [expr {$here + $length}]
      if {![dict exists $distance $next] || $there < [dict get $distance $next]} {
        dict set distance $next $there
        dict set parent $next $point
        lappend queue [list $there $next]
      }
    }
  }
  # The load whose route is longest
  set far {}
  set far_routed -1
  set far_span 0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || [[[$load getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      continue
    }
    lassign [$load getAvgXY] - x y
    set point [route_nearest $graph $x $y]
    if {![dict exists $distance $point]} {
      continue
    }
    if {[dict get $distance $point] > $far_routed} {
      set far $point
      set far_routed [dict get $distance $point]
      set far_span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
  }
  if {$far_routed <= 2 * $far_span || $far_span <= 0} {
    return {}
  }
  # Walk back from the load to the point halfway
  set point $far
  while {[dict get $distance $point] > $far_routed / 2.0} {
    set up [dict get $parent $point]
    if {[dict get $distance $up] <= $far_routed / 2.0} {
      set fraction [expr {($far_routed / 2.0 - [dict get $distance $up]) / ([dict get $distance $point] - [dict get $distance $up])}]
      set middle_x [expr {round([lindex $up 0] + $fraction * ([lindex $point 0] - [lindex $up 0]))}]
      set middle_y [expr {round([lindex $up 1] + $fraction * ([lindex $point 1] - [lindex $up 1]))}]
      return [list $far_routed $far_span $middle_x $middle_y]
    }
    set point $up
  }
  return [list $far_routed $far_span {*}$point]
}

# Resize each driver on the extracted wires, or buffer its net
# The SPEF stays on a net whose driver only changes size, so each size is
# judged on the routed wire. Macros and the clock tree keep their cells.
set drivers {}
set unmended {}
foreach item $over {
  set pin [lindex $item 0]
  set net [get_nets -quiet -of_objects $pin]
  set driver [expr {$net eq "" ? "" : [get_pins -quiet -of_objects $net -filter "direction == output"]}]
  if {[llength $driver] != 1} {
    lappend unmended [get_full_name $pin]
    continue
  }
  dict set drivers [get_full_name $driver] $driver
}
set resized {}
set buffered {}
dict for {driver_name driver} $drivers {
  set cell [get_cells -of_objects $driver]
  set cell_name [get_full_name $cell]
  set original [get_property $cell ref_name]
  set db_inst [find_inst $cell_name]
  set iterm [$db_inst findITerm [get_property $driver lib_pin_name]]
  set clock_net [expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"}]
  set mended 0
  set net_name [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  # A driver that an earlier pass put in has already failed to carry the
  # wire, so its net is split along the route instead of resized again.
  set earlier [string match "*slew_*_slew_*" [$db_inst getName]]
  if {![[$db_inst getMaster] isBlock] && !$clock_net && !$earlier} {
    foreach candidate [larger_cells $original] {
      replace_cell $cell $candidate
      set worst [worst_slew $cell]
      puts [format "eco: %s as %s: worst transition %.4f ns" $cell_name $candidate $worst]
      if {$worst <= $macro_target || ($worst <= $target && ![macro_load $cell])} {
        dict set resized $cell_name [list $original $candidate $worst $net_name]
        set mended 1
        break
      }
    }
    if {!$mended} {
      replace_cell $cell $original
    }
  }
  if {$mended} {
    continue
  }

  # Buffer the net at its driver, or halfway along a detour
  # The worst nets are weak drivers on wires that detour around the macros,
  # so a buffer beside the driver takes the whole wire. Where that buffer,
  # from an earlier pass, still cannot carry the wire, and the routed path
  # to a load is over twice as long as the pins are apart, the wire's own
  # resistance sets the slew: a net from a repeater in a row-buffer channel
  # ran 2.5 mm to a load 600 um away, and read 0.80, 0.84 and 0.88 ns at
  # slow after three passes in the outdoor change of release 1.7. The next
  # buffer then goes halfway along the routed path.
  lassign [$iterm getAvgXY] found x y
  set units [$block getDbUnitsPerMicron]
  set location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set detour {}
  if {$earlier} {
    set detour [route_detour [$iterm getNet] $iterm]
  }
  if {[llength $detour]} {
    lassign $detour routed span middle_x middle_y
    puts [format "eco: %s routes %.1f um to a load %.1f um away, buffered halfway at (%.1f, %.1f)" \
      [[$iterm getNet] getName] [expr {$routed / $units}] [expr {$span / $units}] \
      [expr {$middle_x / $units}] [expr {$middle_y / $units}]]
    set location [list [expr {double($middle_x) / $units}] [expr {double($middle_y) / $units}]]
  }
  dict set buffered [[$iterm getNet] getName] [list $cell_name $original $location]
}

# Insert the buffers on placement estimates
# insert_buffer stops on SPEF parasitics (EST-0104).
if {[dict size $buffered]} {
  estimate_parasitics -placement
}
set index 0
dict for {net_name item} $buffered {
  lassign $item cell_name original location
  insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net $net_name -location $location \
    -buffer_name slew_${output}_$index -net_name slew_${output}_net_$index
  puts "eco: buffered $net_name beside its driver $cell_name ($original)"
  incr index
}

# Time the unchanged nets on their extracted wires again
set changed {}
dict for {name pins} [net_signatures] {
  if {![dict exists $input_nets $name] || [dict get $input_nets $name] ne $pins} {
    lappend changed $name
  }
}
estimate_parasitics -placement
read_corner_spefs_except $input_spef $corners $changed $opened
time_with_tree
release_scan_setup
record_step slew_repair
puts "eco: [dict size $resized] drivers resized, [dict size $buffered] nets buffered, [llength $unmended] pins left: $unmended"

# Repair hold that the larger drivers took
# The margin is zero because the rounds left their own; a delay cell that
# a 50 ps margin put in front of an SRAM input broke its 0.5952 ns limit.
repair_timing -hold -hold_margin 0 -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
record_step hold_repair

# Hold the mended nets while the rest is repaired
# Each net mended above was judged on its routed wire, but the estimate
# below times it on placement, since its pins changed. There,
# repair_design split the net of a driver that had just been resized
# (fanout30486, four row-buffer wrapper inputs) with a new sg13g2_buf_1,
# which read 1.60 ns once routed, in the first build of the base's
# transition stage. The mended nets and the buffers' new nets are therefore
# held (dont_touch) during that repair and freed after it, so that the
# database carries no hold.
set held_nets {}
proc hold_output_nets {inst all} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$all || [$iterm isOutputSignal]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
}
dict for {cell_name item} $resized {
  hold_output_nets [find_inst $cell_name] 0
}
# insert_buffer may add a number to the names that it is given, so the new
# buffers are found by their prefix.
set new_buffers 0
foreach inst [$block getInsts] {
  if {[string match "*slew_${output}_*" [$inst getName]]} {
    hold_output_nets $inst 1
    incr new_buffers
  }
}
if {$new_buffers != [dict size $buffered]} {
  error "eco: found $new_buffers new transition buffers, expected [dict size $buffered]"
}
set held_nets [lsort -unique $held_nets]
puts "eco: [llength $held_nets] mended nets held during repair_design"

# Repair the rest on placement estimates
# Without the source set again, repair_design built an unchanged net from
# its saved global route and stopped (RSZ-0074), on the trial base of the
# annex RTL.
est::set_parasitics_src placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
record_step repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
report_state "after transition repair, changed nets estimated"

finish_change $input_places $input_nets
print_pins "over the repair target" [pins_over_target]

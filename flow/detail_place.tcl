# Detailed placement

source [file dirname [info script]]/open.tcl
open_stage 3_1_global_place

# Legalize with the same padding as global placement
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement

# Spread bins over the density limit
# The placer stops at some overflow, and at four lanes a band of 37.8 um bins
# of window and generator registers stood at up to 77%, over MAX_BIN_DENSITY.
# Cells of such a bin, nearest the edge toward its emptiest neighbour, are
# moved a quarter bin past that edge until the bin is 5 points under the limit,
# and the rows are legalized again. A shorter move let the legalizer put them
# back into the spots they left.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set bin [expr {10 * [$site getHeight]}]
set bin_columns [expr {int(ceil(double([$core dx]) / $bin))}]
set bin_lines [expr {int(ceil(double([$core dy]) / $bin))}]
set bin_target [expr {$::env(MAX_BIN_DENSITY) - 0.05}]

proc bin_add {name box} {
  upvar $name table
  set core $::core
  set bin $::bin
  set first_column [expr {max(([$box xMin] - [$core xMin]) / $bin, 0)}]
  set last_column [expr {min(([$box xMax] - [$core xMin]) / $bin, $::bin_columns - 1)}]
  set first_line [expr {max(([$box yMin] - [$core yMin]) / $bin, 0)}]
  set last_line [expr {min(([$box yMax] - [$core yMin]) / $bin, $::bin_lines - 1)}]
  for {set line $first_line} {$line <= $last_line} {incr line} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set x [expr {[$core xMin] + $column * $bin}]
      set y [expr {[$core yMin] + $line * $bin}]
      set width [expr {min([$box xMax], $x + $bin) - max([$box xMin], $x)}]
      set height [expr {min([$box yMax], $y + $bin) - max([$box yMin], $y)}]
      if {$width > 0 && $height > 0} {
        set key [list $line $column]
        set area [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
        dict set table $key [expr {$area + double($width) * $height}]
      }
    }
  }
}

proc bin_density {free used key} {
  if {![dict exists $free $key] || [dict get $free $key] < 0.5 * $::bin * $::bin} {
    return 0.0
  }
  set area [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
  return [expr {$area / [dict get $free $key]}]
}

for {set round 1} {$round <= 3} {incr round} {
  # Measure the bins as the floorplan check does
  set free {}
  set used {}
  foreach row [$block getRows] {
    bin_add free [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      bin_add used [$inst getBBox]
    }
  }
  set over {}
  dict for {key area} $used {
    if {[bin_density $free $used $key] > $::env(MAX_BIN_DENSITY)} {
      lappend over $key
    }
  }
  if {$over eq {}} {
    break
  }

  set moved 0
  foreach key $over {
    lassign $key line column
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $line * $bin}]

    # Find the emptiest neighbour
    set side {}
    set lowest 1.0
    foreach {line_step column_step direction} {0 -1 west 0 1 east -1 0 south 1 0 north} {
      set other [list [expr {$line + $line_step}] [expr {$column + $column_step}]]
      if {[bin_density $free $used $other] == 0.0} {
        continue
      }
      if {[bin_density $free $used $other] < $lowest} {
        set lowest [bin_density $free $used $other]
        set side $direction
      }
    }
    if {$side eq {}} {
      continue
    }

    # Order the bin's movable cells by their distance to that edge
    set cells {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $x0 || $x >= $x0 + $bin || $y < $y0 || $y >= $y0 + $bin} {
        continue
      }
      switch $side {
        west  { set distance [expr {$x - $x0}] }
        east  { set distance [expr {$x0 + $bin - $x}] }
        south { set distance [expr {$y - $y0}] }
        north { set distance [expr {$y0 + $bin - $y}] }
      }
      lappend cells [list $distance $inst]
    }

    # Move cells across until the bin reaches the target
    set excess [expr {[dict get $used $key] - $bin_target * [dict get $free $key]}]
    foreach item [lsort -real -index 0 $cells] {
      if {$excess <= 0} {
        break
      }
      lassign $item distance inst
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      set shift [expr {$distance + $bin / 4}]
      set rows [expr {round(ceil(double($shift) / [$box getDY]))}]
      switch $side {
        west  { set x [expr {$x - $shift}] }
        east  { set x [expr {$x + $shift}] }
        south { set y [expr {$y - $rows * [$box getDY]}] }
        north { set y [expr {$y + $rows * [$box getDY]}] }
      }
      $inst setLocation $x $y
      set excess [expr {$excess - double([$box getDX]) * [$box getDY]}]
      incr moved
    }
  }
  puts "detail place: round $round moved $moved cells out of [llength $over] bins over $::env(MAX_BIN_DENSITY)"
  detailed_placement
}

optimize_mirroring
check_placement -verbose
global_connect

save_stage 3_2_detail_place

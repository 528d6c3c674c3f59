# Clock gate copies by region
# Sourced by flow/clock_tree.tcl on the placed database, before the domains
# are collected. A gated domain whose registers spread over more than
# CTS_GATE_SPAN of half-perimeter gets copies of its gate, one for each
# group of its registers, so that each copy stands among its own registers
# and the tree reaches far registers on the trunk rather than inside the
# domain (plan, section Clock trees). Every copy takes the enable, the
# test enable and the clock of the original, which stays as the copy of
# the group nearest to it. The tree builder then treats each copy as a gate
# of its own.

# Half-perimeter of the bounding box of some loads, in database units
proc load_span {loads} {
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Groups by region
# A group that spreads over more than the span is cut at the middle of the
# longer side of its box, and each half again, so that a group is a region
# of the die and registers that stand apart from the rest get a copy of
# their own rather than widening a group.
# With a count, a group of more loads than that is cut too.
proc span_groups {loads span {count 0}} {
  if {[llength $loads] < 2 || ([load_span $loads] <= $span && ($count == 0 || [llength $loads] <= $count))} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width == 0 && $height == 0} {
    return [split_loads $loads [expr {([llength $loads] + $count - 1) / $count}]]
  }
  if {$width >= $height} {
    set axis 0
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  } else {
    set axis 1
    set middle [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  }
  set low {}
  set high {}
  foreach load $loads {
    if {[lindex $load $axis] <= $middle} {
      lappend low $load
    } else {
      lappend high $load
    }
  }
  return [concat [span_groups $low $span $count] [span_groups $high $span $count]]
}

# Copy every gate on a clock net whose registers spread too far
# Returns a list of {gate copies registers span} for the report.
proc clone_gates {clock_net span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
  set report {}
  set gates {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq $gate_master} {
      lappend gates [$iterm getInst]
    }
  }
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set loads [net_loads $output]
    foreach load $loads {
      set master [[[lindex $load 2] getInst] getMaster]
      if {$master eq $gate_master || [$master isBlock]} {
        error "gate copies: [$gate getName] drives [[[lindex $load 2] getInst] getName], which is no register"
      }
    }
    set domain_span [load_span $loads]
    if {[llength $loads] < 2 || $domain_span <= $span} {
      continue
    }
    set groups [span_groups $loads $span]
    # The group whose centre lies nearest the gate keeps the gate
    lassign [$gate getLocation] gate_x gate_y
    set nearest 0
    set best {}
    set index 0
    foreach group $groups {
      lassign [load_centre $group] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    set inputs {}
    foreach pin {CLK GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "gate copies: [$gate getName]/$pin is not connected"
      }
      dict set inputs $pin $net
    }
    set copy 0
    set index 0
    set boxes {}
    foreach group $groups {
      set xs [lsort -integer [lmap load $group {lindex $load 0}]]
      set ys [lsort -integer [lmap load $group {lindex $load 1}]]
      set box [format "%.0f..%.0f x %.0f..%.0f um" [expr {double([lindex $xs 0]) / $dbu}] [expr {double([lindex $xs end]) / $dbu}] \
        [expr {double([lindex $ys 0]) / $dbu}] [expr {double([lindex $ys end]) / $dbu}]]
      if {$index == $nearest} {
        puts "gate copies: [$gate getName] keeps [llength $group] registers in $box"
        incr index
        continue
      }
      incr index
      incr copy
      set name [$gate getName]_copy_$copy
      set clone [odb::dbInst_create $block $gate_master $name]
      if {$clone eq "NULL"} {
        error "gate copies: could not make $name"
      }
      dict for {pin net} $inputs {
        [$clone findITerm $pin] connect $net
      }
      set clone_net [odb::dbNet_create $block [$output getName]_copy_$copy]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach load $group {
        [lindex $load 2] disconnect
        [lindex $load 2] connect $clone_net
      }
      place_at $clone [load_centre $group]
      puts "gate copies: $name takes [llength $group] registers in $box"
    }
    lappend report [list [$gate getName] [llength $groups] [llength $loads] [expr {double($domain_span) / $dbu}]]
  }
  foreach row $report {
    lassign $row name count registers domain_span
    puts [format "gate copies: %s, %d registers over %.0f um, %d copies" $name $registers $domain_span $count]
  }
  puts "gate copies: [llength $report] of [llength $gates] gates on [$clock_net getName] copied, span limit [expr {$span / $dbu}] um"
  return $report
}

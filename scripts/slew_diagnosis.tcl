# Transition diagnosis of a routed database

source [file dirname [info script]]/../flow/open.tcl

set database $::env(DIAG_DATABASE)
set spef $::env(DIAG_SPEF)
set threshold $::env(DIAG_THRESHOLD)
set target [expr {$::env(ECO_SLEW_LIMIT) * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set report $::env(DIAG_REPORT)
foreach file [list $database $spef $::env(DIAG_SDC)] {
  if {![file readable $file]} {
    puts "slew diagnosis: FAIL, $file is missing"
    exit 1
  }
}

# Read which step of which round made each instance
# DIAG_MADE lists round=file pairs in order, the last being the database's
# own round, and each file has one Tcl list a line: instance, step, cell and
# added or resized.
set made {}
set rounds {}
foreach item $::env(DIAG_MADE) {
  lassign [split $item =] round file
  lappend rounds $round
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4} {
      puts "slew diagnosis: FAIL, cannot read '$line' in $file"
      exit 1
    }
    lassign $line name step cell change
    dict lappend made $name "$round $step $change $cell"
  }
  close $stream
}
set own_round [expr {[llength $rounds] ? [lindex $rounds end] : "base"}]

# Open the database on its extracted wires
set ::env(RESULTS) [file dirname $database]
open_stage [file rootname [file tail $database]] $::env(DIAG_SDC)
read_corner_spefs $spef {slow fast}
time_with_tree
set block [ord::get_db_block]

# Find the pins near the limit
sta::find_delays
set candidates {}
set objects {}
foreach pin [concat [get_pins */*] [get_ports *]] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew >= $threshold} {
    dict set candidates [get_full_name $pin] $slew
    dict set objects [get_full_name $pin] $pin
  }
}
puts "slew diagnosis: [dict size $candidates] pins at or over $threshold ns"

# Sum a routed net's wire by layer
proc wire_layers {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return "no wire"
  }
  set lengths {}
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia]} {
        dict incr lengths [[$shape cget -layer] getName] [expr {max([$box getDX], [$box getDY])}]
      }
    }
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
  set total 0
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set microns [expr {double([dict get $lengths $layer]) / $units}]
    set total [expr {$total + $microns}]
    lappend parts [format "%s %.0f" $layer $microns]
  }
  return [format "%.0f um over a %.0f um pin span (%s)" $total $span [join $parts ", "]]
}

# Name the rounds and steps that changed an instance
proc history {name} {
  if {[dict exists $::made $name]} {
    return [join [dict get $::made $name] "; "]
  }
  return base
}

# Describe each pin's net on the extracted wires
set rows {}
dict for {name slew} $candidates {
  set net [get_nets -of_objects [dict get $objects $name]]
  set net_name [get_full_name $net]
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {$driver eq ""} {
    set driver_name "port"
    set driver_cell "port"
    set driver_history "base"
  } else {
    set cell [get_cells -of_objects $driver]
    set driver_name [get_full_name $driver]
    set driver_cell [get_property $cell ref_name]
    set driver_history [history [get_full_name $cell]]
  }
  set load_changes {}
  foreach pin $loads {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $made $cell]} {
      lappend load_changes "[get_full_name $pin]: [history $cell]"
    }
  }
  sta::redirect_string_begin
  set failed [catch {report_net -corner slow -digits 4 [string map {[ \\[ ] \\]} $net_name]} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts "slew diagnosis: FAIL, report_net on $net_name: $message"
    exit 1
  }
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    puts "slew diagnosis: FAIL, no capacitance for $net_name in:\n$text"
    exit 1
  }
  set capacitance [expr {$high eq "" ? $low : $high}]
  dict set rows $name [list slew $slew net $net_name driver $driver_name cell $driver_cell \
    fanout [llength $loads] load $capacitance wire [wire_layers $net_name] driver_made $driver_history loads_changed $load_changes]
}

# Estimate the same nets from placement
estimate_parasitics -placement
sta::find_delays
dict for {name row} $rows {
  dict set rows $name estimate [get_property [dict get $objects $name] slew_max]
}

# Write the table
set stream [open $report w]
puts $stream "pin|extracted ns|estimated ns|driver|cell|fanout|load pF|wire|driver made by|loads changed by|reading"
dict for {name row} $rows {
  dict with row {
    set changed_here 0
    set late_here 0
    foreach item [concat [list $driver_made] $loads_changed] {
      foreach step {hold_repair delay_cells antenna_repair} {
        if {[string match "*$own_round $step *" $item]} {
          set late_here 1
        }
      }
      if {[string match "*$own_round *" $item]} {
        set changed_here 1
      }
    }
    if {$late_here} {
      set reading "changed after repair_design in $own_round"
    } elseif {$changed_here && $estimate < $target} {
      set reading "changed in $own_round, estimate under the repair target"
    } elseif {$changed_here} {
      set reading "changed in $own_round, left over the repair target"
    } else {
      set reading "unchanged in $own_round"
    }
    puts $stream [format "%s|%.4f|%.4f|%s|%s|%d|%s|%s|%s|%s|%s" $name $slew $estimate $driver $cell $fanout $load $wire $driver_made \
      [join $loads_changed "; "] $reading]
  }
}
close $stream
puts "slew diagnosis: wrote $report"

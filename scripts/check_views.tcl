# Hand-off view read-back

set views $::env(VIEWS_OUT)
set database $::env(VIEW_DATABASE)
set name $::env(DESIGN_NAME)
set corners {slow typ fast}
set failures 0

proc report {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

# Stop on any view that is not there
set files [list $database $views/$name.gds $views/$name.lef $views/$name.v]
foreach corner $corners {
  lappend files $views/${name}_$corner.lib $views/${name}_$corner.spef
}
foreach mode {func shift} {
  foreach corner $corners {
    lappend files $views/${name}_${mode}_$corner.sdc
  }
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}

# Port budgets of each constraint file
# Every budget counts from a clock port and the file names its corner and
# the register arrivals folded in, so a file that still ties a budget to one
# of the block's registers, states no corner or names no folded arrival, is
# refused.
foreach mode {func shift} {
  foreach corner $corners {
    set sdc $views/${name}_${mode}_$corner.sdc
    set file [open $sdc]
    set text [read $file]
    close $file
    set budgets [regexp -all -line {^set_(?:input|output)_delay } $text]
    set referenced [regexp -all -line {^set_(?:input|output)_delay .*-reference_pin} $text]
    set stated [regexp -line "^# Port budgets at the $corner corner" $text]
    set arrivals [regexp -all -line {^# \S+: early \S+ ns, late \S+ ns over \d+ registers$} $text]
    set folded [regexp -all -line {^# \S+: reference \S+, early \S+ ns, late \S+ ns$} $text]
    report [expr {$budgets > 0 && !$referenced && $stated && $arrivals > 0 && $folded > 0}] [file tail $sdc] \
      "$budgets port budgets, $referenced with a reference pin, corner [expr {$stated ? "stated" : "not stated"}], mean arrival of $arrivals clocks, reference arrival of $folded clocks"
  }
}

# Read the ports of the database
# The database goes into a second database object, so that the session
# itself holds only what the chip reads.
puts "views: reading $database"
set reference [odb::dbDatabase_create]
odb::read_db $reference $database
set block [[$reference getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]

# Name the die edge that a box touches
proc edge {x1 y1 x2 y2 width height} {
  set edges {}
  if {$x1 == 0} { lappend edges west }
  if {$x2 == $width} { lappend edges east }
  if {$y1 == 0} { lappend edges south }
  if {$y2 == $height} { lappend edges north }
  return [join $edges +]
}

array set reference_direction {}
array set reference_shapes {}
array set reference_edge {}
set power_pins {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set reference_direction($port) [string tolower [$bterm getIoType]]
  set shapes {}
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [expr {[$box xMin] - [$die xMin]}]
      set y1 [expr {[$box yMin] - [$die yMin]}]
      set x2 [expr {[$box xMax] - [$die xMin]}]
      set y2 [expr {[$box yMax] - [$die yMin]}]
      lappend shapes [list [[$box getTechLayer] getName] $x1 $y1 $x2 $y2]
      lappend edges [edge $x1 $y1 $x2 $y2 $die_width $die_height]
    }
  }
  set reference_shapes($port) [lsort $shapes]
  set reference_edge($port) [lsort -unique $edges]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend power_pins $port
  }
}
set signal_ports {}
foreach port [array names reference_direction] {
  if {$port ni $power_pins} {
    lappend signal_ports $port
  }
}
puts "views: database has [llength $signal_ports] signal ports and supply pins [lsort $power_pins]"

set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set keepout [[$box getTechLayer] getName] [list [expr {[$box xMin] - [$die xMin]}] \
    [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
}

# Read the netlist as the chip links it
puts "views: reading $views/$name.v"
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_verilog $views/$name.v
link_design $name
array set netlist_direction {}
foreach port [get_ports *] {
  set netlist_direction([get_full_name $port]) [get_property $port direction]
}

# Read the abstract
puts "views: reading $views/$name.lef"
read_lef $views/$name.lef
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  puts "FAIL $name.lef holds no macro $name"
  exit 1
}
set lef_dbu [[ord::get_db] getDbuPerMicron]
if {$lef_dbu != $dbu} {
  puts "FAIL the session reads $lef_dbu units a micron and the database $dbu"
  exit 1
}
array set lef_direction {}
array set lef_shapes {}
foreach mterm [$master getMTerms] {
  set port [$mterm getName]
  set lef_direction($port) [string tolower [$mterm getIoType]]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lef_shapes($port) [lsort $shapes]
}

# Read the timing views, one library a corner
foreach corner $corners {
  puts "views: reading $views/${name}_$corner.lib"
  read_liberty $views/${name}_$corner.lib
  set cell [get_lib_cells ${name}_$corner/$name]
  foreach pin [get_lib_pins ${name}_$corner/$name/*] {
    set port [get_full_name $pin]
    if {[$pin is_bus]} {
      continue
    }
    set liberty_direction($corner,$port) [get_property $pin direction]
    set liberty_clock($corner,$port) [get_property $pin is_clock]
    set liberty_arcs($corner,$port) {}
  }
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    set from_name [expr {$from eq "NULL" ? "" : [$from name]}]
    lappend liberty_arcs($corner,[[$arc_set to] name]) [list [$arc_set role] $from_name]
  }
}

# Outline and layers
set lef_width [$master getWidth]
set lef_height [$master getHeight]
report [expr {$lef_width == $die_width && $lef_height == $die_height}] outline \
  [format "LEF %.2f x %.2f um, database %.2f x %.2f um" [expr {double($lef_width) / $dbu}] \
    [expr {double($lef_height) / $dbu}] [expr {double($die_width) / $dbu}] [expr {double($die_height) / $dbu}]]

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
report [expr {![dict exists $obstructions TopMetal2]}] TopMetal2 \
  "no obstruction in the LEF on [lsort [dict keys $obstructions]]"

# Keep-out open on its layers in the LEF
# Every obstruction on a keep-out layer must miss the keep-out square.
dict for {layer box} $keepout {
  lassign $box kx1 ky1 kx2 ky2
  set clear [dict exists $obstructions $layer]
  if {$clear} {
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x1 y1 x2 y2
      if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
        set clear 0
      }
    }
  }
  report $clear "keep-out $layer" [format "%.2f um square at the southwest corner, LEF obstructions %s" \
    [expr {double($kx2 - $kx1) / $dbu}] [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : "none"}]]
}

# Supply pins
foreach port [lsort $power_pins] {
  set ok [expr {[info exists lef_shapes($port)] && $lef_shapes($port) eq $reference_shapes($port)}]
  set layers [lsort -unique [lmap shape $reference_shapes($port) {lindex $shape 0}]]
  set in_liberty 1
  foreach corner $corners {
    if {![info exists liberty_direction($corner,$port)]} {
      set in_liberty 0
    }
  }
  report [expr {$ok && $in_liberty}] $port \
    "[llength $reference_shapes($port)] straps on $layers, LEF [expr {$ok ? "equal" : "differs"}], Liberty [expr {$in_liberty ? "has it" : "lacks it"}] at every corner"
}

# Timing arcs expected at each port
# Test ports are held by case analysis in the functional views, and bit 0 of
# both AXI4-Lite responses is a constant, so these have no arcs. rst_n is
# bounded by a maximum delay to clk and has no hold check.
set expected {
  clk                 clock
  clk_ctrl            clock
  rst_n               {setup clk}
  scan_en             none
  test_mode           none
  scan_out*           none
  scan_in*            {register clk clk_ctrl}
  {s_axi_bresp\[0\]}  none
  {s_axi_rresp\[0\]}  none
  s_axi_*             {register clk_ctrl}
  base_*              {register clk}
  mode_*              {register clk}
  out_*               {register clk}
}

# Judge the arcs of one port at one corner
proc arcs_agree {arcs direction kind} {
  set roles {}
  foreach arc $arcs {
    lassign $arc role from
    dict lappend roles $role $from
  }
  switch [lindex $kind 0] {
    none {
      return [expr {[dict size $roles] == 0}]
    }
    clock {
      return [expr {[dict exists $roles "min clock tree path"] && [dict exists $roles "max clock tree path"]}]
    }
    setup {
      return [expr {[dict keys $roles] eq "setup" && [lsort -unique [dict get $roles setup]] eq [lindex $kind 1]}]
    }
    register {
      set clocks [lrange $kind 1 end]
      if {$direction eq "input"} {
        set wanted {setup hold}
      } else {
        set wanted {{Reg Clk to Q}}
      }
      if {[lsort [dict keys $roles]] ne [lsort $wanted]} {
        return 0
      }
      set from [lsort -unique [concat {*}[dict values $roles]]]
      return [expr {[llength $from] == 1 && $from in $clocks}]
    }
  }
  return 0
}

# Signal ports
set every_port [lsort -unique [concat $signal_ports [array names netlist_direction]]]
foreach port [array names lef_direction] {
  if {$port ni $power_pins && $port ni $every_port} {
    lappend every_port $port
  }
}
foreach port $every_port {
  set problems {}
  if {![info exists reference_direction($port)]} {
    lappend problems "not in the database"
    report 0 $port [join $problems ", "]
    continue
  }
  set direction $reference_direction($port)

  if {![info exists netlist_direction($port)]} {
    lappend problems "not in the netlist"
  } elseif {$netlist_direction($port) ne $direction} {
    lappend problems "netlist direction $netlist_direction($port)"
  }

  if {![info exists lef_direction($port)]} {
    lappend problems "not in the LEF"
  } else {
    if {$lef_direction($port) ne $direction} {
      lappend problems "LEF direction $lef_direction($port)"
    }
    if {$lef_shapes($port) ne $reference_shapes($port)} {
      lappend problems "LEF shape $lef_shapes($port), database $reference_shapes($port)"
    }
  }

  if {[llength $reference_edge($port)] != 1 || [lindex $reference_edge($port) 0] ni {west east north south}} {
    lappend problems "database pin not on exactly one die edge ($reference_edge($port))"
  }

  set kind ""
  foreach {pattern value} $expected {
    if {[string match $pattern $port]} {
      set kind $value
      break
    }
  }
  if {$kind eq ""} {
    lappend problems "no expected arcs for this port"
  }
  foreach corner $corners {
    if {![info exists liberty_direction($corner,$port)]} {
      lappend problems "not in the $corner Liberty"
      continue
    }
    if {$liberty_direction($corner,$port) ne $direction} {
      lappend problems "$corner Liberty direction $liberty_direction($corner,$port)"
    }
    if {$kind eq "clock" && !$liberty_clock($corner,$port)} {
      lappend problems "$corner Liberty pin is not a clock"
    }
    if {$kind ne "" && ![arcs_agree $liberty_arcs($corner,$port) $direction $kind]} {
      lappend problems "$corner Liberty arcs {$liberty_arcs($corner,$port)} where $kind is expected"
    }
  }

  set layers [lsort -unique [lmap shape $reference_shapes($port) {lindex $shape 0}]]
  report [expr {![llength $problems]}] $port \
    [expr {[llength $problems] ? [join $problems ", "] : "$direction, $layers, $reference_edge($port), arcs $kind"}]
}

puts "views: [llength $every_port] signal ports, $failures failures"
if {$failures} {
  puts "views: FAIL"
  exit 1
}
puts "views: PASS"

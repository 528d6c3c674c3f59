# Stage setup

source [file dirname [info script]]/extract.tcl

# Read the kit and the macros at both corners
proc read_views {} {
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Open the previous stage's database with its constraints and wire models
proc open_stage {name {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(REPAIR_SDC_FILE)
  }
  set ::stage_sdc $sdc
  read_views
  read_db $::env(RESULTS)/$name.odb
  read_sdc $sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  scale_wire_models
  set_dont_use $::env(DONT_USE_CELLS)
}

# Scale the wire models to each corner
# Sign-off reads the slow corner's wires with 12% more capacitance than
# nominal and the fast corner's with 12% less (the same scale as the routed
# extraction), so placement and global-route estimates are scaled alike.
proc scale_wire_models {} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set models 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      foreach corner {slow fast} {
        set scale [dict get $::capacitance_scale $corner]
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
      incr models
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      foreach corner {slow fast} {
        set scale [dict get $::capacitance_scale $corner]
        set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
      incr models
    }
  }
  close $stream
  if {$models != 7} {
    error "open: found $models wire models in setRC.tcl, expected 5 layers and 2 wire kinds"
  }
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
  puts "saved $name.odb"
}

# Time the ports against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
proc time_with_tree {} {
  set ::clock_tree_built 1
  read_sdc $::stage_sdc
}

# Share of standard-cell area in the hold buffers that repair_timing added
proc hold_buffer_share {} {
  set block [ord::get_db_block]
  set cells 0.0
  set hold 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cells [expr {$cells + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  puts [format "hold buffers: %d cells, %.2f%% of standard-cell area" $count [expr {100.0 * $hold / $cells}]]
}

# Remove chains of buffers that each drive one buffer
# Setup repair can string dozens of small buffers on one path, each with a
# single load beside it (25 in a row on a position generator path in one
# run, 2.9 ns of pure delay). Such a chain buffers nothing, so every buffer
# of a run of at least four, each within 50 um of the next, is removed.
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set ::chain_link [expr {50 * [$block getDbUnitsPerMicron]}]
  set chained {}
  foreach inst [$block getInsts] {
    if {![is_chain_buffer $inst] || [dict exists $chained $inst]} {
      continue
    }
    # Walk to the start of the run, then along it
    set start $inst
    while {[set previous [single_buffer_driver $start]] ne ""} {
      set start $previous
      if {$start eq $inst} {
        break
      }
    }
    # Cut the run where a link is long, since buffers along a long wire
    # are repeaters
    set runs {}
    set run [list $start]
    set current $start
    while {[set next [single_buffer_load $current]] ne "" && [lsearch -exact [concat {*}$runs $run] $next] < 0} {
      if {[link_length $current $next] > $::chain_link} {
        lappend runs $run
        set run {}
      }
      lappend run $next
      set current $next
    }
    lappend runs $run
    foreach run $runs {
      foreach member $run {
        dict set chained $member [llength $run]
      }
    }
  }
  set buffers {}
  dict for {inst length} $chained {
    if {$length >= 4} {
      set buffer [sta::find_instance [$inst getName]]
      if {$buffer eq "NULL" || $buffer eq ""} {
        error "buffer chains: no timing instance for [$inst getName]"
      }
      lappend buffers $buffer
    }
  }
  # An empty list would strip every buffer, the clock tree too
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  puts "buffer chains: removed [llength $buffers] buffers in runs of four or more"
  return [llength $buffers]
}

proc link_length {from to} {
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

proc is_chain_buffer {inst} {
  return [expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

# The one buffer that a chain buffer drives, or ""
proc single_buffer_load {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [is_chain_buffer [lindex $loads 0]]} {
    return [lindex $loads 0]
  }
  return ""
}

# The chain buffer that drives a chain buffer alone, or ""
proc single_buffer_driver {inst} {
  set net [[$inst findITerm A] getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$driver ne "" && $loads == 1 && [is_chain_buffer $driver]} {
    return $driver
  }
  return ""
}


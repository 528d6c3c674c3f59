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

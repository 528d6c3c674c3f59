# Hand-off views

set views $::env(VIEWS_OUT)
set job $::env(VIEW_JOB)
set name $::env(DESIGN_NAME)
set database $::env(VIEW_DATABASE)
file mkdir $views
source [file dirname [info script]]/extract.tcl

# Read the kit's cells and macros
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Write the abstract
if {$job eq "abstract"} {
  read_db $database
  puts "views: LEF abstract of $database"
  write_abstract_lef -bloat_occupied_layers $views/$name.lef

  # Find the keep-out square in the database
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
  set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
  set keepout_layers {}
  set keepout_boxes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend keepout_layers [[$box getTechLayer] getName]
    lappend keepout_boxes [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
  set keepout_boxes [lsort -unique $keepout_boxes]
  if {[llength $keepout_boxes] != 1 || [lrange [lindex $keepout_boxes 0] 0 1] ne {0 0}} {
    error "views: expected one keep-out square at the southwest corner, found $keepout_boxes"
  }
  set side [expr {double([lindex $keepout_boxes 0 2]) / $dbu}]
  set open_shape [list \
    [format "%.3f 0 %.3f %.3f" $side $width $height] \
    [format "0 %.3f %.3f %.3f" $side $side $height]]
  puts [format "views: keep-out %.2f um square on %s" $side [join $keepout_layers " "]]

  # Open the keep-out in the abstract's obstructions
  # The bloated abstract covers the whole outline on every layer that the
  # block uses, which would keep the chip's monitor out of its own square.
  # The keep-out layers get an L-shaped obstruction instead, and the OVERLAP
  # layer gives the same shape as the block's true outline.
  set file [open $views/$name.lef]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obstructions 0
  set layer ""
  set carved 0
  foreach line $lines {
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && $layer in $keepout_layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
      if {abs($x1) > 1e-3 || abs($y1) > 1e-3 || abs($x2 - $width) > 1e-3 || abs($y2 - $height) > 1e-3} {
        error "views: the abstract's $layer obstruction is not the whole outline: $line"
      }
      foreach rect $open_shape {
        lappend output "${indent}RECT  $rect ;"
      }
      incr carved
      continue
    } elseif {$in_obstructions && [regexp {^(\s*)END\s*$} $line -> indent]} {
      lappend output "    LAYER OVERLAP ;"
      foreach rect $open_shape {
        lappend output "     RECT  $rect ;"
      }
      set in_obstructions 0
    }
    lappend output $line
  }
  if {$carved != [llength $keepout_layers]} {
    error "views: opened the keep-out on $carved layers of [llength $keepout_layers]"
  }
  set file [open $views/$name.lef w]
  puts -nonewline $file [join $output "\n"]
  close $file
  exit
}

# Mean early and late clock arrival at the registers of one clock
# The registers are those that sign-off's helper averages over, and only the
# rise of the clock's own rising edge counts, as for a reference pin.
proc mean_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] - registers
  set early {}
  set late {}
  dict for {pin -} $registers {
    set vertex [lindex [$pin vertices] 0]
    set key [list $clock $corner rise]
    set early_paths [::clock_arrival::edges $vertex rise min]
    set late_paths [::clock_arrival::edges $vertex rise max]
    if {[dict exists $early_paths $key] && [dict exists $late_paths $key]} {
      lappend early [dict get $early_paths $key]
      lappend late [dict get $late_paths $key]
    }
  }
  if {![llength $early]} {
    error "views: no clock arrival of $clock at $corner on [dict size $registers] registers"
  }
  return [list [llength $early] \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]] \
    [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]]
}

# Early and late clock arrival at one register's clock pin
proc pin_arrival {clock corner name} {
  set pin [get_pins $name]
  if {[llength $pin] != 1} {
    error "views: reference pin $name not found"
  }
  set vertex [lindex [$pin vertices] 0]
  set key [list $clock $corner rise]
  set early_paths [::clock_arrival::edges $vertex rise min]
  set late_paths [::clock_arrival::edges $vertex rise max]
  if {![dict exists $early_paths $key] || ![dict exists $late_paths $key]} {
    error "views: no clock arrival of $clock at $corner on $name"
  }
  return [list [sta::time_sta_ui [dict get $early_paths $key]] [sta::time_sta_ui [dict get $late_paths $key]]]
}

# Write the constraints of one mode at one corner
# The flow's SDC counts each port budget from the clock pin of a register
# near the mean clock arrival. The view counts it from the clock port with
# that register's arrival at this corner added, so that the chip needs no
# register of the block. OpenSTA takes a reference pin's late arrival for
# -max and its early arrival for -min. On outputs this comes from its
# pessimism removal, which gives back the reference pin's whole
# early-to-late spread, so outputs get the same arrivals. The mean arrival
# had served until the four-lane set of release 1.7, whose reference
# register for clk_ctrl stood 7.7 ps after the mean at slow, so that the
# view's shift setup from s_axi_aresetn read 7.7 ps better than sign-off.
if {$job in {func shift}} {
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
  read_db $database
  read_spef -corner $corner $views/${name}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  puts "views: $job constraints at $corner from $::env(VIEW_SDC)"

  # Write the constraints as the timer holds them
  set written $views/${name}_${job}_${corner}_[pid].sdc
  write_sdc -no_timestamp $written
  set file [open $written]
  set lines [split [read $file] "\n"]
  close $file
  file delete $written

  # Fold the mean arrival into every budget with a reference pin
  set pattern {^(set_(?:input|output)_delay) (\S+) (-clock \[get_clocks \{([^\}]+)\}\] .*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
  set arrivals {}
  set references {}
  set output {}
  set folded 0
  foreach line $lines {
    if {![regexp $pattern $line -> command value options clock reference ports]} {
      lappend output $line
      continue
    }
    if {![dict exists $arrivals $clock]} {
      dict set arrivals $clock [mean_arrival $clock $corner]
    }
    if {![dict exists $references $clock $reference]} {
      dict set references $clock $reference [pin_arrival $clock $corner $reference]
    }
    lassign [dict get $references $clock $reference] early late
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    if {[string match "*-max *" $options]} {
      set sides [list "" $late]
    } elseif {[string match "*-min *" $options]} {
      set sides [list "" $early]
    } else {
      set sides [list "-min " $early "-max " $late]
    }
    foreach {side arrival} $sides {
      lappend output [format "%s %.4f %s%s%s" $command [expr {$value + $sign * $arrival}] $options $side $ports]
      incr folded
    }
  }
  if {!$folded} {
    error "views: no port budget of $::env(VIEW_SDC) counts from a register's clock arrival"
  }
  if {[lsearch -regexp $output {^set_(input|output)_delay .*-reference_pin}] >= 0} {
    error "views: a port budget still names a reference pin"
  }

  # State the corner and its arrivals above the constraints
  set notes [list "# Port budgets at the $corner corner, counted from the clock ports. Each holds the" \
    "# clock arrival at the register that the block's constraints count from, a register near" \
    "# the mean arrival (both given below), early in -min and late in -max."]
  dict for {clock arrival} $arrivals {
    lassign $arrival registers early late
    lappend notes [format "# %s: early %.4f ns, late %.4f ns over %d registers" $clock $early $late $registers]
    puts [format "views: %s mean arrival at %s, early %.4f ns, late %.4f ns over %d registers" $clock $corner $early $late $registers]
  }
  dict for {clock pins} $references {
    dict for {reference arrival} $pins {
      lassign $arrival early late
      lappend notes [format "# %s: reference %s, early %.4f ns, late %.4f ns" $clock $reference $early $late]
      puts [format "views: %s reference %s at %s, early %.4f ns, late %.4f ns" $clock $reference $corner $early $late]
    }
  }
  set top [lsearch -exact $output "current_design $name"]
  set output [linsert $output $top {*}$notes]
  set file [open $views/${name}_${job}_$corner.sdc w]
  puts -nonewline $file [join $output "\n"]
  close $file
  puts "views: $folded port budgets at $corner in ${name}_${job}_$corner.sdc"
  exit
}

# Load the kit at one corner only
# With several corners loaded, a timing view gets the slow corner's
# clock-to-output at the fast corner too, which would hide hold misses at the
# chip level.
set corner $job
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $database

# Extract the routed wires into this corner's SPEF
# The corner's capacitance scale goes into the SPEF's C_UNIT, as sign-off
# reads it, so the file is read as it is handed off.
set nominal $views/${name}_nominal_[pid].spef
set spef $views/${name}_$corner.spef
extract_spef $nominal
exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $::capacitance_scale $corner] PF/" $nominal > $spef
file delete $nominal
if {[catch {exec grep -q "^\\*C_UNIT [dict get $::capacitance_scale $corner] PF" $spef}]} {
  error "views: the capacitance scale did not reach $spef"
}
read_spef -corner $corner $spef
puts "views: SPEF at $corner"

# Read the functional constraints without port drivers and loads
# write_timing_model counts an input's driving cell into every arc from it,
# and builds each clock-to-output table on top of the output's SDC load, so
# the chip's own load would be added to it a second time. The chip times its
# own drivers and loads, so the model comes from a copy of the SDC without
# set_driving_cell and set_load.
set undriven $views/${name}_undriven_[pid].sdc
exec grep -v -e {^set_driving_cell} -e {^set_load} $::env(VIEW_SDC) > $undriven
if {![catch {exec grep -q -e set_driving_cell -e set_load $undriven}]} {
  error "views: $::env(VIEW_SDC) sets a driving cell or load that is not on a line of its own"
}
set ::clock_tree_built 1
read_sdc $undriven
file delete $undriven

puts "views: Liberty at $corner"
write_timing_model -library_name ${name}_$corner -cell_name $name $views/${name}_$corner.lib

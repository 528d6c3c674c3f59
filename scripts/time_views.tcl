# Hand-off view timing read-back

set views $::env(VIEWS_OUT)
set name $::env(DESIGN_NAME)
set corner $::env(TIME_CORNER)
set job $::env(TIME_JOB)
set failures 0

proc report {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    puts "time_views: FAIL, $::failures failures"
    exit 1
  }
  puts "time_views: PASS"
  exit 0
}

# Sign-off names of the corners
set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
if {![dict exists $signoff_corners $corner] || $job ni {func shift ports}} {
  puts "FAIL session: corner $corner or job $job is not known"
  exit 1
}
set mode [expr {$job eq "ports" ? "func" : $job}]

# Stop on any view that is not there
# TIME_SPEF and TIME_SDC replace the set's own files, to show that a wrong
# view is caught.
set netlist $views/$name.v
set spef $views/${name}_$corner.spef
if {[info exists ::env(TIME_SPEF)] && $::env(TIME_SPEF) ne ""} {
  set spef $::env(TIME_SPEF)
}
set sdc $views/${name}_${mode}_$corner.sdc
if {[info exists ::env(TIME_SDC)] && $::env(TIME_SDC) ne ""} {
  set sdc $::env(TIME_SDC)
}
set model $views/${name}_$corner.lib
set files [list $netlist $spef $sdc]
if {$job eq "ports"} {
  lappend files $model
} else {
  set reference $::env(TIME_REFERENCE)
  lappend files $reference
}
foreach file $files {
  if {![file readable $file]} {
    puts "FAIL missing $file"
    exit 1
  }
}
puts "time_views: $job at $corner from $netlist, $spef and $sdc"

# Read the kit at this corner alone
# With several corners loaded, the generated clock's latency is taken from
# the wrong corner, so every corner gets a session of its own.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}

# Link the netlist and annotate the corner's SPEF
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $netlist
link_design $name
read_spef -corner $corner $spef

# Find drivers without parasitics
# A driver with no load (a clock-tree load cell, an unused SRAM output bit)
# gets no net in the SPEF, so only loaded drivers count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sections 0
set section ""
set missing 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    incr sections
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    puts "FAIL parasitics: cannot find the driver $pin_name"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {[llength $net] == 1 && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads || $section eq "partial"} {
    puts "time_views: $section parasitics at $pin_name"
    incr missing
  } else {
    incr unloaded
  }
}
if {$sections != 2} {
  puts "FAIL parasitics: unexpected annotation report\n$annotation"
  exit 1
}
report [expr {$missing == 0}] parasitics \
  "$missing loaded drivers lack parasitics in $spef, $unloaded drivers have no load"

# Read the mode's constraints as they are handed off
if {$job ne "ports"} {
  read_sdc $sdc
  set clocks [all_clocks]
  set ideal {}
  foreach clock $clocks {
    if {![get_property $clock is_propagated]} {
      lappend ideal [get_full_name $clock]
    }
  }
  report [expr {[llength $clocks] > 0 && [llength $ideal] == 0}] clocks \
    "[llength $clocks] clocks in $sdc, ideal: [expr {[llength $ideal] ? $ideal : "none"}]"

  # Find the worst setup and hold path
  foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL $check: no timed path"
      exit 1
    }
    set path [lindex $paths 0]
    set slack($check) [get_property $path slack]
    set endpoint($check) [get_full_name [get_property $path endpoint]]
    set startpoint($check) [get_full_name [get_property $path startpoint]]
    puts [format "time_views: worst %s %.4f ns, %s to %s" $check $slack($check) $startpoint($check) $endpoint($check)]
  }

  # Find the worst setup and hold path to an output
  # Output paths rarely set the worst slack, so a budget error on the outputs
  # alone would pass the comparison above unseen.
  foreach check {output_setup output_hold} delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      puts "FAIL $check: no timed path to an output"
      exit 1
    }
    set path [lindex $paths 0]
    set slack($check) [get_property $path slack]
    set endpoint($check) [get_full_name [get_property $path endpoint]]
    puts [format "time_views: worst %s %.4f ns, %s to %s" $check $slack($check) \
      [get_full_name [get_property $path startpoint]] $endpoint($check)]
  }

  # Read the layout's figures from its sign-off report
  # The report keeps the worst register path and the worst output path
  # apart, and the worst path of this session covers both, so its reference
  # is the lower of the two.
  set signoff_corner [dict get $signoff_corners $corner]
  set reader {
import json, re, sys
report = json.load(open(sys.argv[1]))
mode, corner = sys.argv[2], sys.argv[3]
items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
for check in ("setup", "hold"):
    worst = (report["figures"][f"{check}_slack_{mode}_{corner}_ns"], items[f"{check}/{mode}/{corner}"])
    text = items[f"output_{check}/{mode}/{corner}"]
    value = float(re.match(r"(-?[0-9.eE+-]+) ns", text).group(1))
    if value < worst[0]:
        worst = (value, text)
    print(check, worst[0], re.search(r" to (\S+)$", worst[1]).group(1))
    print(f"output_{check}", value, re.search(r" to (\S+)$", text).group(1))
}
  if {[catch {exec python3 -c $reader $reference $mode $signoff_corner} figures]} {
    puts "FAIL reference: no $mode $signoff_corner slack in $reference: $figures"
    exit 1
  }
  foreach {check value end} $figures {
    set reference_slack($check) $value
    set reference_endpoint($check) $end
  }

  # Compare with the layout's sign-off
  # The view SPEF and sign-off's own extraction come from the same rules and
  # capacitance scale, and the view SDC adds the corner's mean clock arrival
  # to each port budget where sign-off takes the arrival at a register next to
  # the mean. The two agree within 0.2 ps. The fast SPEF read at slow moves
  # hold by 67 ps and the slow SDC read at typ by 611 ps, so the tolerance
  # stays at 5 ps.
  set tolerance 0.005
  foreach check {setup hold output_setup output_hold} {
    set difference [expr {$slack($check) - $reference_slack($check)}]
    report [expr {abs($difference) <= $tolerance}] "$check $mode $corner" \
      [format "view %.4f ns at %s, sign-off %.4f ns at %s, difference %+.4f ns (at most %.3f)" \
        $slack($check) $endpoint($check) $reference_slack($check) $reference_endpoint($check) $difference $tolerance]
  }
  finish
}

# Read the constraints that the model was made with
# The Liberty model comes from the functional SDC without set_driving_cell
# and set_load, so the same copy is read here, every input sees a zero slew
# and every output only the load set below.
set undriven [file tempfile undriven_path .sdc]
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $undriven $line
  }
}
close $file
close $undriven
if {![catch {exec grep -q -e set_driving_cell -e set_load $undriven_path}]} {
  puts "FAIL ports: $sdc sets a driving cell or load that is not on a line of its own"
  exit 1
}
read_sdc $undriven_path
file delete $undriven_path

# Drop the uncertainty and on-chip variation
# The model's arcs hold the nominal delays and checks alone, and the chip
# applies its own uncertainty and derates to them.
unset_timing_derate
foreach clock [all_clocks] {
  foreach other [all_clocks] {
    set_clock_uncertainty -from $clock -to $other 0
  }
}

# Read the model's arcs of one port
proc model_arcs {text port} {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    return {}
  }
  set block [string range $text $start [string first "\n    \}" $text $start]]
  set arcs {}
  foreach group [lrange [split [string map [list "timing() \{" \x01] $block] \x01] 1 end] {
    if {![regexp {related_pin : "([^"]+)"} $group -> related] || ![regexp {timing_type : (\w+)} $group -> type]} {
      continue
    }
    foreach {- table index values} [regexp -all -inline {(\w+)\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)} $group] {
      dict set arcs $related $type $table [list [string map {, " "} $index] [string map {, " "} $values]]
    }
  }
  return $arcs
}

set file [open $model]
set model_text [read $file]
close $file

# Time one boundary path in the flat netlist
proc flat_path {delay edge from_to port} {
  set paths [find_timing_paths -path_delay $delay -$edge$from_to $port -group_path_count 1 -sort_by_slack]
  if {[llength $paths] != 1} {
    return {}
  }
  return [lindex $paths 0]
}

# Compare inputs at zero slew
# The arcs are scalars, so an input arriving at the edge of its own clock
# gives the setup margin as the period less the slack, and the hold margin as
# the negative slack. Model and flat timing come from the same netlist and
# SPEF and agree to 0.2 ps. The 5 ps tolerance still catches an output load
# counted twice (20 fF moves a clock-to-output arc by 38 ps at fast).
set port_tolerance 0.005
set inputs {base_data[0] clk base_valid clk s_axi_wdata[0] clk_ctrl}
foreach {port clock} $inputs {
  set arcs [model_arcs $model_text $port]
  unset_input_delay -clock [get_clocks $clock] [get_ports $port]
  set_input_delay 0 -clock [get_clocks $clock] [get_ports $port]
  set period [get_property [get_clocks $clock] period]
  foreach check {setup hold} delay {max min} {
    foreach edge {rise fall} {
      set item "$port $check $edge $corner"
      if {![dict exists $arcs $clock ${check}_rising ${edge}_constraint]} {
        report 0 $item "no ${check}_rising ${edge}_constraint to $clock in $model"
        continue
      }
      set model_value [lindex [dict get $arcs $clock ${check}_rising ${edge}_constraint] 1 0]
      set path [flat_path $delay $edge _from $port]
      if {$path eq ""} {
        report 0 $item "no flat path from $port"
        continue
      }
      set slack [get_property $path slack]
      set flat_value [expr {$check eq "setup" ? $period - $slack : -$slack}]
      set difference [expr {$flat_value - $model_value}]
      report [expr {abs($difference) <= $port_tolerance}] $item \
        [format "Liberty %.4f ns, flat %.4f ns to %s, difference %+.4f ns (at most %.3f)" \
          $model_value $flat_value [get_full_name [get_property $path endpoint]] $difference $port_tolerance]
    }
  }
}

# Compare outputs at one load point
# The second load of the model's table (23.4 fF) is close to the 20 fF that
# the SDC puts on every output.
set outputs {out_valid clk base_ready clk s_axi_rdata[0] clk_ctrl}
foreach {port clock} $outputs {
  set arcs [model_arcs $model_text $port]
  unset_output_delay -clock [get_clocks $clock] [get_ports $port]
  set_output_delay 0 -clock [get_clocks $clock] [get_ports $port]
  foreach edge {rise fall} {
    set item "$port clock-to-output $edge $corner"
    if {![dict exists $arcs $clock rising_edge cell_$edge]} {
      report 0 $item "no rising_edge cell_$edge from $clock in $model"
      continue
    }
    lassign [dict get $arcs $clock rising_edge cell_$edge] loads values
    set load [lindex $loads 1]
    set model_value [lindex $values 1]
    set_load $load [get_ports $port]
    set path [flat_path max $edge _to $port]
    if {$path eq ""} {
      report 0 $item "no flat path to $port"
      continue
    }
    set points [get_property $path points]
    set flat_value [get_property [lindex $points end] arrival]
    set difference [expr {$flat_value - $model_value}]
    report [expr {abs($difference) <= $port_tolerance}] $item \
      [format "Liberty %.4f ns at %.4f pF, flat %.4f ns from %s, difference %+.4f ns (at most %.3f)" \
        $model_value $load $flat_value [get_full_name [get_property $path startpoint]] $difference $port_tolerance]
  }
}
finish

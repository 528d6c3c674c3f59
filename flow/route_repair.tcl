# Repair on routed wires

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/scan_setup.tcl
source [file dirname [info script]]/transfer_skew.tcl
source [file dirname [info script]]/reroute.tcl
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
open_stage $input
set opened [net_signatures]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Summarize timing and electrical misses
proc report_state {title} {
  puts "route repair: $title"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::env(RESULTS)/$::output.electrical.rpt
  set misses 0
  set stream [open $::env(RESULTS)/$::output.electrical.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      incr misses
    }
  }
  close $stream
  puts "route repair: $misses slew, capacitance and fanout misses"
}

# Time on extracted wires
# The placement estimate under the SPEF leaves no net without a wire model
# (EST-0027).
estimate_parasitics -placement
read_corner_spefs $::env(RESULTS)/$::input.spef {slow fast} $opened
time_with_tree
release_scan_setup
report_state "routed database"

# Find macro outputs over their capacitance limit
# repair_design left an SRAM output at 68 fF against its 64 fF limit, so
# each such pin gets a buffer beside it further down.
set macro_outputs {}
set stream [open $::env(RESULTS)/$output.electrical.rpt]
while {[gets $stream line] >= 0} {
  if {![regexp {^(\S+)/(A_DOUT\[\d+\])\s.*VIOLATED} $line -> name pin]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    lappend macro_outputs [$inst findITerm $pin]
  }
}
close $stream
puts "route repair: [llength $macro_outputs] macro outputs over their capacitance limit"

# Set up the legalizer before any buffer goes in
# insert_buffer legalizes its new cell and crashed (SIGFPE in the
# legalizer's grid) in a session that had not yet placed anything.
remove_fillers
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
set before [net_signatures]

# Load the global routes
# The full global route skips every net that already has wires, so it routes
# none here, and the estimate then takes each net's route from the guides
# that the global-route stage saved. Repair reroutes the nets that it changes
# around the macros and times them on those routes. Both must run before any
# buffer goes in. Routed after the balance buffers, only their own nets had a
# route, and repair stopped on the first other net (RSZ-0074). Estimated only
# after them, the estimate stopped with EST-0005. The second round works on
# placement estimates, because the first round's legalization leaves guides
# that miss moved pins, which stopped it on RSZ-0074 again.
set global_routes [expr {$::env(REPAIR_ESTIMATE) eq "global_route"}]
if {$global_routes} {
  global_route
  global_route -start_incremental
  estimate_parasitics -global_routing
  read_corner_spefs $::env(RESULTS)/$::input.spef {slow fast} $opened global_routing
} else {
  global_route -start_incremental
}

# Add a clock buffer for some loads of a clock net
# insert_buffer found no pins by name for registers whose names hold
# brackets, so the buffer is made in the database. The buffer and its net
# must not share a name, or sign-off's SPEF reader takes the buffer's pins
# for nodes of the net and leaves the net open.
proc clock_buffer {name net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BALANCE_BUF)] ${name}_buffer]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Move clk_ctrl onto clk on the extracted wires
# Buffers only go into the chain here. Taking one out of the routed chain
# stopped the incremental router (GRT-0703) in a trial, and insert_buffer
# stops on SPEF parasitics (EST-0104), so the count is taken from the
# extracted offset and the buffers go in on placement estimates, before the
# SPEF is read again. Each buffer of the chain moves the offset by about
# 0.093 ns at slow.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set skews [transfer_skews slow]
lassign [skew_summary $skews] offset worst
set count [expr {max(0, int(round($offset / 0.093)))}]
puts [format "route repair: clk_ctrl %.3f ns ahead of clk at the transfer registers, adding %d balance buffers" $offset $count]

# Find transfer registers clocked far ahead of their partners
# After the chain, a register that is early against every partner gets a
# clock buffer of its own where that brings its worst pair closer to its
# partners, and that pair is over 0.1 ns. The buffer drives one clock pin
# from a leaf and added 0.16 to 0.20 ns at slow in the trial layout of the
# annex RTL, where an assumed 0.09 ns left one register 0.159 ns late once
# buffered. The names go one to a line, since the log garbles lines of over
# 4 kB.
set own_buffer_delay 0.18
set ctrl_registers {}
foreach cell [all_registers -clock clk_ctrl] {
  dict set ctrl_registers [get_full_name $cell] 1
}
set pairs {}
foreach item $skews {
  lassign $item pair_offset start finish
  set pair_offset [expr {$pair_offset - $count * 0.093}]
  if {[dict exists $ctrl_registers $start]} {
    set early_clk $finish
    set early_ctrl $start
  } else {
    set early_clk $start
    set early_ctrl $finish
  }
  dict lappend pairs $early_clk $pair_offset
  dict lappend pairs $early_ctrl [expr {-$pair_offset}]
}
set early_registers {}
dict for {register offsets} $pairs {
  set latest [tcl::mathfunc::max {*}$offsets]
  set earliest [tcl::mathfunc::min {*}$offsets]
  if {$latest < 0 && -$earliest > 0.1 && $latest + $own_buffer_delay < -$earliest} {
    lappend early_registers $register
  }
}
puts "route repair: [llength $early_registers] transfer registers clocked early"
foreach register $early_registers {
  puts "route repair: clocked early: $register"
}
estimate_parasitics -placement
set root [[$block findBTerm clk_ctrl] getNet]
for {set index 0} {$index < $count} {incr index} {
  insert_buffer -buffer_cell $::env(CTS_BALANCE_BUF) -net [$root getName] \
    -buffer_name clk_ctrl_balance_route_$index -net_name clk_ctrl_balance_route
  set root [[$block findBTerm clk_ctrl] getNet]
}

# Buffer the macro outputs over their capacitance limit
set index 0
foreach iterm $macro_outputs {
  lassign [$iterm getAvgXY] found x y
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [[$iterm getNet] getName] \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name macro_output_buffer_$index -net_name macro_output_$index
  puts "route repair: buffered $name"
  incr index
}

# Split clock leaves that reach far from their buffer
# A leaf wire of 600 um adds about 140 ps of slew at the typical corner
# (distributed RC of the kit's wire model), against the 150 ps limit at the
# clock pins, and the tree builder left leaves of up to 990 um where a gated
# clock's registers stand in the spine. Registers more than 400 um from
# their leaf buffer get a buffer of their own at their centre.
# Far registers can lie on opposite sides of the leaf buffer: one leaf had
# two registers 470 um to its south-east and one 420 um to its
# north-west, and a single buffer at their centre drove 900 um of wire
# (150.08 ps at typical). The far registers are therefore grouped first,
# each within 300 um of its group's running centre, and each group gets a
# buffer of its own.
proc clock_groups {iterms reach} {
  set groups {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] sum_x sum_y members
      set count [llength $members]
      if {abs($x - $sum_x / $count) + abs($y - $sum_y / $count) <= $reach} {
        lappend members $iterm
        lset groups $index [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] $members]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  return $groups
}
set split 0
set split_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend loads $iterm
    }
  }
  if {[llength $drivers] != 1 || ![llength $loads]} {
    continue
  }
  lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 400 * [$block getDbUnitsPerMicron]} {
      lappend far $iterm
    }
  }
  if {![llength $far]} {
    continue
  }
  incr split_leaves
  foreach group [clock_groups $far [expr {300 * [$block getDbUnitsPerMicron]}]] {
    lassign $group sum_x sum_y members
    clock_buffer clock_split_${::output}_$split $net $members \
      [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    incr split
  }
}
puts "route repair: $split_leaves clock leaves split with $split buffers"

# Delay the clocks of the early transfer registers
set index 0
foreach register $early_registers {
  set pin [[$block findInst [string map {[ \\[ ] \\]} $register]] findITerm CLK]
  lassign [$pin getAvgXY] found x y
  clock_buffer clock_skew_${::output}_$index [$pin getNet] [list $pin] $x $y
  incr index
}

# Time the changed nets on global routes
# The global-route estimate replaces every net's parasitics, so the SPEF is
# read over it again and only the nets that repair changes keep a
# global-route model. The placement estimate above must come first, since
# repair stopped on the parasitics' state (EST-0104) when the global-route
# estimate followed detailed_placement alone.
# The new clock buffers were made in the database, so the placement estimate
# runs again too, or repair stops on the parasitics' state (EST-0104). Only
# the placement estimate clears the nets that those edits marked, and a
# round that inserted no buffer with insert_buffer first stopped there.
estimate_parasitics -placement
if {$global_routes} {
  estimate_parasitics -global_routing
}
read_corner_spefs $::env(RESULTS)/$::input.spef {slow fast} $opened [expr {$global_routes ? "global_routing" : "placement"}]
if {$count > 0} {
  lassign [skew_summary [transfer_skews slow]] offset worst
  puts [format "route repair: clk_ctrl %.3f ns ahead of clk at the transfer registers, worst pair %.3f ns (%s to %s)" \
    $offset {*}$worst]
}
time_with_tree
release_scan_setup

# Repair slew, capacitance, fanout, setup and hold
# A net that this repair rerouted came out 12% over its slew estimate
# (1.347 ns at sign-off), so slew and capacitance keep a margin.
repair_design -slew_margin $::env(ROUTE_REPAIR_SLEW_MARGIN) -cap_margin $::env(ROUTE_REPAIR_CAP_MARGIN)
# Keep every buffer
# Removing one merges the saved routes of two nets, and stopped a round
# where a route did not reach the removed buffer's pin (GRT-0703).
repair_timing -setup -setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
report_state "after repair, changed nets estimated"

# Legalize the new and resized cells
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
check_placement -verbose

# Reroute the nets whose pins changed or moved
reroute_changed $before "route repair" $::env(RESULTS)/$output

save_stage $output

# Clock trees

source [file dirname [info script]]/open.tcl
open_stage 3_2_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout $::env(CTS_CLUSTER_SIZE)
set max_wire [expr {int($::env(CTS_MAX_WIRE) * $dbu)}]
set leaf_span [expr {int($::env(CTS_LEAF_SPAN) * $dbu)}]

# Take the SRAM clock pins off the tree
# Each SRAM is hung on the clock of its own capture gate once the domains are
# built. That clocks it ahead of the capture registers behind the gate, which
# gives the A_DOUT read path the gate's insertion delay and eases the SRAM's
# 1 ns input hold time. The address and write data have over 2 ns to spare.
set sram_clocks {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macro_boxes [$inst getBBox]
  set name [$inst getName]
  set gate [$block findInst [string range $name 0 [string last /u_sram $name]-1]/u_capture_gate/u_cell]
  if {$gate eq "NULL"} {
    error "clock tree: no capture gate beside $name"
  }
  lappend sram_clocks [$inst findITerm A_CLK] $gate
  [$inst findITerm A_CLK] disconnect
}

# Keep tree cells off the keep-out too
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend macro_boxes [$blockage getBBox]
  }
}

proc inside_macro {x y} {
  foreach box $::macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Load pins of a net with their positions, as {x y iterm}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  return $loads
}

# Position of a net's driver, a pin or a port
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  if {![llength [$net getBTerms]]} {
    return {}
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of some loads' bounding box
# Where the centre falls on a macro or the keep-out, it moves to the nearest
# point beyond its edge and the halo that stays in the core, or where every
# such point falls on another macro, to the load nearest the centre. (Taking the nearest load alone put a domain's
# root at the west edge of the die, 660 um from the middle of its loads,
# with the SRAMs of the west column between them.)
proc load_centre {loads} {
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
  if {![inside_macro $x $y]} {
    return [list $x $y]
  }
  set margin [expr {int(($::env(MACRO_HALO) + 2) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach box $::macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set edges [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
      set core [[ord::get_db_block] getCoreArea]
      foreach edge [lsort -integer -index 0 $edges] {
        lassign $edge distance edge_x edge_y
        if {$edge_x > [$core xMin] && $edge_x < [$core xMax] && $edge_y > [$core yMin] && $edge_y < [$core yMax] && ![inside_macro $edge_x $edge_y]} {
          return [list $edge_x $edge_y]
        }
      }
      break
    }
  }
  set best {}
  foreach load $loads {
    set distance [expr {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest [lrange $load 0 1]
    }
  }
  return $nearest
}

# Cut loads into a number of groups by halving along the longer side
proc split_loads {loads groups} {
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set loads [lsort -integer -index $axis $loads]
  set first_groups [expr {$groups / 2}]
  set count [expr {int(round(double([llength $loads]) * $first_groups / $groups))}]
  return [concat [split_loads [lrange $loads 0 $count-1] $first_groups] \
    [split_loads [lrange $loads $count end] [expr {$groups - $first_groups}]]]
}

# Add a clock buffer that drives some loads of a net
# The buffer is made in the database, because insert_buffer finds no pins by
# name for registers whose names hold brackets. The buffer and its net must
# not share a name, or sign-off's SPEF reader takes the buffer's pins for
# nodes of the net.
proc add_clock_buffer {name loads cell {location {}}} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0 2] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set output [odb::dbNet_create $block [regsub {buf} $name net]]
  $output setSigType CLOCK
  foreach load $loads {
    [lindex $load 2] disconnect
    [lindex $load 2] connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  if {$location eq ""} {
    set location [load_centre $loads]
  }
  place_at $buffer $location
  return $buffer
}

proc place_at {inst location} {
  lassign $location x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Halve groups of registers that spread too far for one leaf
# A register far from its leaf buffer gets a slow edge from the wire alone,
# so a leaf's registers must fit in a box of CTS_LEAF_SPAN half-perimeter.
proc compact_groups {groups} {
  set result {}
  foreach group $groups {
    set xs [lsort -integer [lmap load $group {lindex $load 0}]]
    set ys [lsort -integer [lmap load $group {lindex $load 1}]]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if {[llength $group] > 1 && $span > $::leaf_span} {
      lappend result {*}[compact_groups [split_loads $group 2]]
    } else {
      lappend result $group
    }
  }
  return $result
}

# Build levels of buffers under a net until it has at most $fanout loads
proc build_levels {net prefix {registers 1}} {
  set level 0
  set loads [net_loads $net]
  while {[llength $loads] > $::fanout} {
    set index 0
    set groups [split_loads $loads [expr {([llength $loads] + $::fanout - 1) / $::fanout}]]
    if {$level == 0 && $registers} {
      set groups [compact_groups $groups]
    }
    foreach group $groups {
      add_clock_buffer ${prefix}_${level}_$index $group $::env(CTS_LEAF_BUF)
      incr index
    }
    incr level
    set loads [net_loads $net]
  }
  return $level
}

proc clean_name {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

# Copy the gates of domains that spread over the die
# Each copy stands among its own group of registers and becomes a domain of
# its own below (flow/gate_clones.tcl).
source [file dirname [info script]]/gate_clones.tcl
set domain_span [expr {int($::env(CTS_DOMAIN_SPAN) * $dbu)}]
clone_gates [[$block findBTerm clk] getNet] $domain_span

# Collect the domains of clk and clk_ctrl
# A domain is the registers behind one clock gate, or a group of ungated
# registers of one clock. Its root is the gate, or a buffer for ungated
# registers.
set clk_net [[$block findBTerm clk] getNet]
set ctrl_net [[$block findBTerm clk_ctrl] getNet]
set gates {}
set registers {}
foreach load [net_loads $clk_net] {
  set inst [[lindex $load 2] getInst]
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend gates $inst
  } else {
    lappend registers $load
  }
}
puts "clock tree: [llength $gates] clock gates and [llength $registers] ungated registers on clk"

# Build the gated domains from their registers up
# A gate drives one buffer beside it, because the gate's own drive is that
# of a small cell and the domain's top level can span the die.
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set prefix clkbuf_[clean_name [$gate getName]]
  set depth [build_levels $output $prefix]
  set buffer [add_clock_buffer ${prefix}_gate [net_loads $output] $::env(CTS_LEAF_BUF)]
  place_at $gate [driver_location [[$buffer findITerm X] getNet]]
  puts "clock tree: [$gate getName] has $depth levels under its buffer"
}

# Build the ungated domains
# The ungated registers of clk stand all over the die, so they are cut into
# groups by region under the same span as the gate copies, each with a root
# of its own on the trunk.
set index 0
foreach group [span_groups $registers $domain_span] {
  set root [add_clock_buffer clkbuf_clk_group_$index $group $::env(CTS_LEAF_BUF)]
  build_levels [[$root findITerm X] getNet] clkbuf_clk_group_$index
  incr index
}
puts "clock tree: $index groups of ungated clk registers"
set depth [build_levels $ctrl_net clkbuf_clk_ctrl]
puts "clock tree: clk_ctrl has $depth levels"

# Hang each SRAM on its capture gate's input
# The macro and the gate get a buffer of their own on the trunk, so that the
# macro is clocked ahead of the capture registers by the gate's delay. A
# buffer at the pin drives the macro's clock, because the macro's pin and its
# wire slowed the edge at the gate in the first run.
set index 0
foreach {sram_pin gate} $sram_clocks {
  set gate_pin [$gate findITerm CLK]
  lassign [$gate_pin getAvgXY] found x y
  set root [add_clock_buffer clkbuf_[clean_name [$gate getName]]_input [list [list $x $y $gate_pin]] $::env(CTS_LEAF_BUF)]
  $sram_pin connect [[$root findITerm X] getNet]
  lassign [$sram_pin getAvgXY] found x y
  add_clock_buffer clkbuf_sram_$index [list [list $x $y $sram_pin]] $::env(CTS_BALANCE_BUF)
  incr index
}

# Build the trunk over the domain roots
# The roots are grouped like registers. Buffers beside each clock pin drive
# the trunk, each at most CTS_PIN_FANOUT of its long branches, so that one
# buffer does not carry the wire to every corner of the die.
puts "clock tree: [llength [net_loads $clk_net]] domain roots on clk"

# The trunk groups the roots by region, as the domains are grouped: a group
# of more than eight roots, or one that spans more than CTS_DOMAIN_SPAN, is
# cut at the middle of the longer side of its box. A trunk buffer at the
# centre of each group then stands within 600 um of each of its roots, and
# no root's path runs past its root and back.
set index 0
foreach group [span_groups [net_loads $clk_net] $domain_span $fanout] {
  add_clock_buffer clkbuf_trunk_0_$index $group $::env(CTS_LEAF_BUF)
  incr index
}
puts "clock tree: trunk of $index buffers under the pin buffers"
set core [$block getCoreArea]
set pin_buffers {}
foreach net [list $clk_net $ctrl_net] {
  lassign [driver_location $net] x y
  set location [list $x [expr {min($y, [$core yMax] - 10 * $dbu)}]]
  set loads [net_loads $net]
  if {[llength $loads] > $fanout * $fanout} {
    error "clock tree: [llength $loads] trunk buffers on [$net getName], more than eight pin buffers can drive"
  }
  set index 0
  # At most eight pin buffers, since the port's net has the fanout limit too
  set count [expr {min($fanout, ([llength $loads] + $::env(CTS_PIN_FANOUT) - 1) / $::env(CTS_PIN_FANOUT))}]
  foreach group [split_loads $loads $count] {
    set name clkbuf_[[lindex [$net getBTerms] 0] getName]_pin_$index
    add_clock_buffer $name $group $::env(CTS_LEAF_BUF) $location
    lappend pin_buffers $name
    incr index
  }
}

# Add repeaters on long tree nets
# Wire alone gives a sink about 0.15 ns of slew at 600 um, so every load
# further than CTS_MAX_WIRE from its driver gets a chain of repeaters, evenly
# spaced, with as few as keep each step within CTS_MAX_WIRE. (Halving the
# wire until each half fits put up to seven repeaters on a 2,600 um path
# where four serve.) The balancing below pads the nearer loads.
set repeaters 0
proc repeat_long_nets {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_location $net]
    if {$driver eq ""} {
      continue
    }
    lassign $driver driver_x driver_y
    foreach load [net_loads $net] {
      lassign $load x y
      set steps [expr {(abs($x - $driver_x) + abs($y - $driver_y) + $::max_wire - 1) / $::max_wire}]
      # From the load back to the driver, each repeater driving the one after it
      for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        set location [list [expr {$driver_x + ($x - $driver_x) * $step / $steps}] [expr {$driver_y + ($y - $driver_y) * $step / $steps}]]
        set repeater [add_clock_buffer clkbuf_repeat_[incr ::repeaters] [list $load] $::env(CTS_LEAF_BUF) $location]
        set load [list {*}$location [$repeater findITerm A]]
      }
    }
  }
  puts "clock tree: $::repeaters repeaters on long nets"
}
repeat_long_nets

set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc sta_pin {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Latest rising arrival at a pin, over both corners
proc arrival {iterm} {
  set pin [sta_pin $iterm]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "no clock arrives at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Worst slew at the loads of a buffer
proc output_slew {buffer} {
  sta::find_delays
  set slew 0.0
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max])}]
    }
  }
  return $slew
}

proc is_tree_buffer {inst} {
  return [expr {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]}]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"}]
}

proc output_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "X"}]] getNet]
}

# Tree buffers in order from the clock pins down
proc tree_order {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm clk] getNet] [[$block findBTerm clk_ctrl] getNet]]
  set order {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_buffer $inst]} {
        lappend order $inst
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[is_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $order
}

proc drives_registers {buffer} {
  foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Size every tree buffer to its load, from the pins down
# A buffer takes the smallest cell of the list whose slew at its loads stays
# under the target on placement estimates at the slow corner. Buffers that
# drive other buffers have a lower target, because they are few and their
# delay adds to every register below them. A new cell drops the estimate of
# the net at its input, so the buffers are sized from the pins down, with the
# estimate made again before a second pass that sees the final sizes of every
# buffer's loads.
proc size_tree {} {
  for {set pass 0} {$pass < 2} {incr pass} {
    estimate_parasitics -placement
    set sizes {}
    foreach buffer [tree_order] {
      if {[string match delaybuf_* [$buffer getName]] || [string match clkbuf_sram_* [$buffer getName]]} {
        continue
      }
      set instance [get_cells [$buffer getName]]
      set target [expr {[drives_registers $buffer] ? $::env(CTS_SLEW_TARGET) : $::env(CTS_TRUNK_SLEW_TARGET)}]
      foreach cell $::env(CTS_BUF_LIST) {
        if {[[$buffer getMaster] getName] ne $cell} {
          replace_cell $instance $cell
        }
        if {[output_slew $buffer] <= $target} {
          break
        }
      }
      dict incr sizes $cell
    }
  }
  puts "clock tree: tree buffers by size: $sizes"
}
size_tree

# Legalize the tree before it is balanced
# Buffers set at the centre of their loads land on placed cells, and
# legalization moved some of them over 100 um in a first run, so the chains
# below are measured on legal positions.
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement

# Mean register arrival and height of a tree node
# A node is a tree buffer or a clock gate. SRAM clock buffers are left out,
# because their macros are meant to be clocked early.
proc node_state {inst} {
  if {[dict exists $::states $inst]} {
    return [dict get $::states $inst]
  }
  set height 0
  set sum 0.0
  set count 0
  set children {}
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match clkbuf_sram_* [$load getName]] || [[$load getMaster] isBlock]} {
      continue
    }
    if {[is_tree_buffer $load] || [is_gate $load]} {
      lassign [node_state $load] child_height child_sum child_count
      set height [expr {max($height, $child_height + 1)}]
      set sum [expr {$sum + $child_sum}]
      incr count $child_count
      lappend children $load
    } else {
      set sum [expr {$sum + [arrival $iterm]}]
      incr count
    }
  }
  set state [list $height $sum $count $children]
  dict set ::states $inst $state
  return $state
}

proc node_mean {inst} {
  lassign [node_state $inst] height sum count
  return [expr {$count ? $sum / $count : 0.0}]
}

# Balance the tree from the registers up
# At every node, each child whose registers arrive earlier on average than
# those of the latest child gets a chain of small buffers at its input, one
# for each delay buffer's worth. Nodes are balanced once all their children
# are.
set step $::env(CTS_DELAY_STEP)
set balanced {}
set delay_buffers 0
while {1} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set states {}
  set ready {}
  foreach root $pin_buffers {
    node_state [$block findInst $root]
  }
  dict for {inst state} $states {
    if {[dict exists $balanced $inst]} {
      continue
    }
    set waiting 0
    foreach child [lindex $state 3] {
      if {![dict exists $balanced $child]} {
        set waiting 1
      }
    }
    if {!$waiting} {
      lappend ready $inst
    }
  }
  if {![llength $ready]} {
    break
  }
  set added 0
  foreach inst $ready {
    dict set balanced $inst 1
    set children [lindex [dict get $states $inst] 3]
    if {[llength $children] < 2} {
      continue
    }
    set latest [tcl::mathfunc::max {*}[lmap child $children {node_mean $child}]]
    foreach child $children {
      set count [expr {int(round(($latest - [node_mean $child]) / $step))}]
      set input [$child findITerm [expr {[is_gate $child] ? "CLK" : "A"}]]
      for {set index 0} {$index < $count} {incr index} {
        lassign [$input getAvgXY] found x y
        set buffer [add_clock_buffer delaybuf_[incr delay_buffers] [list [list $x $y $input]] $::env(CTS_DELAY_BUF)]
        dict set balanced $buffer 1
        incr added
      }
    }
  }
  puts "clock tree: balanced [llength $ready] nodes with $added delay buffers"
}
# Balance the pin buffers of each clock
# The clock port is no node of the tree, so its buffers are padded alike once
# everything below them is balanced.
estimate_parasitics -placement
sta::worst_slack_cmd max
set states {}
foreach clock {clk clk_ctrl} {
  set children [lmap name $pin_buffers {expr {[string match clkbuf_${clock}_pin_* $name] ? [$block findInst $name] : [continue]}}]
  if {[llength $children] < 2} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap child $children {node_mean $child}]]
  foreach child $children {
    set count [expr {int(round(($latest - [node_mean $child]) / $step))}]
    set input [$child findITerm A]
    for {set index 0} {$index < $count} {incr index} {
      lassign [$input getAvgXY] found x y
      add_clock_buffer delaybuf_[incr delay_buffers] [list [list $x $y $input]] $::env(CTS_DELAY_BUF)
    }
  }
}
puts "clock tree: $delay_buffers delay buffers"

# Report the arrival at the registers
proc report_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach cell [all_registers -clock $clock] {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {[llength $pin] == 1} {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
      lappend arrivals [sta::time_sta_ui [$path arrival]]
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock tree: %s reaches %d registers at slow from %.3f to %.3f ns, mean %.3f ns" \
    $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean]
}
estimate_parasitics -placement
report_arrivals clk
report_arrivals clk_ctrl

# Legalize the delay buffers
detailed_placement
estimate_parasitics -placement
report_arrivals clk

# Delay clk_ctrl to meet clk at the transfer registers
# clk_ctrl reaches about 220 registers and clk about 5,000, so the clk_ctrl
# tree is shallower and gets a chain of buffers at its root. The chain stops
# CTS_CTRL_LEAD short, because clk_ctrl came out 0.16 to 0.39 ns later
# against clk on routed wires than on placement estimates, and the first
# repair on routed wires can only add to the chain.
source [file dirname [info script]]/transfer_skew.tcl
balance_clk_ctrl $::env(CTS_DELAY_BUF) $::env(CTS_CTRL_LEAD) {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_arrivals clk
report_arrivals clk_ctrl

save_stage 4_1_clock_tree

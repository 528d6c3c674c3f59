# Clock trees

source [file dirname [info script]]/open.tcl
open_stage 3_2_detail_place

# Take the SRAM clock pins off the tree
# Each SRAM is hung on the clock of its own capture gate after the tree is
# built. That clocks it ahead of the capture registers behind the gate, which
# gives the A_DOUT read path the gate's insertion delay and eases the SRAM's
# 1 ns input hold time. The address and write data have over 2 ns to spare.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set gate [$block findInst [string range $name 0 [string last /u_sram $name]-1]/u_capture_gate/u_cell]
  if {$gate eq "NULL"} {
    error "clock tree: no capture gate beside $name"
  }
  lappend sram_clocks [$inst findITerm A_CLK] [$gate findITerm CLK]
  [$inst findITerm A_CLK] disconnect
}

# Build the clk and clk_ctrl trees
# The kit's fanout limit of 8 binds clock nets too, so leaves take at most
# eight sinks and long root wires get a buffer every CTS_BUF_DISTANCE. The
# tree gets no wider wires, because repair after the tree stops on them
# (ODB-0445). The clock gates form the tree's macro level, and a wide gate
# cluster put gates of two channels on one leaf across a row of SRAMs, so
# gate clusters are kept small.
clock_tree_synthesis \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -apply_ndr none \
  -repair_clock_nets

foreach {sram_pin gate_pin} $sram_clocks {
  $sram_pin connect [$gate_pin getNet]
}

proc sta_pin {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} {
    error "no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Drive each SRAM clock pin from a buffer at the pin
# On the gate's input net, the macro's pin and its wire slowed the edge at
# the registers of the same net to 324 ps at typical in the first run.
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach {sram_pin gate_pin} $sram_clocks {
  lassign [$sram_pin getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  insert_buffer -buffer_cell $::env(CTS_BALANCE_BUF) -load_pins [sta_pin $sram_pin] \
    -location $location -buffer_name clkbuf_sram_$index -net_name clknet_sram_$index
  incr index
}

# Split clock nets over the fanout limit
# The tree builder left up to 32 loads on the root of some small gated
# trees. Their loads are cut into strips by x, each under a new buffer.
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set count [llength $loads]
  if {$count <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set groups [expr {($count + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  puts "clock tree: splitting [$net getName] ($count loads) into $groups groups"
  for {set start 0} {$start < $count} {incr start $size} {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load [lrange $loads $start [expr {$start + $size - 1}]] {
      lassign $load x y iterm
      lappend pins [sta_pin $iterm]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUF) -load_pins $pins -location $location \
      -buffer_name clkbuf_split_$index -net_name clknet_split_$index
    incr index
  }
}

# Pull clock buffers back to the side of their sinks
# The tree builder moves a buffer that lands on a macro to the nearest free
# row, which can be the far side of the macro from its sinks. Its net then
# goes around the macro (0.8 ns on a capture gate's root in a first run), so
# such a buffer is moved to the middle of its sinks when that point is free.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc inside_macro {x y} {
  foreach box $::macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc crosses_macro {x1 y1 x2 y2} {
  for {set i 1} {$i < 32} {incr i} {
    if {[inside_macro [expr {$x1 + ($x2 - $x1) * $i / 32}] [expr {$y1 + ($y2 - $y1) * $i / 32}]]} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || ![string match *clkbuf* [$inst getName]] && ![string match *delaybuf* [$inst getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [center [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    continue
  }
  set sink_x [expr {$sum_x / $count}]
  set sink_y [expr {$sum_y / $count}]
  lassign [center $inst] x y
  if {[crosses_macro $x $y $sink_x $sink_y] && ![inside_macro $sink_x $sink_y]} {
    $inst setLocation [expr {$sink_x - [[$inst getMaster] getWidth] / 2}] [expr {$sink_y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
}
puts "clock tree: moved $moved buffers to the side of their sinks"

set_propagated_clock [all_clocks]

# Legalize the clock buffers
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
estimate_parasitics -placement

# Delay clk_ctrl to meet clk at the transfer registers
# clk_ctrl reaches about 220 registers and clk about 5,000, so the clk_ctrl
# tree is shallower and gets a chain of buffers at its root. The global
# route stage sets the chain again on routed wires.
source [file dirname [info script]]/transfer_skew.tcl
balance_clk_ctrl $::env(CTS_BALANCE_BUF) {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
global_connect

save_stage 4_1_clock_tree

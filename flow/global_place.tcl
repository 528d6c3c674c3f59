# Global placement

source [file dirname [info script]]/open.tcl
open_stage 2_5_pdn

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold the row buffers' own cells in their channels
# Capture registers placed on the far side of a row buffer wired around the
# macro, and window logic in the channels made long detours, in the first
# run. Fences for them diverged in the placer (GPL-0307), so each row
# buffer's address multiplexer, tie cells, capture gate and capture
# registers are set in the half channel that its pins face, beside the pins
# they connect to, and held there while the rest is spread. The channels
# are blocked for the other cells meanwhile.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set half [expr {round(($::env(CHANNEL_WIDTH) - 2 * $::env(MACRO_HALO)) / 2.0 * $dbu)}]
set channel_blockages {}
set held {}
foreach macro [$block getInsts] {
  set name [$macro getName]
  if {![[$macro getMaster] isBlock] || [string match u_mode_map* $name]} {
    continue
  }
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set top [expr {[$box yMin] - $halo}]
    set bottom [expr {$top - $half}]
  } else {
    set bottom [expr {[$box yMax] + $halo}]
    set top [expr {$bottom + $half}]
  }
  lappend channel_blockages [odb::dbBlockage_create $block [$box xMin] $bottom [$box xMax] $top]
  set prefix [string range $name 0 [string last /u_sram $name]]
  set center [expr {([$box xMin] + [$box xMax]) / 2}]
  set rows [expr {max(1, ($top - $bottom) / $row_height - 1)}]
  set count 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock]} {
      continue
    }
    set sum 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $macro} {
          lassign [$other getAvgXY] found x y
          incr sum $x
          incr pins
        }
      }
    }
    set x [expr {$pins ? $sum / $pins : $center}]
    set y [expr {$bottom + ($count % $rows) * $row_height}]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr count
  }
  puts "global place: $count cells of $prefix held in the channel"
}

# Limit the density along the row buffers' south and east edges
# Cells that load the capture registers in the blocked channels are pressed
# against the macros' halo there, so with MACRO_EDGE_DENSITY set a strip of
# one density bin (ten rows) outside the halo is held to that density during
# global placement.
set edge_blockages {}
if {$::env(MACRO_EDGE_DENSITY) > 0} {
  set left [[$block getCoreArea] xMin]
  set right 0
  set bottom [[$block getCoreArea] yMax]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock] && ![string match u_mode_map* [$macro getName]]} {
      set right [expr {max($right, [[$macro getBBox] xMax] + $halo)}]
      set bottom [expr {min($bottom, [[$macro getBBox] yMin] - $halo)}]
    }
  }
  set depth [expr {10 * $row_height}]
  set top [[$block getCoreArea] yMax]
  foreach box [list [list $left [expr {$bottom - $depth}] [expr {$right + $depth}] $bottom] \
                    [list $right $bottom [expr {$right + $depth}] $top]] {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $::env(MACRO_EDGE_DENSITY)
    lappend edge_blockages $blockage
  }
  puts "global place: density held to $::env(MACRO_EDGE_DENSITY)% along the row buffers' south and east edges"
}

# Limit the density along the north edge east of the row buffers
# The register file, the configuration copy and the divider that reads it
# gather below the AXI4-Lite pins, so with NORTH_EDGE_DENSITY set a strip of
# two density bins (twenty rows) along the north core edge, from the row
# buffers' east edge to the core's, is held to that density during global
# placement.
if {$::env(NORTH_EDGE_DENSITY) > 0} {
  set core [$block getCoreArea]
  set left [$core xMin]
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] isBlock] && ![string match u_mode_map* [$macro getName]]} {
      set left [expr {max($left, [[$macro getBBox] xMax] + $halo)}]
    }
  }
  set top [$core yMax]
  set blockage [odb::dbBlockage_create $block $left [expr {$top - 20 * $row_height}] [$core xMax] $top]
  $blockage setMaxDensity $::env(NORTH_EDGE_DENSITY)
  lappend edge_blockages $blockage
  puts "global place: density held to $::env(NORTH_EDGE_DENSITY)% along the north edge east of the row buffers"
}

# Limit the density along the east edge
# The output registers stand at the east core edge beside their pins, and the
# output buffer's registers gather beside them. Where the core's width leaves
# a narrow last density bin there, those registers alone fill it past 70%, so
# with EAST_EDGE_DENSITY set a strip of one density bin (ten rows wide) along
# the east core edge is held to that density during global placement.
if {$::env(EAST_EDGE_DENSITY) > 0} {
  set core [$block getCoreArea]
  set blockage [odb::dbBlockage_create $block [expr {[$core xMax] - 10 * $row_height}] [$core yMin] [$core xMax] [$core yMax]]
  $blockage setMaxDensity $::env(EAST_EDGE_DENSITY)
  lappend edge_blockages $blockage
  puts "global place: density held to $::env(EAST_EDGE_DENSITY)% along the east edge"
}

# Hold the port registers beside their pins
# Each register that a data port reaches through at most one gate is set at
# the core edge beside its pin and held there while the rest is spread, the
# sample and mode registers in the west column. Left free, the placer pulled
# the sample registers toward their loads, which the blocked channels hid
# from it, and some ended 1,500 um or more from their pins. Output and
# AXI4-Lite registers ended up to 690 um from theirs.
proc port_registers {term} {
  set found {}
  set nets [list [$term getNet]]
  for {set depth 0} {$depth < 2 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [expr {[$iterm getIoType] eq "OUTPUT"}]
        if {[[$inst getMaster] isBlock] || $output == ([$term getIoType] eq "INPUT")} {
          continue
        }
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_output [expr {[$other getIoType] eq "OUTPUT"}]
          if {$other_output != $output && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $found]
}

set core [$block getCoreArea]
set held_ports 0
foreach term [$block getBTerms] {
  if {![regexp {^(base|mode|out|s_axi)_} [$term getName]] || [$term getName] eq "s_axi_aresetn"} {
    continue
  }
  set registers [port_registers $term]
  if {[llength $registers] != 1} {
    puts "global place: [$term getName] reaches [llength $registers] registers, left to the placer"
    continue
  }
  set pin [[lindex [$term getBPins] 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set row [expr {round(double($pin_y - [$core yMin]) / $row_height)}]
  set register [lindex $registers 0]
  set width [[$register getMaster] getWidth]
  set x [$core xMin]
  set y [expr {[$core yMin] + $row * $row_height}]
  if {[$pin xMin] > [$core xMax]} {
    set x [expr {[$core xMax] - $width}]
  } elseif {[$pin yMin] > [$core yMax]} {
    set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
    set y [expr {[$core yMax] - $row_height}]
  }
  $register setLocation $x $y
  $register setPlacementStatus FIRM
  lappend held $register
  incr held_ports
}
puts "global place: $held_ports port registers held beside their pins"

# Spread the cells
# Padding is left to detailed placement, because here it raises the placer's
# own target density above PLACE_DENSITY and crowds the port registers. A
# level may stop the placer at a lower overflow than its default of 10%
# (PLACE_OVERFLOW), which spreads the densest bins further.
set overflow {}
if {$::env(PLACE_OVERFLOW) ne ""} {
  set overflow [list -overflow $::env(PLACE_OVERFLOW)]
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) {*}$overflow

# Free the channel cells for legalization
foreach blockage [concat $channel_blockages $edge_blockages] {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Stitch the scan chains by location
source [file dirname [info script]]/scan_chains.tcl

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Tie the new buffers to the supplies
global_connect

save_stage 3_1_global_place

# Scan chain stitching

# Trace a clock pin back to its port through clock gates and buffers
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set iterm [$inst findITerm A]
    } else {
      error "scan: clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  error "scan: clock of [[$iterm getInst] getName] is deeper than 32 cells"
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order units down one half of a strip and back up the other
# A unit is a list of flops that stay together in the given order. Bands of
# band_height run east-west and alternate direction, so the chain starts
# and ends at the north side of the strip, where the scan ports are.
proc snake_order {units band_height} {
  set sorted [lsort -integer -index 1 [lmap unit $units {list $unit {*}[location [lindex $unit end]]}]]
  set middle [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  set ordered {}
  foreach half $halves downward {1 0} {
    set bands {}
    foreach item $half {
      dict lappend bands [expr {[lindex $item 2] / $band_height}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set band [lreverse $band]
      }
      foreach item $band {
        lappend ordered {*}[lindex $item 0]
      }
      set eastward [expr {!$eastward}]
    }
  }
  return $ordered
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists already"
  }
  return $net
}

# Wire one chain from its scan_in port through the flops to its scan_out port
proc stitch_chain {block index flops} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [new_net $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      set net [new_net $block "scan_q_[$flop getName]"]
      [$flop findITerm Q] connect $net
    }
  }

  # Replace the tie cell that holds scan_out low in the RTL
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_tie(lo|hi)$} [[$inst getMaster] getName]]} {
        error "scan: scan_out\[$index\] was driven by [$inst getName], not a tie cell"
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
  }

  # Gate scan_out with scan_en
  # Most chains end on a register without reset, whose unknown value would
  # otherwise reach the port after reset in functional use.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated [new_net $block "scan_out_gated_$index"]
  [$gate findITerm X] connect $gated
  $scan_out connect $gated
  set port_box [[lindex [$scan_out getBPins] 0] getBBox]
  $gate setLocation [$port_box xMin] [$port_box yMin]
  $gate setPlacementStatus PLACED
}

set block [ord::get_db_block]
set chain_count 8
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set first_stage u_reset_sync/reset_sampled_n\$_DFF_P_
set second_stage u_reset_sync/reset_synced_n\$_DFF_P_

# Sort the scan flops by clock
set core_flops {}
set control_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SCD] getNet] ne "NULL"} {
    error "scan: [$inst getName] is stitched already"
  }
  switch [clock_port [$inst findITerm CLK]] {
    clk {lappend core_flops $inst}
    clk_ctrl {lappend control_flops $inst}
    default {error "scan: [$inst getName] is clocked by neither clk nor clk_ctrl"}
  }
}
puts "scan: [llength $core_flops] flops on clk, [llength $control_flops] on clk_ctrl"

# Keep the reset synchronizer's stages together
# The first stage then feeds only the second, which scan shifts through as
# well, and can never end a chain.
set sampled [$block findInst $first_stage]
set synced [$block findInst $second_stage]
if {$sampled eq "NULL" || $synced eq "NULL" || $sampled ni $core_flops || $synced ni $core_flops} {
  error "scan: reset synchronizer stages not found on clk"
}
set core_units [list [list $sampled $synced]]
foreach flop $core_flops {
  if {$flop ne $sampled && $flop ne $synced} {
    lappend core_units [list $flop]
  }
}

# Cut the core flops into strips of equal count from west to east
set strips [expr {$chain_count - 1}]
set core_units [lsort -integer -index 0 [lmap unit $core_units {list [lindex [location [lindex $unit 0]] 0] $unit}]]
set total [llength $core_flops]
set chains {}
set strip {}
set taken 0
foreach item $core_units {
  set unit [lindex $item 1]
  lappend strip $unit
  incr taken [llength $unit]
  if {$taken >= round(double([llength $chains] + 1) * $total / $strips) && [llength $chains] < $strips - 1} {
    lappend chains [snake_order $strip $band_height]
    set strip {}
  }
}
lappend chains [snake_order $strip $band_height]

# The control flops form the last chain
lappend chains [snake_order [lmap flop $control_flops {list $flop}] $band_height]

set index 0
foreach chain $chains {
  stitch_chain $block $index $chain
  puts [format "scan: chain %d, %d flops, ends on %s" $index [llength $chain] [[lindex $chain end] getName]]
  incr index
}

# Pin placement

source [file dirname [info script]]/open.tcl
open_stage 2_3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)

# Find the macro columns and the channels between their rows
set west {}
set east_edge 0
set spine_left 1e9
set spine_right 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match *u_mode_map* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$left < $die_width / 4} {
    lappend west [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set spine_left [expr {min($spine_left, $right)}]
  } else {
    set spine_right [expr {max($spine_right, $left)}]
    set east_edge [expr {max($east_edge, $right)}]
  }
}
set west [lsort -real -decreasing -index 0 $west]
if {[llength $west] != 4} {
  error "pins: expected four row buffers in the west column, found [llength $west]"
}
set channel_north [list [lindex $west 1 1] [lindex $west 0 0]]
set channel_south [list [lindex $west 3 1] [lindex $west 2 0]]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {![llength $names]} {
    error "pins: no port matches $patterns"
  }
  return $names
}

# Base samples into channel N and modes into channel S on the west edge
set_io_pin_constraint -group -order -region [format "left:%.2f-%.2f" {*}$channel_north] \
  -pin_names [ports {base_valid base_ready base_data[*]}]
set_io_pin_constraint -group -order -region [format "left:%.2f-%.2f" {*}$channel_south] \
  -pin_names [ports {mode_valid mode_ready mode_data[*]}]

# Output on the east edge, spread over its middle 1000 um
# The pins are left ungrouped, because a group packs them together and its
# port buffers and output registers then crowd one spot.
set middle [expr {$die_height / 2}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$middle - 500}] [expr {$middle + 500}]] \
  -pin_names [ports {out_valid out_ready out_data[*]}]

# Clocks and reset at the top of the spine
set_io_pin_constraint -group -order -region [format "top:%.2f-%.2f" [expr {$spine_left + $halo}] [expr {$spine_right - $halo}]] \
  -pin_names [ports {clk clk_ctrl rst_n}]

# AXI4-Lite and scan on the north edge of the east region
set east_left [expr {$east_edge + $halo}]
set east_right [expr {$die_width - $margin}]
set split [expr {$east_left + 0.85 * ($east_right - $east_left)}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_left $split] \
  -pin_names [ports {s_axi_*}]
set_io_pin_constraint -region [format "top:%.2f-%.2f" $split $east_right] \
  -pin_names [ports {scan_en test_mode scan_in[*] scan_out[*]}]

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

save_stage 2_4_pins

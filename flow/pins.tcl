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
set mode_map_name ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *u_mode_map* [$inst getName]]} {
    set mode_map_name [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$left < $die_width / 4} {
    lappend west [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  } else {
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

# Spread the stream pins along the west and east edges
# Each of these ports has its register beside its pin, so the pins stand
# several tracks apart instead of packed at the minimum pitch, where their
# port buffers and registers crowded one spot. West and east pins run down
# the edge from the top of the span, north pins along it from the west.
proc spread_pins {names edge center tracks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$edge eq "north"} {
    set layer $::env(PIN_LAYER_V)
    set track $::env(TRACK_PITCH_X)
  } else {
    set layer $::env(PIN_LAYER_H)
    set track $::env(TRACK_PITCH_Y)
  }
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  set pitch [expr {$tracks * $track}]
  set position [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  if {$edge ne "north"} {
    set position [expr {$center + ([llength $names] - 1) * $pitch / 2.0}]
    set pitch [expr {-$pitch}]
  }
  foreach name $names {
    set snapped [expr {round($position / $track) * $track}]
    switch $edge {
      west {set location [list 0.36 $snapped]; set size [list 0.72 $width]}
      east {set location [list [expr {double([$die xMax]) / $dbu - 0.36}] $snapped]; set size [list 0.72 $width]}
      north {set location [list $snapped [expr {double([$die yMax]) / $dbu - 0.36}]]; set size [list $width 0.72]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# Center the samples between the two channels' west mouths
set channel_north_center [expr {([lindex $channel_north 0] + [lindex $channel_north 1]) / 2}]
set channel_south_center [expr {([lindex $channel_south 0] + [lindex $channel_south 1]) / 2}]
spread_pins [ports {base_valid base_ready base_data[*]}] west [expr {($channel_north_center + $channel_south_center) / 2}] 20

# Center the modes on the mode map's pin edge, above the keep-out
set map_bottom [expr {double([[[$block findInst $mode_map_name] getBBox] yMin]) / $dbu}]
set keepout_top [expr {$::env(KEEPOUT_FRACTION) * $die_height}]
set mode_pins [ports {mode_valid mode_ready mode_data[*]}]
set mode_center [expr {max($map_bottom, $keepout_top + $halo + [llength $mode_pins] * 20 * $::env(TRACK_PITCH_Y) / 2.0)}]
spread_pins $mode_pins west $mode_center 20

# Center the output on the east edge
spread_pins [ports {out_valid out_ready out_data[*]}] east [expr {$die_height / 2}] 20

# Clocks and reset at the west end of the east region
# Most registers stand east of the macros, so the clock trunks start there
# rather than above the spine. The three pins take 4 um, which leaves the
# AXI4-Lite pins the 12-track pitch that keeps their registers' bins under
# the density limit (11 tracks gave a bin of 74.1%).
set east_left [expr {$east_edge + $halo}]
set east_right [expr {$die_width - $margin}]
set clock_right [expr {$east_left + 4}]
set_io_pin_constraint -group -order -region [format "top:%.2f-%.2f" $east_left $clock_right] \
  -pin_names [ports {clk clk_ctrl rst_n}]

# AXI4-Lite and scan on the north edge of the east region
set axi_left [expr {$clock_right + 2}]
set split [expr {$east_left + 0.85 * ($east_right - $east_left)}]
set axi_pins [ports {s_axi_*}]
set axi_tracks [expr {int(($split - $axi_left) / [llength $axi_pins] / $::env(TRACK_PITCH_X))}]
spread_pins $axi_pins north [expr {($axi_left + $split) / 2}] $axi_tracks
set_io_pin_constraint -region [format "top:%.2f-%.2f" $split $east_right] \
  -pin_names [ports {scan_en test_mode scan_in[*] scan_out[*]}]

place_pins -hor_layers $::env(PIN_LAYER_H) -ver_layers $::env(PIN_LAYER_V) -min_distance 2 -min_distance_in_tracks

save_stage 2_4_pins

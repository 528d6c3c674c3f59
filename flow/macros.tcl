# Macro placement

source [file dirname [info script]]/open.tcl
open_stage 2_2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the macros by their wrappers
set row_buffers {}
set mode_map ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_luma\\?\[(\d)\\?\]} $name -> index]} {
    dict set row_buffers luma$index $inst
  } elseif {[regexp {g_chroma\\?\[(\d)\\?\]} $name -> index]} {
    dict set row_buffers chroma$index $inst
  } elseif {[string match *u_mode_map* $name]} {
    set mode_map $inst
  } else {
    error "macros: $name is not a row buffer or the mode map"
  }
}
if {[dict size $row_buffers] != 8 || $mode_map eq ""} {
  error "macros: found [dict size $row_buffers] row buffers and mode map '$mode_map', expected 8 and 1"
}

set sample [dict get $row_buffers luma0]
set width [expr {double([[$sample getMaster] getWidth]) / $dbu}]
set height [expr {double([[$sample getMaster] getHeight]) / $dbu}]
set channel $::env(CHANNEL_WIDTH)
set spine $::env(SPINE_WIDTH)
set halo $::env(MACRO_HALO)

# Stack the rows from the north edge
# Rows 1 and 3 face south (R0) and rows 2 and 4 north (MX), so channel N
# lies between rows 1 and 2 and channel S between rows 3 and 4. Rows 2 and 3
# face each other with their north edges, where the macros' Metal2 stubs end
# 25 nm from the outline, so abutted rows broke the Metal2 spacing rule
# (M2.b) along the seam. Two halos keep them apart.
set seam [expr {2 * $halo}]
set row_y [list \
  [expr {$core_top - $height}] \
  [expr {$core_top - 2 * $height - $channel}] \
  [expr {$core_top - 3 * $height - $channel - $seam}] \
  [expr {$core_top - 4 * $height - 2 * $channel - $seam}]]
set row_orient {R0 MX R0 MX}
# Leave a column of standard cells along the west edge
# The sample and mode ports enter on the west edge. Their registers stand in
# this column beside their pins, and it carries the write data to the west
# mouths of both channels.
set west_column $::env(WEST_COLUMN_WIDTH)
set column_x [list [expr {$core_left + $west_column}] [expr {$core_left + $west_column + $width + $spine}]]
set columns {
  {luma0 luma1 luma2 luma3}
  {luma4 chroma0 chroma1 chroma2}
}

# Place the row buffers
foreach column $columns x $column_x {
  foreach key $column y $row_y orient $row_orient {
    set inst [dict get $row_buffers $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    puts [format "macros: %-40s %-3s at %8.2f %8.2f" [$inst getName] $orient $x $y]
  }
}

# Place the mode map under the block at the spine, pins south
set map_width [expr {double([[$mode_map getMaster] getWidth]) / $dbu}]
set spine_center [expr {$core_left + $west_column + $width + $spine / 2.0}]
set map_x [expr {round(($spine_center - $map_width / 2.0) * 100) / 100.0}]
set map_y [expr {[lindex $row_y 3] - 2 * $halo - $height}]
place_macro -macro_name [$mode_map getName] -location [list $map_x $map_y] -orientation R0 -exact
puts [format "macros: %-40s %-3s at %8.2f %8.2f" [$mode_map getName] R0 $map_x $map_y]

# Cut the rows under the macros, their halos and the keep-out
cut_rows -halo_width_x $halo -halo_width_y $halo

save_stage 2_3_macros

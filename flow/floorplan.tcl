# Floorplan

source [file dirname [info script]]/open.tcl
open_stage 2_1_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the cells after scan replacement and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the die
# The core less the southwest keep-out must hold cells and macros at the
# target utilization. With die height h, width r*h, margins mx and my (whole
# sites and rows) and keep-out side f*h, that area is
# (r*h - 2mx)(h - 2my) - (f*h - mx)(f*h - my), a quadratic in h.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(ASPECT_RATIO)
set fraction $::env(KEEPOUT_FRACTION)
set needed [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$ratio - $fraction * $fraction}]
set b [expr {-2.0 * $ratio * $margin_y - 2.0 * $margin_x + $fraction * ($margin_x + $margin_y)}]
set c [expr {3.0 * $margin_x * $margin_y - $needed}]
set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Keep a level's outline where it was frozen
# A level whose outline was fixed at its RTL freeze keeps that height, and
# its utilization then drifts from the target with later RTL changes.
if {$::env(DIE_HEIGHT) > 0} {
  puts [format "floorplan: die height %.2f um frozen, %.2f um at the target utilization" $::env(DIE_HEIGHT) $height]
  set height $::env(DIE_HEIGHT)
}

# Snap the core to whole rows and sites
set core_height [expr {round(($height - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_width [expr {round(($ratio * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site CoreSite

# Make tracks on the cells' grid
# The platform's Metal1 to Metal5 tracks miss the cells' pins, so every layer
# up to Metal5 takes the site width across and a Metal1 pitch upright.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Block the southwest keep-out
# The chip's monitor sits in this square, so it takes no cells and no wires
# on Metal1 to Metal5.
set keepout [expr {round($fraction * $die_height / $row_height) * $row_height}]
set keepout_box [list 0 0 [expr {round($keepout * $dbu)}] [expr {round($keepout * $dbu)}]]

# Extend the placement blockage one row above the keep-out, because the rail
# of a row that starts on its edge would straddle it and be dropped.
odb::dbBlockage_create $block 0 0 [lindex $keepout_box 2] [expr {[lindex $keepout_box 3] + [$site getHeight]}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[$block getTech] findLayer $name]
  odb::dbObstruction_create $block $layer {*}$keepout_box
}
puts [format "floorplan: keep-out %.2f um square at the southwest corner" $keepout]

save_stage 2_2_floorplan

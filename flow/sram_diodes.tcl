# Antenna diodes at the SRAM inputs, on the routed database
#
# The SRAMs' LEFs carry no antenna values, so the router's antenna repair
# never sees an SRAM input gate. At four lanes the kit's stricter antenna
# deck read the mode map's address net u_mode_map/net49263 (A_ADDR[1]), which
# climbs to Metal5 on its way to a driver 600 um away, at a ratio of 230.8
# against the 220 that may stand (run record *Stricter antenna check*).
# scripts/sram_antenna.py lists every SRAM input whose unprotected metal
# outside the macro, by the deck's rule, is over SRAM_DIODE_AREA um2. This
# stage puts one ANTENNA_DIODE just outside the SRAM's halo at each listed
# pin, joins it to the pin's net, legalizes it, and routes the changed nets
# again, so that the diode joins the pin on the lower metals. The Makefile
# then runs the same script on the output and fails on any pin still over
# the area.

source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/reroute.tcl
set input $::env(SRAM_DIODES_INPUT)
set output $::env(SRAM_DIODES_OUTPUT)
open_stage $input

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

remove_fillers
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
detailed_placement
set before [net_signatures]
global_route -start_incremental

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
if {$master eq "NULL"} {
  error "sram diodes: no master $::env(ANTENNA_DIODE)"
}
set width [$master getWidth]
set height [$master getHeight]

# One diode below each listed pin, outside the macro's halo
set list $::env(SRAM_DIODES_LIST)
set stream [open $list]
set count 0
while {[gets $stream line] >= 0} {
  if {[llength $line] < 4} {
    error "sram diodes: can't read '$line' in $list"
  }
  lassign $line inst_name pin_name net_name area
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "sram diodes: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL" || [$iterm getNet] ne $net} {
    error "sram diodes: $inst_name/$pin_name is not on $net_name"
  }
  set pin [$iterm getBBox]
  set macro [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set gap [expr {round($::env(MACRO_HALO) * $units)}]
  if {abs([$pin yMin] - [$macro yMin]) <= abs([$macro yMax] - [$pin yMax])} {
    set y [expr {[$macro yMin] - $gap - $height}]
  } else {
    set y [expr {[$macro yMax] + $gap}]
  }
  set diode [odb::dbInst_create $block $master sram_diode_$count]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts [format "sram diodes: %s/%s (%s, %.2f um2) gets sram_diode_%d at (%.2f, %.2f) um" \
    $inst_name $pin_name $net_name $area $count [expr {$x / double($units)}] [expr {$y / double($units)}]]
  incr count
}
close $stream
puts "sram diodes: $count diodes"

# Legalize the diodes
detailed_placement
check_placement -verbose

# Reroute the nets whose pins changed or moved
reroute_changed $before "sram diodes" $::env(RESULTS)/$output

save_stage $output

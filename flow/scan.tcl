# Scan replacement

source [file dirname [info script]]/open.tcl

# Link the synthesized netlist
read_views
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# Drop the buffers that ABC leaves, since repair will buffer for the layout
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}

# Give every tie load its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net, so the scan enables can't be connected"
}

# Swap every flop for its scan twin
# A twin is the kit's flop of the same name with an s in front (sg13g2_sdfrbpq_1
# for sg13g2_dfrbpq_1). Its scan input stays open until the chains are stitched
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sg13g2_dl[hl]} [$master getName]]} {
    error "[$inst getName] is a latch ([$master getName]), which has no scan twin"
  }
  if {![regexp {^sg13g2_(df[a-z]+_[0-9]+)$} [$master getName] -> flop]} {
    continue
  }
  set twin [$db findMaster sg13g2_s$flop]
  if {$twin eq "NULL"} {
    error "[$inst getName]: no scan twin sg13g2_s$flop in the kit"
  }
  set name [$inst getName]
  set replacement [odb::dbInst_create $block $twin ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    [$replacement findITerm $pin] connect $net
  }
  [$replacement findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $replacement rename $name
  incr swapped
}
puts "scan: replaced $swapped flops"
if {$swapped == 0} {
  error "no flop was replaced"
}

save_stage 2_1_scan

# Timing report of a stage

source [file dirname [info script]]/open.tcl

# Time the functional mode, with scan_en and test_mode held low
set stage 3_2_detail_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
open_stage $stage $::env(SDC_FILE)

# Extract routed wires, estimate placed ones
if {[string match 6_* $stage] || [string match 5_[34]_* $stage]} {
  extract_routed {slow fast}
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $stage]} {
  time_with_tree
}

set report $::env(RESULTS)/$stage.timing.rpt
set row_buffers [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x48_c2_bm_bist"]
set mode_map [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x16_c2_bm_bist"]
set address_pins [get_pins -of_objects $row_buffers -filter "name =~ A_ADDR*"]
set read_pins [get_pins -of_objects $row_buffers -filter "name =~ A_DOUT*"]
set macro_inputs [get_pins -of_objects [concat $row_buffers $mode_map] -filter "direction == input"]
set address_registers [get_cells u_position/read_address*]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk clk_ctrl rst_n}} {
    lappend data_inputs $port
  }
}

proc worst {title args} {
  upvar report report
  set delay max
  set corner slow
  if {[lindex $args 0] eq "-hold"} {
    set delay min
    set corner fast
    set args [lrange $args 1 end]
  }
  set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack {*}$args] 0]
  if {$path eq ""} {
    set line [format "%-34s no path" $title]
  } else {
    set line [format "%-34s %8.3f ns  %s -> %s" $title [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $line
  set stream [open $report a]
  puts $stream $line
  close $stream
}

file delete $report
worst "worst setup"
worst "read-address loop" -from $address_registers -to $address_pins
worst "row-buffer address, any source" -to $address_pins
worst "row-buffer read (A_DOUT)" -from $read_pins
worst "macro inputs" -to $macro_inputs
worst "inputs to registers" -from $data_inputs
worst "registers to outputs" -to [all_outputs]
worst "registers to registers" -from [all_registers -clock_pins] -to [all_registers -data_pins]
worst "clk to clk" -from [get_clocks clk] -to [get_clocks clk]
worst "clk_ctrl to clk_ctrl" -from [get_clocks clk_ctrl] -to [get_clocks clk_ctrl]
worst "clk to clk_ctrl" -from [get_clocks clk] -to [get_clocks clk_ctrl]
worst "clk_ctrl to clk" -from [get_clocks clk_ctrl] -to [get_clocks clk]
worst "rst_n bound" -from [get_ports rst_n]
worst "worst hold (fast)" -hold

# Keep the full paths of the two memory loops
report_checks -path_delay max -corner slow -from $address_registers -to $address_pins -format full_clock_expanded >> $report
report_checks -path_delay max -corner slow -from $read_pins -format full_clock_expanded >> $report
report_checks -path_delay max -corner slow -group_path_count 5 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

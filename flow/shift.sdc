# Riverain-ILU scan shift constraints

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.04 [get_clocks clk]

# clk_ctrl
# The tester drives both clock ports in phase at 40 ns during shift, so
# clk_ctrl follows clk undivided.
create_generated_clock -name clk_ctrl -divide_by 1 -source [get_ports clk] [get_ports clk_ctrl]
set_clock_uncertainty -setup 0.21 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 0.04 [get_clocks clk_ctrl]

# The two clock ports may arrive up to 50 ps apart either way, so transfers
# between the domains carry that skew on top of the clock uncertainty.
foreach {launch capture} {clk clk_ctrl clk_ctrl clk} {
  set_clock_uncertainty -setup 0.26 -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold 0.09 -from [get_clocks $launch] -to [get_clocks $capture]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan shift and test mode on, which opens every clock gate and
# bypasses the reset synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# Tester ports on clk
set tester_inputs [get_ports {scan_en test_mode scan_in[*] base_valid base_data[*] mode_valid mode_data[*] out_ready}]
set tester_outputs [get_ports {scan_out[*] base_ready mode_ready out_valid out_data[*]}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 $tester_outputs
set_output_delay {*}$outside -min 0.0 $tester_outputs

# Tester ports on clk_ctrl
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set outside [at_mean_arrival clk_ctrl]
set_input_delay {*}$outside -max 10.0 $axi_inputs
set_input_delay {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 10.0 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

# Core reset
# The tester holds rst_n inactive through shift. With test_mode set, rst_n
# bypasses the synchronizer to the reset pins of the core registers, so it
# is held constant here and those pins see no edge to time.
set_case_analysis 1 [get_ports rst_n]

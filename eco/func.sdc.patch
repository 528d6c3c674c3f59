Outdoor part: 60 ps hold uncertainty, 0.8 ns transition limit

--- a/flow/func.sdc
+++ b/flow/func.sdc
@@ -3,18 +3,18 @@
 # clk
 create_clock -name clk -period 7.142 [get_ports clk]
 set_clock_uncertainty -setup 0.21 [get_clocks clk]
-set_clock_uncertainty -hold 0.04 [get_clocks clk]
+set_clock_uncertainty -hold 0.06 [get_clocks clk]
 
 # clk_ctrl
 create_generated_clock -name clk_ctrl -divide_by 2 -source [get_ports clk] [get_ports clk_ctrl]
 set_clock_uncertainty -setup 0.21 [get_clocks clk_ctrl]
-set_clock_uncertainty -hold 0.04 [get_clocks clk_ctrl]
+set_clock_uncertainty -hold 0.06 [get_clocks clk_ctrl]
 
 # The two clock ports may arrive up to 50 ps apart either way, so transfers
 # between the domains carry that skew on top of the clock uncertainty.
 foreach {launch capture} {clk clk_ctrl clk_ctrl clk} {
   set_clock_uncertainty -setup 0.26 -from [get_clocks $launch] -to [get_clocks $capture]
-  set_clock_uncertainty -hold 0.09 -from [get_clocks $launch] -to [get_clocks $capture]
+  set_clock_uncertainty -hold 0.11 -from [get_clocks $launch] -to [get_clocks $capture]
 }
 
 # On-chip variation
@@ -30,7 +30,7 @@
 # Drivers and loads
 set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
 set_load 0.020 [all_outputs]
-set_max_transition 1.2 [current_design]
+set_max_transition 0.8 [current_design]
 set_max_fanout 8 [current_design]
 
 source /opt/signoff/sdc.tcl

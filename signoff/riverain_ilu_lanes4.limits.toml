# Riverain-ILU full-rate derivative limits, four luma lanes

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 32,000 cells at four lanes, as a ceiling
cells = 64000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

# core clock, 140 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.04, 0.21]

# control clock, core clock divided by 2
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.04, 0.21]

# scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.21]

# AXI4-Lite on the control clock
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_4"
load_ff = 20

# samples, modes and output on the core clock
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# tester in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# four luma samples per cycle with four lanes, scaled by the lane count
[[goal]]
figure = "luma_per_lane_kcycle"
value = "bench_luma_per_kcycle / bench_luma_lanes"
min = 975

# outline from the 52% starting utilization of the RTL with per-macroblock kinds at four lanes
# (3,620,463 um2 snapped to rows), with about 1.4% for the field parameters of the kinds
[[goal]]
figure = "die_area_um2"
max = 3680000

include = "signoff/riverain_ilu.limits.toml"
design = "design.json"

# clk_ctrl is clk divided by 2 in the chip's clock unit, rising together with it
related_clocks = [["clk", "clk_ctrl"]]

[vars]
base = "build/flow/lanes2"
eco = "build/flow/lanes2_eco"

[files]
synth = "$base/1_synth.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# the base's constraints with 60 ps of hold uncertainty and a 0.8 ns transition limit, patched by make eco
[[mode]]
name = "func"
sdc = ["$eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$eco/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis and the chains are stitched by placement, so the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted and released through ilu_reset_sync"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register file answers only OKAY (2'b00) or SLVERR (2'b10), so bit 0 of both responses is always 0"

[frozen]
start = "$base/6_final.odb"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "the outdoor part is the base revision with buffers, delay cells and new sizes only, and the indoor part ships on the base"

# instances added, resized or moved, against the base's placed cells (fill aside); a resized cell that also moved counts twice
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4

[[goal]]
figure = "setup_slack_ns"
min = 0

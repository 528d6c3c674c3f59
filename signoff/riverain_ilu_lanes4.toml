include = "signoff/riverain_ilu_lanes4.limits.toml"
design = "designs/riverain_ilu_lanes4.json"

# clk_ctrl is clk divided by 2 in the chip's clock unit, rising together with it
related_clocks = [["clk", "clk_ctrl"]]

[vars]
run = "lanes4"

[files]
synth = "build/flow/$run/1_synth.v"
odb = "build/flow/$run/6_final.odb"
gds = "build/flow/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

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

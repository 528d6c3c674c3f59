# Riverain-ILU flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# Design
# A level is the released block (riverain_ilu, design.json) or a derivative
# with its own design description under designs/, whose defines reach
# synthesis as they reach sign-off's simulations.
export LEVEL ?= riverain_ilu
export DESIGN_JSON := $(PROJECT_DIR)/$(if $(filter riverain_ilu,$(LEVEL)),design.json,designs/$(LEVEL).json)
export DESIGN_NAME = riverain_ilu
export DESIGN_NICKNAME = riverain_ilu
export PLATFORM = ihp-sg13g2
export VERILOG_FILES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
export VERILOG_DEFINES := $(shell python3 -c 'import json,sys; print(" ".join(f"-D {k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_JSON))
export LUMA_LANES := $(shell python3 -c 'import json,sys; print((json.load(open(sys.argv[1])).get("defines") or {}).get("ILU_LUMA_LANES", 2))' $(DESIGN_JSON))
export SDC_FILE = $(PROJECT_DIR)/flow/func.sdc
export REPAIR_SDC_FILE = $(PROJECT_DIR)/flow/repair.sdc

# Macros
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7142

# Floorplan
export REMOVE_ABC_BUFFERS = 1
export CORE_UTILIZATION = 52
export ASPECT_RATIO = 1.5
export CORE_MARGIN = 10.08
export KEEPOUT_FRACTION = 0.25
# The outline is frozen at 52% with the RTL that maps the macroblock kinds'
# point rows with the field's heights (plan, section Floorplan).
export DIE_HEIGHT = 1394.82
export CHANNEL_WIDTH = 100
export WEST_COLUMN_WIDTH = 50
export SPINE_WIDTH = 60
export MACRO_HALO = 10
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PIN_LAYER_H = Metal3
export PIN_LAYER_V = Metal4
export LAYER_ADJUSTMENTS = Metal2 0.4 Metal3 0.25 Metal4 0 Metal5 0
export ANTENNA_DIODE = sg13g2_antennanp
export ANTENNA_ITERATIONS = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export DETAIL_ROUTE_ITERATIONS = 64
export GLOBAL_ROUTE_BUFFER_REMOVAL = 1
export REROUTE_ALLOW_CONGESTION = 0

# Power grid
export METAL5_STRAP_WIDTH = 2.0
export METAL5_STRAP_PITCH = 20.16
export TOPMETAL1_STRAP_WIDTH = 2.2
export TOPMETAL1_STRAP_PITCH = 37.8

# Placement
export PLACE_DENSITY = 0.50
# The register file, the configuration copy and the divider gather below the
# AXI4-Lite pins, so a strip along the north edge is held to 55% during
# global placement (plan, section Placement).
export NORTH_EDGE_DENSITY = 55
# The core is 54.5 density bins wide, so the last bin along the east edge is
# half a bin. The output registers beside their pins and the output buffer's
# registers filled it to 77.5%, so a strip along the east edge is held to 35%
# during global placement (plan, section Placement).
export EAST_EDGE_DENSITY = 35
export PLACE_PADDING = 1
export MAX_BIN_DENSITY = 0.70
export MACRO_EDGE_DENSITY = 0
# The annex changes raised the starting utilization to 53.6% in the frozen
# outline, and at the placer's default stop of 10% overflow five bins of the
# window and lanes stood over 70%, so the placer stops at 7% as at four lanes.
export PLACE_OVERFLOW = 0.07
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# Clock tree
# The kit's fanout limit of 8 holds on clock nets, so every tree net drives
# at most eight loads. Buffers are sized to a slew target at slow that leaves
# routed leaves under 0.15 ns at typical, and domains are padded with small
# buffers whose delay at slow is about CTS_DELAY_STEP.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_LEAF_BUF = sg13g2_buf_4
export CTS_SLEW_TARGET = 0.14
export CTS_TRUNK_SLEW_TARGET = 0.08
export CTS_MAX_WIRE = 600
export CTS_LEAF_SPAN = 250
export CTS_PIN_FANOUT = 3
export CTS_DELAY_BUF = sg13g2_buf_2
export CTS_DELAY_STEP = 0.10
# On routed wires clk_ctrl came out 0.16 to 0.39 ns later against clk than
# the placement estimate said, and route repair can add to the clk_ctrl
# chain but not take from it, so the chain stops 0.3 ns ahead.
export CTS_CTRL_LEAD = 0.3
export CTS_BALANCE_BUF = sg13g2_buf_8
# No domain spans more than one repeater step: a gate whose registers spread
# further gets a copy for each region, and the ungated registers and the
# trunk's roots are grouped by region alike (plan, section Clock trees).
export CTS_DOMAIN_SPAN = 600

# Timing repair
# Setup repair after the tree keeps a margin for global routing, which lost
# 0.23 ns against placement estimates in the first routed run.
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.03
export TNS_END_PERCENT = 100
export HOLD_BUFFER_PERCENT = 10
# Rerouted nets come out slower than their estimate.
export GLOBAL_ROUTE_SETUP_MARGIN = 0.1
export ROUTE_REPAIR_SETUP_MARGIN = 0.1
# At 15% the row buffers' write address at four lanes stayed over the
# limit through every round (1.26 ns extracted) and reached sign-off at
# 1.23 ns, so slew is repaired to 30% under the limit.
export ROUTE_REPAIR_SLEW_MARGIN = 30
export ROUTE_REPAIR_CAP_MARGIN = 10
# The last repair fixes setup only by resizing, on extracted wires, and keeps a wider margin
# because each earlier round lost about 0.2 ns on the nets that it rerouted.
export SETUP_REPAIR_MARGIN = 0.3
export LAST_ROUTE_STAGE = 5_7_setup_repair
# Repeaters on long, slow nets of the paths that still miss setup (stage
# 5_8_wire_repair, where a level ends its routing there): a net whose
# farthest load lies over 200 um from a driver that it slows past 0.4 ns
# gets a sg13g2_buf_16 at 15% of the way to its loads' centre.
export WIRE_REPAIR_MARGIN = 0.0
export WIRE_REPAIR_LENGTH = 200
export WIRE_REPAIR_SLEW = 0.4
export WIRE_REPAIR_FRACTION = 0.15
export WIRE_REPAIR_BUFFER = sg13g2_buf_16
# Transition repair on the last stage's extraction (Makefile, stage
# 5_9_slew_repair) works to the constraints' own limit, read from them.
export SLEW_REPAIR_LIMIT := $(shell sed -n 's/^set_max_transition \([0-9.]*\) .*/\1/p' $(PROJECT_DIR)/flow/func.sdc)
export SLEW_REPAIR_PASSES = 3

# Four-lane derivative
# Its outline is frozen at 2330.40 um by 1553.58 um, 52% of the RTL that
# maps the macroblock kinds' point rows with the field's heights. Its channels hold only the row buffers' own cells (271 cells and
# 4,028 um2 each), a third of a 20 um half channel, so they are 60 um wide
# and the rest of their rows goes to the logic south of the block. Cells that load the capture
# registers are held to half density along the block's south and east edges,
# and the placer stops at 7% overflow, below which its wire length climbs
# steeply. Repair on global routes keeps every buffer, the reroutes of the
# repair stages leave overflow to the detailed router, a second setup
# repair runs on the first one's extraction (plan, section Four-lane
# derivative). The wire repair follows, and antenna diodes at the SRAM
# inputs end the routing.
ifeq ($(LEVEL),riverain_ilu_lanes4)
export DIE_HEIGHT = 1553.58
export CHANNEL_WIDTH = 60
export MACRO_EDGE_DENSITY = 50
# The core of the 52% outline is 40.5 bins high, so the last row of bins
# along the north edge is half a bin, and the register file and endpoint
# below the AXI4-Lite pins filled 15 of them to up to 82.3%. The north strip
# east of the row buffers is held to 40% during global placement.
export NORTH_EDGE_DENSITY = 40
export EAST_EDGE_DENSITY = 0
export PLACE_OVERFLOW = 0.07
export GLOBAL_ROUTE_BUFFER_REMOVAL = 0
export REROUTE_ALLOW_CONGESTION = 1
# The SRAMs' LEFs give the router no gate at their inputs, and the kit's
# stricter antenna deck read the mode map's A_ADDR[1] (a gate of 0.201 um2)
# at a ratio of 230.8 where the wire repair ended the routing. Each SRAM
# input with more unprotected metal outside the macro than SRAM_DIODE_AREA
# um2 gets a diode: with the 7.9 um2 inside the macro that the deck added
# at that pin, 20 um2 is a ratio of 139 at that gate (run record *Stricter
# antenna check*).
export LAST_ROUTE_STAGE = 5_8_sram_diodes
export SRAM_DIODE_AREA = 20
endif

# Riverain-ILU build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

include flow/config.mk

RUN ?= lanes$(LUMA_LANES)
export RESULTS = $(CURDIR)/build/flow/$(RUN)
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export THREADS ?= 8

OPENROAD = openroad -no_init -threads $(THREADS) -exit
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(RESULTS)/orfs FLOW_VARIANT=$(RUN) NUM_CORES=$(THREADS)
ORFS_RESULTS = $(RESULTS)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(RUN)
ORFS_REPORTS = $(RESULTS)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(RUN)

# Stage settings
# Each stage depends on a file that holds the settings it reads, rewritten
# only when they change, so a new value reruns that stage and the ones after.
COMMON_VARS = PLATFORM_DIR SDC_FILE REPAIR_SDC_FILE ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS
SYNTH_VARS = DESIGN_NAME VERILOG_FILES VERILOG_DEFINES SYNTH_HDL_FRONTEND \
	SYNTH_HIERARCHICAL SYNTH_MINIMUM_KEEP_SIZE ABC_AREA ABC_CLOCK_PERIOD_IN_PS ADDITIONAL_TYP_LIBS
SCAN_VARS = REMOVE_ABC_BUFFERS
FLOORPLAN_VARS = CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN KEEPOUT_FRACTION TRACK_PITCH_X TRACK_PITCH_Y DIE_HEIGHT
MACROS_VARS = CHANNEL_WIDTH SPINE_WIDTH MACRO_HALO WEST_COLUMN_WIDTH
PINS_VARS = PIN_LAYER_H PIN_LAYER_V TRACK_PITCH_X TRACK_PITCH_Y
PDN_VARS = METAL5_STRAP_WIDTH METAL5_STRAP_PITCH TOPMETAL1_STRAP_WIDTH TOPMETAL1_STRAP_PITCH
PLACE_VARS = PLACE_DENSITY PLACE_PADDING MAX_BIN_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER CHANNEL_WIDTH MACRO_HALO MACRO_EDGE_DENSITY PLACE_OVERFLOW NORTH_EDGE_DENSITY EAST_EDGE_DENSITY
CTS_VARS = PLACE_PADDING MACRO_HALO CTS_CLUSTER_SIZE CTS_BUF_LIST CTS_LEAF_BUF CTS_SLEW_TARGET CTS_TRUNK_SLEW_TARGET CTS_MAX_WIRE CTS_LEAF_SPAN CTS_PIN_FANOUT CTS_DELAY_BUF CTS_DELAY_STEP CTS_CTRL_LEAD CTS_BALANCE_BUF CTS_DOMAIN_SPAN
REPAIR_VARS = PLACE_PADDING SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT HOLD_BUFFER_PERCENT
ROUTE_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER LAYER_ADJUSTMENTS ANTENNA_DIODE ANTENNA_ITERATIONS PLACE_PADDING GLOBAL_ROUTE_SETUP_MARGIN TNS_END_PERCENT GLOBAL_ROUTE_BUFFER_REMOVAL REROUTE_ALLOW_CONGESTION
FILL_VARS = FILL_CELLS
DETAIL_ROUTE_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAIL_ROUTE_ITERATIONS
ROUTE_REPAIR_VARS = $(REPAIR_VARS) $(ROUTE_VARS) $(FILL_VARS) $(DETAIL_ROUTE_VARS) ROUTE_REPAIR_SETUP_MARGIN ROUTE_REPAIR_SLEW_MARGIN ROUTE_REPAIR_CAP_MARGIN CTS_BALANCE_BUF
SETUP_REPAIR_VARS = $(REPAIR_VARS) $(ROUTE_VARS) $(FILL_VARS) $(DETAIL_ROUTE_VARS) SETUP_REPAIR_MARGIN
WIRE_REPAIR_VARS = $(SETUP_REPAIR_VARS) WIRE_REPAIR_MARGIN WIRE_REPAIR_LENGTH WIRE_REPAIR_SLEW WIRE_REPAIR_FRACTION WIRE_REPAIR_BUFFER
SRAM_DIODES_VARS = $(ROUTE_VARS) $(FILL_VARS) $(DETAIL_ROUTE_VARS) MACRO_HALO SRAM_DIODE_AREA
SLEW_REPAIR_VARS = $(ROUTE_VARS) $(FILL_VARS) $(DETAIL_ROUTE_VARS) SLEW_REPAIR_LIMIT SLEW_REPAIR_PASSES \
	ECO_SLEW_REPAIR_MARGIN ECO_SLEW_BUFFER ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_BUFFER_PERCENT

$(RESULTS)/%.settings: FORCE
	@mkdir -p $(RESULTS)
	@printf '%s\n' $(foreach name,$(COMMON_VARS) $($*_VARS),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings of $* changed"; fi

FORCE:

STAGE_COMMON = flow/open.tcl flow/extract.tcl flow/func.sdc flow/repair.sdc

.PHONY: FORCE synth scan floorplan macros pins pdn place cts repair route final views signoff signoff-level stale-spef check-floorplan clock-skew tree-report report report-place room gate-enable run-tcl clean-run model-check ci ci-level
.DELETE_ON_ERROR:
.PRECIOUS: $(RESULTS)/%.settings $(RESULTS)/%.spef

synth: $(RESULTS)/1_synth.v
scan: $(RESULTS)/2_1_scan.odb
floorplan: $(RESULTS)/2_2_floorplan.odb
macros: $(RESULTS)/2_3_macros.odb
pins: $(RESULTS)/2_4_pins.odb
pdn: $(RESULTS)/2_5_pdn.odb
place: $(RESULTS)/3_2_detail_place.odb
cts: $(RESULTS)/4_1_clock_tree.odb
repair: $(RESULTS)/4_2_repair.odb
route: $(RESULTS)/5_9_slew_repair.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds

# Synthesis
# ORFS keeps its own dependencies, so clear its synthesis first to make it
# take new settings.
$(RESULTS)/1_synth.v: $(VERILOG_FILES) $(DESIGN_JSON) flow/func.sdc $(RESULTS)/SYNTH.settings
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(RESULTS)/1_synth_stat.txt

# Own stages, each from the database of the one before
$(RESULTS)/2_1_scan.odb: $(RESULTS)/1_synth.v flow/scan.tcl $(STAGE_COMMON) $(RESULTS)/SCAN.settings
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(RESULTS)/2_1_scan.log

$(RESULTS)/2_2_floorplan.odb: $(RESULTS)/2_1_scan.odb flow/floorplan.tcl $(STAGE_COMMON) $(RESULTS)/FLOORPLAN.settings
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(RESULTS)/2_2_floorplan.log

$(RESULTS)/2_3_macros.odb: $(RESULTS)/2_2_floorplan.odb flow/macros.tcl $(STAGE_COMMON) $(RESULTS)/MACROS.settings
	$(OPENROAD) flow/macros.tcl 2>&1 | tee $(RESULTS)/2_3_macros.log

$(RESULTS)/2_4_pins.odb: $(RESULTS)/2_3_macros.odb flow/pins.tcl $(STAGE_COMMON) $(RESULTS)/PINS.settings
	$(OPENROAD) flow/pins.tcl 2>&1 | tee $(RESULTS)/2_4_pins.log

$(RESULTS)/2_5_pdn.odb: $(RESULTS)/2_4_pins.odb flow/pdn.tcl $(STAGE_COMMON) $(RESULTS)/PDN.settings
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(RESULTS)/2_5_pdn.log

$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_5_pdn.odb flow/global_place.tcl flow/scan_chains.tcl $(STAGE_COMMON) $(RESULTS)/PLACE.settings
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(RESULTS)/3_1_global_place.log

$(RESULTS)/3_2_detail_place.odb: $(RESULTS)/3_1_global_place.odb flow/detail_place.tcl $(STAGE_COMMON) $(RESULTS)/PLACE.settings
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(RESULTS)/3_2_detail_place.log

$(RESULTS)/4_1_clock_tree.odb: $(RESULTS)/3_2_detail_place.odb flow/clock_tree.tcl flow/gate_clones.tcl flow/transfer_skew.tcl $(STAGE_COMMON) $(RESULTS)/CTS.settings
	$(OPENROAD) flow/clock_tree.tcl 2>&1 | tee $(RESULTS)/4_1_clock_tree.log

$(RESULTS)/4_2_repair.odb: $(RESULTS)/4_1_clock_tree.odb flow/repair_timing.tcl $(STAGE_COMMON) $(RESULTS)/REPAIR.settings
	$(OPENROAD) flow/repair_timing.tcl 2>&1 | tee $(RESULTS)/4_2_repair.log

$(RESULTS)/5_1_global_route.odb: $(RESULTS)/4_2_repair.odb flow/global_route.tcl flow/scan_setup.tcl $(STAGE_COMMON) $(RESULTS)/ROUTE.settings
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(RESULTS)/5_1_global_route.log

$(RESULTS)/5_2_fill.odb: $(RESULTS)/5_1_global_route.odb flow/fill.tcl $(STAGE_COMMON) $(RESULTS)/FILL.settings
	$(OPENROAD) flow/fill.tcl 2>&1 | tee $(RESULTS)/5_2_fill.log

$(RESULTS)/5_3_detail_route.odb: $(RESULTS)/5_2_fill.odb flow/detail_route.tcl $(STAGE_COMMON) $(RESULTS)/DETAIL_ROUTE.settings
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(RESULTS)/5_3_detail_route.log

# Extraction of a routed stage, for the repair that follows it
$(RESULTS)/%.spef: $(RESULTS)/%.odb flow/extract_stage.tcl $(STAGE_COMMON)
	EXTRACT_STAGE=$* $(OPENROAD) flow/extract_stage.tcl 2>&1 | tee $(RESULTS)/$*_extract.log

# Repair on extracted wires, in three rounds
# The first round times the nets it changes on global routes. Its reroutes
# still leave a few misses, so two more rounds on their extraction repair
# them on placement estimates, each with fewer changes (886 nets, then 123,
# in the fourth run).
ROUTE_REPAIR_DEPENDS = flow/route_repair.tcl flow/reroute.tcl flow/scan_setup.tcl flow/transfer_skew.tcl $(STAGE_COMMON) $(RESULTS)/ROUTE_REPAIR.settings

$(RESULTS)/5_4_route_repair.odb: $(RESULTS)/5_3_detail_route.odb $(RESULTS)/5_3_detail_route.spef $(ROUTE_REPAIR_DEPENDS)
	REPAIR_INPUT=5_3_detail_route REPAIR_OUTPUT=5_4_route_repair REPAIR_ESTIMATE=global_route $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(RESULTS)/5_4_route_repair.log

$(RESULTS)/5_5_route_repair.odb: $(RESULTS)/5_4_route_repair.odb $(RESULTS)/5_4_route_repair.spef $(ROUTE_REPAIR_DEPENDS)
	REPAIR_INPUT=5_4_route_repair REPAIR_OUTPUT=5_5_route_repair REPAIR_ESTIMATE=placement $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(RESULTS)/5_5_route_repair.log

$(RESULTS)/5_6_route_repair.odb: $(RESULTS)/5_5_route_repair.odb $(RESULTS)/5_5_route_repair.spef $(ROUTE_REPAIR_DEPENDS)
	REPAIR_INPUT=5_5_route_repair REPAIR_OUTPUT=5_6_route_repair REPAIR_ESTIMATE=placement $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(RESULTS)/5_6_route_repair.log

# Setup repair by resizing on the last round's extracted wires
SETUP_REPAIR_DEPENDS = flow/setup_repair.tcl flow/reroute.tcl flow/scan_setup.tcl $(STAGE_COMMON) $(RESULTS)/SETUP_REPAIR.settings

$(RESULTS)/5_7_setup_repair.odb: $(RESULTS)/5_6_route_repair.odb $(RESULTS)/5_6_route_repair.spef $(SETUP_REPAIR_DEPENDS)
	SETUP_REPAIR_INPUT=5_6_route_repair SETUP_REPAIR_OUTPUT=5_7_setup_repair $(OPENROAD) flow/setup_repair.tcl 2>&1 | tee $(RESULTS)/5_7_setup_repair.log

# A second setup repair on the first one's extraction, where the level
# ends its routing there (LAST_ROUTE_STAGE)
$(RESULTS)/5_8_setup_repair.odb: $(RESULTS)/5_7_setup_repair.odb $(RESULTS)/5_7_setup_repair.spef $(SETUP_REPAIR_DEPENDS)
	SETUP_REPAIR_INPUT=5_7_setup_repair SETUP_REPAIR_OUTPUT=5_8_setup_repair $(OPENROAD) flow/setup_repair.tcl 2>&1 | tee $(RESULTS)/5_8_setup_repair.log

# Repeaters on the long nets of the paths that still miss setup, on the
# second setup repair's extraction, where the level ends its routing there
# (LAST_ROUTE_STAGE)
WIRE_REPAIR_DEPENDS = flow/wire_repair.tcl flow/reroute.tcl flow/scan_setup.tcl $(STAGE_COMMON) $(RESULTS)/WIRE_REPAIR.settings

$(RESULTS)/5_8_wire_repair.odb: $(RESULTS)/5_8_setup_repair.odb $(RESULTS)/5_8_setup_repair.spef $(WIRE_REPAIR_DEPENDS)
	WIRE_REPAIR_INPUT=5_8_setup_repair WIRE_REPAIR_OUTPUT=5_8_wire_repair $(OPENROAD) flow/wire_repair.tcl 2>&1 | tee $(RESULTS)/5_8_wire_repair.log

# Antenna diodes at the SRAM inputs whose unprotected metal, by the stricter
# antenna deck's rule, is over SRAM_DIODE_AREA um2 on the wire repair's
# output, where the level ends its routing there (LAST_ROUTE_STAGE). The
# pins are listed first, and the stage fails if its routed output still has
# one over the area.
SRAM_DIODES_DEPENDS = flow/sram_diodes.tcl flow/reroute.tcl scripts/sram_antenna.py $(STAGE_COMMON) $(RESULTS)/SRAM_DIODES.settings

$(RESULTS)/5_8_sram_diodes.odb: $(RESULTS)/5_8_wire_repair.odb $(SRAM_DIODES_DEPENDS)
	rm -f $(RESULTS)/5_8_sram_diodes_routed.odb
	openroad -python -exit scripts/sram_antenna.py $< $(SRAM_DIODE_AREA) $(RESULTS)/5_8_sram_diodes.pins \
	  2>&1 | tee $(RESULTS)/5_8_sram_diodes_list.log
	SRAM_DIODES_INPUT=5_8_wire_repair SRAM_DIODES_OUTPUT=5_8_sram_diodes_routed SRAM_DIODES_LIST=$(RESULTS)/5_8_sram_diodes.pins \
	  $(OPENROAD) flow/sram_diodes.tcl 2>&1 | tee $(RESULTS)/5_8_sram_diodes.log
	openroad -python -exit scripts/sram_antenna.py $(RESULTS)/5_8_sram_diodes_routed.odb $(SRAM_DIODE_AREA) \
	  $(RESULTS)/5_8_sram_diodes_check.pins check 2>&1 | tee $(RESULTS)/5_8_sram_diodes_check.log
	mv $(RESULTS)/5_8_sram_diodes_routed.odb $@

# Transition repair on the routed database
# Each route repair round repairs slew before its reroute, and the antenna
# diodes that the reroute adds load some nets again: the first build of the
# per-macroblock kinds left 15 pins at up to 1.41 ns against 1.2 ns at slow
# on nets that the second and third rounds had rerouted. The outdoor
# change's transition repair (eco/slew_repair.tcl) therefore runs here on
# the last repair stage's extraction, with the flow's own constraints and
# limit, in passes that each resize or buffer the drivers of the pins over
# the target, reroute and extract. A pass that finds no pin over the target
# ends the loop, and the stage fails if a pin is still over its limit on the
# last extraction.
SLEW_RESULTS = $(RESULTS)/slew_repair
SLEW_SDCS = $(SLEW_RESULTS)/func.sdc $(SLEW_RESULTS)/shift.sdc $(SLEW_RESULTS)/repair.sdc
SLEW_REPAIR_DEPENDS = eco/slew_repair.tcl eco/session.tcl eco/extract.tcl flow/reroute.tcl flow/scan_setup.tcl \
	$(SLEW_SDCS) $(STAGE_COMMON) $(RESULTS)/SLEW_REPAIR.settings

$(SLEW_SDCS): $(SLEW_RESULTS)/%.sdc: flow/%.sdc
	@mkdir -p $(SLEW_RESULTS)
	cp $< $@

$(RESULTS)/5_9_slew_repair.odb: $(RESULTS)/$(LAST_ROUTE_STAGE).odb $(RESULTS)/$(LAST_ROUTE_STAGE).spef $(SLEW_REPAIR_DEPENDS)
	rm -f $(SLEW_RESULTS)/5_9_slew_*
	export ECO_RESULTS=$(SLEW_RESULTS) ECO_SLEW_LIMIT=$(SLEW_REPAIR_LIMIT); \
	input=$(RESULTS)/$(LAST_ROUTE_STAGE); \
	for pass in $$(seq $(SLEW_REPAIR_PASSES)); do \
	  output=5_9_slew_$$pass; \
	  ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef ECO_OUTPUT=$$output \
	    $(OPENROAD) eco/slew_repair.tcl 2>&1 | tee $(SLEW_RESULTS)/$$output.log || exit 1; \
	  [ -f $(SLEW_RESULTS)/$$output.odb ] || break; \
	  input=$(SLEW_RESULTS)/$$output; \
	  ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef \
	    $(OPENROAD) eco/extract.tcl 2>&1 | tee $(SLEW_RESULTS)/$${output}_extract.log || exit 1; \
	done; \
	ECO_INPUT=$$input.odb ECO_SPEF=$$input.spef ECO_OUTPUT=5_9_slew_check ECO_SLEW_CHECK=1 \
	  $(OPENROAD) eco/slew_repair.tcl 2>&1 | tee $(SLEW_RESULTS)/5_9_slew_check.log || exit 1; \
	cp $$input.odb $@

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(RESULTS)/5_9_slew_repair.odb flow/final.tcl $(STAGE_COMMON)
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(RESULTS)/6_final.log

# Stream the GDS
# KLayout reads the LEF paths in the .lyt relative to the DEF's folder, and
# a wrong path drops the vias with only a warning, so the .lyt is written
# next to the DEF.
$(RESULTS)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(RESULTS) --map-files $(PLATFORM_DIR)/sg13g2.map

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def $(RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(RESULTS)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(RESULTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(RESULTS)/6_final_gds.log

# Checks
check-floorplan: $(RESULTS)/3_2_detail_place.odb
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)

# Skew between the clock trees at the transfer registers, one corner a session
SKEW_DATABASE ?= $(RESULTS)/6_final.odb
clock-skew:
	for corner in slow fast; do \
	  SKEW_CORNER=$$corner SKEW_DATABASE=$(SKEW_DATABASE) $(OPENROAD) scripts/clock_skew.tcl || exit 1; \
	done

# Clock gate copies: each on its gate's enable sources, and sign-off's
# slack at every gate's enables by corner and mode (make gate-enable)
GATE_DATABASE ?= $(RESULTS)/6_final.odb
GATE_SIGNOFF ?= $(CURDIR)/build/signoff/$(LEVEL)
GATE_LOGS ?= $(RESULTS)
gate-enable:
	GATE_DATABASE=$(GATE_DATABASE) GATE_SIGNOFF=$(GATE_SIGNOFF) \
	  $(OPENROAD) scripts/gate_enable.tcl 2>&1 | tee $(GATE_LOGS)/gate_enable.log

# Clock tree figures of a stage, one corner a session (make tree-report),
# on the extracted wires of a sign-off run with TREE_SPEF_DIR
TREE_DATABASE ?= $(RESULTS)/4_1_clock_tree.odb
TREE_ACTIVITY ?= $(CURDIR)/build/signoff/$(LEVEL)/activity/activity.tcl
TREE_SPEF_DIR ?=
tree-report:
	for corner in slow typ fast; do \
	  TREE_CORNER=$$corner TREE_DATABASE=$(TREE_DATABASE) TREE_ACTIVITY=$(TREE_ACTIVITY) TREE_SPEF_DIR=$(TREE_SPEF_DIR) \
	    $(OPENROAD) scripts/tree_report.tcl 2>&1 | tee $(RESULTS)/tree_report_$$corner.log || exit 1; \
	done
	grep -h "^tree report:" $(RESULTS)/tree_report_*.log

# What the outdoor change will face on the routed base, one corner and mode a session
room: $(RESULTS)/6_final.odb
	for corner in slow typ fast; do \
	  for mode in func shift; do \
	    ROOM_CORNER=$$corner ROOM_MODE=$$mode ROOM_DATABASE=$(RESULTS)/6_final.odb \
	      $(OPENROAD) scripts/eco_room.tcl 2>&1 | tee $(RESULTS)/room_$${corner}_$$mode.log || exit 1; \
	  done; \
	done
	openroad -python -exit scripts/eco_room_density.py $(RESULTS)/6_final.odb | tee $(RESULTS)/room_density.log
	grep -h "^eco_room: [a-z]*[: ]" $(RESULTS)/room_*.log

clean-run:
	rm -rf $(RESULTS)

# Run a script in the flow's setting (make run-tcl SCRIPT=...)
run-tcl:
	$(OPENROAD) $(SCRIPT)

# Timing and congestion at detailed placement, nothing saved
report-place: $(RESULTS)/3_2_detail_place.odb
	$(OPENROAD) flow/report_place.tcl 2>&1 | tee $(RESULTS)/3_2_report.log

# Timing of any saved stage, nothing saved (make report STAGE=6_final)
STAGE ?= 6_final
report:
	REPORT_STAGE=$(STAGE) $(OPENROAD) flow/report_place.tcl 2>&1 | tee $(RESULTS)/$(STAGE)_report.log

# Model checks
model-check:
	@echo "model: regenerating the shared cases"
	rm -rf build/model-check && mkdir -p build/model-check/cases
	python3 tests/cases/make_cases.py --out build/model-check/cases
	for file in tests/cases/*.hex tests/cases/cases.list; do \
	  cmp $$file build/model-check/cases/$$(basename $$file) || exit 1; \
	done
	@echo "model: window rule"
	python3 model/ilu_model.py window --widths 960,864,352,64,16
	@echo "model: stream schedule"
	python3 model/stream_check.py --quick --jobs 4

# Sign-off of every level
# The released block with its outdoor change, and the four-lane derivative,
# are built side by side, each at its own pinned thread count so that the
# figures of each repeat. Each level's log is printed when it ends, and the
# target fails if either level failed.
BASE_THREADS ?= 8
LANES4_THREADS ?= 7
signoff:
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory signoff-level LEVEL=riverain_ilu_lanes4 THREADS=$(LANES4_THREADS) \
	  > build/signoff_riverain_ilu_lanes4.log 2>&1 & lanes4=$$!; \
	$(MAKE) --no-print-directory signoff-level LEVEL=riverain_ilu THREADS=$(BASE_THREADS) \
	  > build/signoff_riverain_ilu.log 2>&1 || status=1; \
	cat build/signoff_riverain_ilu.log; \
	wait $$lanes4 || status=1; \
	cat build/signoff_riverain_ilu_lanes4.log; \
	grep -h "^signoff [a-z_0-9]*:" build/signoff_riverain_ilu.log build/signoff_riverain_ilu_lanes4.log; \
	if [ $$status -ne 0 ]; then echo "signoff: failed"; exit 1; fi; \
	echo "signoff: passed"

# Sign-off of one level
# Everything from synthesis to the GDS is rebuilt as needed, then the sign-off
# command and the project's own checks run. On the released block the
# outdoor change is then built on the base and judged the same way, while the
# stricter antenna deck runs on the base's GDS, since neither reads the
# other's results. All of them run even when one fails, and the target fails
# if any did.
signoff-level: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	status=0; \
	signoff run signoff/$(LEVEL).toml --record -j $(THREADS) -D run=$(RUN) || status=1; \
	if [ "$(LEVEL)" = riverain_ilu ]; then \
	  sh scripts/netlist_digest.sh $(RESULTS)/1_synth.v runs/base_netlist.sha256 || status=1; \
	fi; \
	openroad -python -exit scripts/check_floorplan.py $(RESULTS) || status=1; \
	for corner in slow fast; do \
	  SKEW_CORNER=$$corner SKEW_DATABASE=$(RESULTS)/6_final.odb $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	done; \
	openroad -python -exit scripts/hold_share.py $(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory gate-enable || status=1; \
	$(MAKE) --no-print-directory stale-spef || status=1; \
	sh scripts/scan_shift.sh $(RESULTS)/6_final.odb || status=1; \
	sh scripts/four_state.sh $(RESULTS)/6_final.v || status=1; \
	sh scripts/latency.sh || status=1; \
	sh scripts/antenna_strict.sh $(RESULTS)/6_final.gds $(DESIGN_NAME) $(RESULTS)/antenna_strict.lyrdb \
	  > $(RESULTS)/antenna_strict.out 2>&1 & antenna=$$!; \
	if [ "$(LEVEL)" = riverain_ilu ]; then \
	  $(MAKE) --no-print-directory signoff-eco || status=1; \
	fi; \
	wait $$antenna || status=1; \
	cat $(RESULTS)/antenna_strict.out; \
	if [ $$status -ne 0 ]; then echo "signoff $(LEVEL): failed"; exit 1; fi; \
	echo "signoff $(LEVEL): passed"

# Timing of the nets that each repair round read on stale parasitics,
# against sign-off's (make stale-spef)
stale-spef:
	STALE_SIGNOFF=$(CURDIR)/build/signoff/$(LEVEL) $(OPENROAD) scripts/stale_spef_report.tcl 2>&1 \
	  | tee $(RESULTS)/stale_spef.log

# Outdoor hold and transition change, hand-off views
include eco/eco.mk
include flow/views.mk

# Continuous integration
# The model's checks, then for each level side by side the sign-off groups
# that need only the sources, the flow through placement with the early
# sign-off run, the floorplan check, latency and the four-state check.
ci: model-check
	@mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory ci-level LEVEL=riverain_ilu_lanes4 THREADS=$(LANES4_THREADS) \
	  > build/ci_riverain_ilu_lanes4.log 2>&1 & lanes4=$$!; \
	$(MAKE) --no-print-directory ci-level LEVEL=riverain_ilu THREADS=$(BASE_THREADS) || status=1; \
	wait $$lanes4 || status=1; \
	cat build/ci_riverain_ilu_lanes4.log; \
	if [ $$status -ne 0 ]; then echo "ci: failed"; exit 1; fi; \
	echo "ci: passed"

ci-level:
	signoff run signoff/$(LEVEL).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/ci/$(LEVEL)/function
	$(MAKE) --no-print-directory place
	if [ "$(LEVEL)" = riverain_ilu ]; then \
	  sh scripts/netlist_digest.sh $(RESULTS)/1_synth.v runs/base_netlist.sha256; \
	fi
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_2_detail_place.odb -j $(THREADS) --out build/ci/$(LEVEL)/early
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)
	sh scripts/latency.sh
	sh scripts/four_state.sh $(RESULTS)/1_synth.v
	@echo "ci $(LEVEL): passed"

# Outdoor hold and transition change

ECO_RUN ?= $(RUN)_eco
export ECO_RESULTS ?= $(CURDIR)/build/flow/$(ECO_RUN)

# Repair settings
# New nets are timed on placement estimates, which run straight through the
# macros, so slew and capacitance are repaired with a margin.
export ECO_SLEW_MARGIN ?= 10
export ECO_CAP_MARGIN ?= 10
# Hold is repaired with 50 ps to spare, because rerouted nets came out up to
# 56 ps short of their estimate at fast in a trial.
export ECO_HOLD_MARGIN ?= 0.05
export ECO_HOLD_BUFFER_PERCENT ?= 3

# Transition repair on extracted wires
# Pins over the limit less the margin get a larger driver or a buffer, and
# the change is extracted again, for at most the given number of passes.
export ECO_SLEW_LIMIT ?= 0.8
export ECO_SLEW_REPAIR_MARGIN ?= 5
export ECO_SLEW_BUFFER ?= sg13g2_buf_8
ECO_SLEW_REPAIR_PASSES ?= 3
ECO_VARS = $(ROUTE_REPAIR_VARS) ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_BUFFER_PERCENT \
	ECO_SLEW_LIMIT ECO_SLEW_REPAIR_MARGIN ECO_SLEW_BUFFER ECO_SLEW_REPAIR_PASSES

.PHONY: eco signoff-eco eco-diagnosis

eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/ECO.settings: FORCE
	@mkdir -p $(ECO_RESULTS)
	@printf '%s\n' $(foreach name,$(COMMON_VARS) $(ECO_VARS),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "settings of ECO changed"; fi

# Patch the constraints in a copy
# The copy of repair.sdc reads the patched func.sdc beside it.
ECO_SDCS = $(ECO_RESULTS)/func.sdc $(ECO_RESULTS)/shift.sdc $(ECO_RESULTS)/repair.sdc

$(ECO_RESULTS)/func.sdc $(ECO_RESULTS)/shift.sdc: $(ECO_RESULTS)/%.sdc: flow/%.sdc eco/%.sdc.patch
	@mkdir -p $(ECO_RESULTS)
	patch --quiet --no-backup-if-mismatch --reject-file=- -o $@ flow/$*.sdc eco/$*.sdc.patch

$(ECO_RESULTS)/repair.sdc: flow/repair.sdc
	@mkdir -p $(ECO_RESULTS)
	cp flow/repair.sdc $@

# Extract each routed input in a session of its own
# Extraction rewrites the routed wires, so the repair session reads a SPEF.
$(ECO_RESULTS)/base.spef: $(RESULTS)/6_final.odb eco/extract.tcl $(STAGE_COMMON)
	@mkdir -p $(ECO_RESULTS)
	ECO_INPUT=$< ECO_SPEF=$@ $(OPENROAD) eco/extract.tcl 2>&1 | tee $(ECO_RESULTS)/base_extract.log

$(ECO_RESULTS)/7_1_eco.spef $(ECO_RESULTS)/7_2_eco.spef: $(ECO_RESULTS)/%.spef: $(ECO_RESULTS)/%.odb eco/extract.tcl $(STAGE_COMMON)
	ECO_INPUT=$< ECO_SPEF=$@ $(OPENROAD) eco/extract.tcl 2>&1 | tee $(ECO_RESULTS)/$*_extract.log

# Repair, reroute and fill in two rounds
# The first round times the nets that it changes on placement estimates, so
# a second round on its extraction mends what the new routes missed.
ECO_DEPENDS = eco/session.tcl flow/reroute.tcl flow/scan_setup.tcl $(ECO_SDCS) $(STAGE_COMMON) $(ECO_RESULTS)/ECO.settings

$(ECO_RESULTS)/7_1_eco.odb: $(RESULTS)/6_final.odb $(ECO_RESULTS)/base.spef eco/eco.tcl $(ECO_DEPENDS)
	ECO_INPUT=$< ECO_SPEF=$(ECO_RESULTS)/base.spef ECO_OUTPUT=7_1_eco \
	  $(OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_RESULTS)/7_1_eco.log

$(ECO_RESULTS)/7_2_eco.odb: $(ECO_RESULTS)/7_1_eco.odb $(ECO_RESULTS)/7_1_eco.spef eco/eco.tcl $(ECO_DEPENDS)
	ECO_INPUT=$< ECO_SPEF=$(ECO_RESULTS)/7_1_eco.spef ECO_OUTPUT=7_2_eco \
	  $(OPENROAD) eco/eco.tcl 2>&1 | tee $(ECO_RESULTS)/7_2_eco.log

# Mend transitions on the extracted wires of the last round
# Each pass stops early when no pin is over the target. The target then
# fails if a pin is still over the limit on the last extraction.
$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_RESULTS)/7_2_eco.odb $(ECO_RESULTS)/7_2_eco.spef eco/slew_repair.tcl $(ECO_DEPENDS)
	rm -f $(ECO_RESULTS)/7_3_slew_*
	input=7_2_eco; \
	for pass in $$(seq $(ECO_SLEW_REPAIR_PASSES)); do \
	  ECO_INPUT=$(ECO_RESULTS)/$$input.odb ECO_SPEF=$(ECO_RESULTS)/$$input.spef ECO_OUTPUT=7_3_slew_$$pass \
	    $(OPENROAD) eco/slew_repair.tcl 2>&1 | tee $(ECO_RESULTS)/7_3_slew_$$pass.log || exit 1; \
	  [ -f $(ECO_RESULTS)/7_3_slew_$$pass.odb ] || break; \
	  ECO_INPUT=$(ECO_RESULTS)/7_3_slew_$$pass.odb ECO_SPEF=$(ECO_RESULTS)/7_3_slew_$$pass.spef \
	    $(OPENROAD) eco/extract.tcl 2>&1 | tee $(ECO_RESULTS)/7_3_slew_$${pass}_extract.log || exit 1; \
	  input=7_3_slew_$$pass; \
	done; \
	ECO_INPUT=$(ECO_RESULTS)/$$input.odb ECO_SPEF=$(ECO_RESULTS)/$$input.spef ECO_OUTPUT=6_final ECO_SLEW_CHECK=1 \
	  $(OPENROAD) eco/slew_repair.tcl 2>&1 | tee $(ECO_RESULTS)/6_final_slew_check.log || exit 1; \
	for kind in odb def v; do cp $(ECO_RESULTS)/$$input.$$kind $(ECO_RESULTS)/6_final.$$kind; done

# Diagnose the pins near the transition limit on each extraction
# Each table names the step that made each pin's net (eco.tcl records them).
ECO_DIAGNOSIS_THRESHOLD ?= 0.76
eco-diagnosis: $(ECO_RESULTS)/6_final.odb scripts/slew_diagnosis.tcl
	made=""; \
	for stage in 7_1_eco 7_2_eco $$(cd $(ECO_RESULTS) && ls 7_3_slew_*.made 2>/dev/null | sed 's/\.made$$//' | sort); do \
	  [ -f $(ECO_RESULTS)/$$stage.spef ] || continue; \
	  made="$$made $$stage=$(ECO_RESULTS)/$$stage.made"; \
	  DIAG_DATABASE=$(ECO_RESULTS)/$$stage.odb DIAG_SPEF=$(ECO_RESULTS)/$$stage.spef DIAG_SDC=$(ECO_RESULTS)/func.sdc \
	    DIAG_THRESHOLD=$(ECO_DIAGNOSIS_THRESHOLD) \
	    DIAG_MADE="$$made" DIAG_REPORT=$(ECO_RESULTS)/$$stage.slew.txt \
	    $(OPENROAD) scripts/slew_diagnosis.tcl 2>&1 | tee $(ECO_RESULTS)/$${stage}_diagnosis.log || exit 1; \
	done

# Stream the GDS
# KLayout reads the LEF paths in the .lyt relative to the DEF's folder, so
# the ECO gets a .lyt of its own.
$(ECO_RESULTS)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(ECO_RESULTS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(ECO_RESULTS) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_RESULTS)/6_final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(ECO_RESULTS)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_RESULTS)/6_final_gds.log

# Link the base's floorplan and placement stages
# check_floorplan.py reads them, and the chains of 6_final.odb, from one folder.
$(ECO_RESULTS)/2_5_pdn.odb $(ECO_RESULTS)/3_2_detail_place.odb: $(ECO_RESULTS)/%.odb: $(RESULTS)/%.odb
	@mkdir -p $(ECO_RESULTS)
	ln -sf $< $@

# Sign-off of the ECO
# Every check runs even when one fails, and the target fails if any did.
signoff-eco: eco $(ECO_RESULTS)/2_5_pdn.odb $(ECO_RESULTS)/3_2_detail_place.odb
	status=0; \
	signoff run signoff/riverain_ilu_eco.toml --record -j $(THREADS) -D base=$(RESULTS) -D eco=$(ECO_RESULTS) || status=1; \
	openroad -python -exit scripts/check_frozen_layout.py $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb || status=1; \
	openroad -python -exit scripts/check_floorplan.py $(ECO_RESULTS) || status=1; \
	for corner in slow fast; do \
	  SKEW_CORNER=$$corner SKEW_DATABASE=$(ECO_RESULTS)/6_final.odb SDC_FILE=$(ECO_RESULTS)/func.sdc \
	    $(OPENROAD) scripts/clock_skew.tcl || status=1; \
	done; \
	openroad -python -exit scripts/hold_share.py $(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory gate-enable GATE_DATABASE=$(ECO_RESULTS)/6_final.odb \
	  GATE_SIGNOFF=$(CURDIR)/build/signoff/$(DESIGN_NAME)_eco GATE_LOGS=$(ECO_RESULTS) || status=1; \
	sh scripts/scan_shift.sh $(ECO_RESULTS)/6_final.odb || status=1; \
	sh scripts/four_state.sh $(ECO_RESULTS)/6_final.v || status=1; \
	sh scripts/latency.sh || status=1; \
	sh scripts/antenna_strict.sh $(ECO_RESULTS)/6_final.gds $(DESIGN_NAME) $(ECO_RESULTS)/antenna_strict.lyrdb || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-eco: failed"; exit 1; fi; \
	echo "signoff-eco: passed"

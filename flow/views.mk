# Hand-off views
# The indoor part ships on the base revision and the outdoor part on the
# ECO, so both sets are built by the same rules from a folder with the routed
# database, GDS and netlist, and from that revision's constraints by mode.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift

BASE_RESULTS ?= $(RESULTS)
BASE_FUNC_SDC ?= $(CURDIR)/flow/func.sdc
BASE_SHIFT_SDC ?= $(CURDIR)/flow/shift.sdc

OUTDOOR_RESULTS ?= $(ECO_RESULTS)
OUTDOOR_FUNC_SDC ?= $(ECO_RESULTS)/func.sdc
OUTDOOR_SHIFT_SDC ?= $(ECO_RESULTS)/shift.sdc

LANES4_RESULTS ?= $(CURDIR)/build/flow/lanes4

# Sign-off report that each set's timing is held to
BASE_TIMING_REFERENCE ?= $(CURDIR)/build/signoff/$(DESIGN_NAME)/report.json
OUTDOOR_TIMING_REFERENCE ?= $(CURDIR)/build/signoff/$(DESIGN_NAME)_eco/report.json
LANES4_TIMING_REFERENCE ?= $(CURDIR)/build/signoff/riverain_ilu_lanes4/report.json

VIEW_SCRIPTS = flow/views.tcl flow/extract.tcl

# Rules of one view set: revision, database folder, func SDC, shift SDC,
# sign-off report
define view_set
$(1)_VIEWS = $(VIEWS_DIR)/$(1)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(1)/$(DESIGN_NAME).v \
	$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).lef: $(2)/6_final.odb $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_JOB=abstract VIEW_DATABASE=$(2)/6_final.odb VIEWS_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(@D)/abstract.log

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_%.spef: $(2)/6_final.odb $(3) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_JOB=$$* VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(3) VIEWS_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(@D)/timing_$$*.log

# One SDC for each mode and corner, since the mean clock arrival that the
# port budgets count from differs by corner. It is read from that corner's
# SPEF, as handed off.
$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_func_%.sdc: $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_%.spef $(2)/6_final.odb $(3) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_JOB=func VIEW_CORNER=$$* VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(3) VIEWS_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(@D)/constraints_func_$$*.log

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_shift_%.sdc: $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_%.spef $(2)/6_final.odb $(4) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_JOB=shift VIEW_CORNER=$$* VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(4) VIEWS_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(@D)/constraints_shift_$$*.log

# Read the set back as the chip would, against its own database
views-$(1)-check: $$($(1)_VIEWS) scripts/check_views.tcl
	VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEW_DATABASE=$(2)/6_final.odb \
	  $$(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/check_views.log

# Time the netlist, SPEF and SDC flat against the layout's sign-off, and the
# Liberty model against the same boundary paths, one corner and job a session
views-$(1)-timing: $$($(1)_VIEWS) scripts/time_views.tcl
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  for job in $(VIEW_MODES) ports; do \
	    VIEWS_OUT=$(VIEWS_DIR)/$(1) TIME_CORNER=$$$$corner TIME_JOB=$$$$job TIME_REFERENCE=$(5) \
	      $$(OPENROAD) scripts/time_views.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/time_$$$${corner}_$$$$job.log || status=1; \
	  done; \
	done; \
	grep -h "^FAIL" $(foreach corner,$(VIEW_CORNERS),$(foreach job,$(VIEW_MODES) ports,$(VIEWS_DIR)/$(1)/time_$(corner)_$(job).log)) || true; \
	exit $$$$status

views-$(1): views-$(1)-check views-$(1)-timing
endef

$(eval $(call view_set,base,$(BASE_RESULTS),$(BASE_FUNC_SDC),$(BASE_SHIFT_SDC),$(BASE_TIMING_REFERENCE)))
$(eval $(call view_set,outdoor,$(OUTDOOR_RESULTS),$(OUTDOOR_FUNC_SDC),$(OUTDOOR_SHIFT_SDC),$(OUTDOOR_TIMING_REFERENCE)))
$(eval $(call view_set,lanes4,$(LANES4_RESULTS),$(BASE_FUNC_SDC),$(BASE_SHIFT_SDC),$(LANES4_TIMING_REFERENCE)))

# Read the fast SPEF at slow, which the timing read-back must refuse
views-timing-wrong-spef: $(base_VIEWS) scripts/time_views.tcl
	VIEWS_OUT=$(VIEWS_DIR)/base TIME_CORNER=slow TIME_JOB=func TIME_REFERENCE=$(BASE_TIMING_REFERENCE) \
	  TIME_SPEF=$(VIEWS_DIR)/base/$(DESIGN_NAME)_fast.spef \
	  $(OPENROAD) scripts/time_views.tcl 2>&1 | tee $(VIEWS_DIR)/base/time_wrong_spef.log; \
	status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL setup func slow" $(VIEWS_DIR)/base/time_wrong_spef.log; then \
	  echo "views: the fast SPEF passed at slow"; exit 1; \
	fi; \
	echo "views: the fast SPEF was refused at slow"

.PHONY: views views-base views-outdoor views-lanes4 views-base-check views-outdoor-check views-lanes4-check views-base-timing views-outdoor-timing views-lanes4-timing views-timing-wrong-spef
views: views-base views-outdoor views-lanes4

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

VIEW_SCRIPTS = flow/views.tcl flow/extract.tcl

# Rules of one view set: revision, database folder, func SDC, shift SDC
define view_set
$(1)_VIEWS = $(VIEWS_DIR)/$(1)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(1)/$(DESIGN_NAME).v \
	$(VIEWS_DIR)/$(1)/$(DESIGN_NAME).lef \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(corner).lib $(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_$(mode).sdc)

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

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_func.sdc: $(2)/6_final.odb $(3) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_JOB=func VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(3) VIEWS_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(@D)/constraints_func.log

$(VIEWS_DIR)/$(1)/$(DESIGN_NAME)_shift.sdc: $(2)/6_final.odb $(4) $(VIEW_SCRIPTS)
	@mkdir -p $$(@D)
	VIEW_JOB=shift VIEW_DATABASE=$(2)/6_final.odb VIEW_SDC=$(4) VIEWS_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl 2>&1 | tee $$(@D)/constraints_shift.log

# Read the set back as the chip would, against its own database
views-$(1)-check: $$($(1)_VIEWS) scripts/check_views.tcl
	VIEWS_OUT=$(VIEWS_DIR)/$(1) VIEW_DATABASE=$(2)/6_final.odb \
	  $$(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(VIEWS_DIR)/$(1)/check_views.log

views-$(1): views-$(1)-check
endef

$(eval $(call view_set,base,$(BASE_RESULTS),$(BASE_FUNC_SDC),$(BASE_SHIFT_SDC)))
$(eval $(call view_set,outdoor,$(OUTDOOR_RESULTS),$(OUTDOOR_FUNC_SDC),$(OUTDOOR_SHIFT_SDC)))

.PHONY: views views-base views-outdoor views-base-check views-outdoor-check
views: views-base views-outdoor

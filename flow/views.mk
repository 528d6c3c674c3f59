# Hand-off views, each timing view in a session with one corner loaded
VIEWS_DIR = $(CURDIR)/build/views
views: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	for corner in slow typ fast; do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/views_$$corner.log || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds


# ------------------------------------------------------------------
# handoff.mk
# Committed hand-off views and their port timing check
# ------------------------------------------------------------------

HANDOFF_DIR := handoff

.PHONY: handoff check-views

# VIEW_DIR and VIEW_SMALL come from route.mk, which is read after this file,
# so they appear in recipes only.
handoff: views  ## copy the built LEF, Liberty models and SDC files into handoff/
	@mkdir -p $(HANDOFF_DIR)
	@for file in $(VIEW_SMALL); do cp $(VIEW_DIR)/$$file $(HANDOFF_DIR)/$$file; done
	@ls -l $(HANDOFF_DIR)

check-views: views  ## port timing of a top built from LEF, Liberty and SDC against the block
	@THREADS=$(THREADS) BUILD_DIR=$(BUILD_DIR) tclsh scripts/check_views.tcl

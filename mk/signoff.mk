# ------------------------------------------------------------------
# signoff.mk
# Full build, sign-off run and the project's own checks
# ------------------------------------------------------------------

SIGNOFF_OUT    := build/signoff/$(DESIGN)
OWN_CHECKS_DIR := build/own_checks

.PHONY: signoff own-checks

# The sign-off run and the own checks both run whatever the other finds, and
# the target fails if either does.
signoff: synth place cts route route-eco final gds views  ## every stage to GDS and views, then signoff run and the own checks
	@mkdir -p $(OWN_CHECKS_DIR)
	@status=0; \
	    signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) 2>&1 | tee $(OWN_CHECKS_DIR)/signoff_run.log || status=1; \
	    tclsh scripts/own_checks.tcl 2>&1 | tee $(OWN_CHECKS_DIR)/own_checks.log || status=1; \
	    echo ""; \
	    echo "signoff run:  $$(grep -E '^SIGNOFF ' $(OWN_CHECKS_DIR)/signoff_run.log | tail -n 1)"; \
	    echo "own checks:   $$(grep -E '^OWN CHECKS ' $(OWN_CHECKS_DIR)/own_checks.log | tail -n 1)"; \
	    exit $$status

own-checks:  ## the project's own checks on what is built, against signoff/pending
	@tclsh scripts/own_checks.tcl

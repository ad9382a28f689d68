# ------------------------------------------------------------------
# signoff.mk
# Full build, sign-off run and the project's own checks
# ------------------------------------------------------------------

SIGNOFF_OUT    := build/signoff/$(DESIGN)
OWN_CHECKS_DIR := build/own_checks

.PHONY: signoff own-checks power-breakdown path-groups

# The sign-off run and the own checks both run whatever the other finds,
# and the target fails if either does.
signoff: synth place cts route route-eco final gds views  ## GDS and views, then signoff run and the own checks
	@mkdir -p $(OWN_CHECKS_DIR)
	@status=0; \
	    signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT) > $(OWN_CHECKS_DIR)/signoff_run.log 2>&1 || status=1; \
	    cat $(OWN_CHECKS_DIR)/signoff_run.log; \
	    tclsh scripts/own_checks.tcl 2>&1 | tee $(OWN_CHECKS_DIR)/own_checks.log || status=1; \
	    echo ""; \
	    echo "signoff run $(DESIGN):  $$(grep -E '^SIGNOFF ' $(OWN_CHECKS_DIR)/signoff_run.log | tail -n 1)"; \
	    echo "own checks $(DESIGN):   $$(grep -E '^OWN CHECKS ' $(OWN_CHECKS_DIR)/own_checks.log | tail -n 1)"; \
	    exit $$status

own-checks:  ## the project's own checks on what is built, against signoff/pending
	@tclsh scripts/own_checks.tcl

# ------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------

# Reports on what is built, for later power and timing work. Neither judges
# anything. The power breakdown reads the power table of the last sign-off
# run, so it comes after make signoff.
REPORT_RUN := THREADS=2 BUILD_DIR=$(BUILD_DIR) openroad -no_init -no_splash -threads 2 -exit

power-breakdown:  ## workload power by unit, history and tap nets and clock part, from the last sign-off run
	@mkdir -p $(BUILD_DIR)/logs
	@$(REPORT_RUN) scripts/power_breakdown.tcl > $(BUILD_DIR)/logs/power_breakdown.log 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/logs/power_breakdown.log; exit 1; }
	@echo "report: $(BUILD_DIR)/reports/power_breakdown.rpt"

path-groups:  ## setup and hold slack by path group and the history's clock lead, on the final database and SPEF
	@mkdir -p $(BUILD_DIR)/logs
	@$(REPORT_RUN) scripts/report_path_groups.tcl > $(BUILD_DIR)/logs/path_groups.log 2>&1 \
	    || { tail -n 30 $(BUILD_DIR)/logs/path_groups.log; exit 1; }
	@echo "report: $(BUILD_DIR)/reports/path_groups.rpt"

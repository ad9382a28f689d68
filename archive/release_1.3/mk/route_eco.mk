# ------------------------------------------------------------------
# route_eco.mk
# Change 1 in metal: layout, GDS and views
# ------------------------------------------------------------------

# The change starts from the base's final database and writes its own in
# ECO_DIR, where views.tcl and the GDS recipe find it as they find the
# base's.
ECO_CHANGE_FILE := $(ECO_PATCH_DIR)/change.tcl
ECO_FINAL_ODB   := $(ECO_DIR)/6_final.odb
ECO_RUN         := THREADS=$(THREADS) BUILD_DIR=$(ECO_DIR) openroad -no_init -no_splash -exit
ECO_EQUIV_OUT   := build/signoff/$(DESIGN)_eco_edit

ECO_METAL_INPUTS := $(FINAL_ODB) $(BUILD_DIR)/6_final.spef $(ECO_CHANGE_FILE) flow/eco_metal.tcl \
    flow/spare_plan.tcl $(ROUTE_TCL) constraints/func.sdc constraints/shift.sdc \
    $(ECO_SYNTH_NETLIST) $(ECO_SRC_DIR)/design.json

# ------------------------------------------------------------------
# Final database of the change
# ------------------------------------------------------------------

STAMP_DIR := $(ECO_STAMP_DIR)
$(eval $(call content_stamp,eco-metal,$(ECO_METAL_INPUTS),$(ROUTE_TOOL) $(shell signoff --version 2>&1 | head -n 1)))
STAMP_DIR := $(BASE_STAMP_DIR)

$(BUILD_DIR)/6_final.spef: $(FINAL_ODB)

# The edited netlist is proved against the patched RTL before any routing,
# since a register held inverted is the kind of point a proof can leave open.
$(ECO_FINAL_ODB): $(ECO_STAMP_DIR)/eco-metal.sha256
	@mkdir -p $(ECO_LOGS) $(ECO_DIR)/reports
	@rm -f $@
	@echo "eco-metal: edit, log in $(ECO_LOGS)/7_1_eco_edit.log"
	@ECO_STEP=edit ECO_ODB=$(FINAL_ODB) ECO_CHANGE=$(ECO_CHANGE_FILE) \
	    $(ECO_RUN) flow/eco_metal.tcl > $(ECO_LOGS)/7_1_eco_edit.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/7_1_eco_edit.log; exit 1; }
	@echo "eco-metal: equiv of the edited netlist, log in $(ECO_LOGS)/7_1_eco_equiv.log"
	@signoff run signoff/$(DESIGN)_eco.toml --only equiv -D stage=7_1_eco_edit --out $(ECO_EQUIV_OUT) \
	    > $(ECO_LOGS)/7_1_eco_equiv.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/7_1_eco_equiv.log; exit 1; }
	@grep -q -E '^PASS +equiv' $(ECO_LOGS)/7_1_eco_equiv.log \
	    || { tail -n 30 $(ECO_LOGS)/7_1_eco_equiv.log; echo "eco-metal: equiv did not pass"; exit 1; }
	@echo "eco-metal: route, splice and timing, log in $(ECO_LOGS)/7_2_eco_route.log"
	@ECO_STEP=finish ECO_ODB=$(FINAL_ODB) \
	    $(ECO_RUN) flow/eco_metal.tcl > $(ECO_LOGS)/7_2_eco_route.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/7_2_eco_route.log; rm -f $@; exit 1; }
	@grep -h "^Stage " $(ECO_LOGS)/7_1_eco_edit.log $(ECO_LOGS)/7_2_eco_route.log

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_FINAL_ODB)

# ------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------

STAMP_DIR := $(ECO_STAMP_DIR)
$(eval $(call content_stamp,eco-gds,$(ECO_DIR)/6_final.def flow/gds.py $(GDS_TECH) $(GDS_LEFS) $(GDS_CELLS),$(GDS_EMPTY) $(shell klayout -v)))
STAMP_DIR := $(BASE_STAMP_DIR)

$(ECO_DIR)/6_final.gds: $(ECO_STAMP_DIR)/eco-gds.sha256
	@echo "eco-gds: log in $(ECO_LOGS)/7_3_gds.log"
	@klayout -zz -r flow/gds.py \
	    -rd tech_file=$(GDS_TECH) \
	    -rd def_file=$(ECO_DIR)/6_final.def \
	    -rd lef_files=$(subst $(space),$(comma),$(GDS_LEFS)) \
	    -rd gds_files=$(subst $(space),$(comma),$(GDS_CELLS)) \
	    -rd top=$(DESIGN) \
	    -rd 'allow_empty=$(GDS_EMPTY)' \
	    -rd gds_file=$@ > $(ECO_LOGS)/7_3_gds.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/7_3_gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(ECO_LOGS)/7_3_gds.log

$(ECO_DIR)/6_final.png: $(ECO_DIR)/6_final.def flow/layout_picture.py
	@klayout -zz -r flow/layout_picture.py -rd def_file=$(ECO_DIR)/6_final.def \
	    -rd lefs=$(subst $(space),$(comma),$(GDS_LEFS)) -rd png=$@ -rd width=1600 \
	    -rd layers=M6,M7 > $(ECO_LOGS)/7_3_picture.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/7_3_picture.log; rm -f $@; exit 1; }
	@echo "picture: $@"

# The changed nets alone, named by the edit's record
$(ECO_DIR)/reports/eco_nets.txt: $(ECO_FINAL_ODB)
	@echo 'set channel [open $(ECO_DIR)/reports/7_1_eco_edit.dict]; puts [join [dict get [read $$channel] nets_changed] \n]' \
	    | tclsh > $@ || { rm -f $@; exit 1; }

$(ECO_DIR)/6_final_change.png: $(ECO_DIR)/6_final.def $(ECO_DIR)/reports/eco_nets.txt flow/eco_picture.py
	@klayout -zz -r flow/eco_picture.py -rd def_file=$(ECO_DIR)/6_final.def \
	    -rd lefs=$(subst $(space),$(comma),$(GDS_LEFS)) -rd nets=$(ECO_DIR)/reports/eco_nets.txt \
	    -rd png=$@ -rd width=1400 > $(ECO_LOGS)/7_3_change_picture.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/7_3_change_picture.log; rm -f $@; exit 1; }
	@echo "picture: $@"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Sessions as for the base's views, on the change's database
ECO_VIEW_DIR   := $(ECO_DIR)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEW_DIR)/,$(VIEW_SMALL) $(DESIGN).v $(DESIGN).spef $(DESIGN).gds)

STAMP_DIR := $(ECO_STAMP_DIR)
$(eval $(call content_stamp,eco-views,$(ECO_FINAL_ODB) flow/views.tcl $(ROUTE_TCL) $(VIEW_MODES:%=constraints/%.sdc),$(ROUTE_TOOL)))
STAMP_DIR := $(BASE_STAMP_DIR)

$(ECO_VIEW_DIR)/$(DESIGN).lef: $(ECO_STAMP_DIR)/eco-views.sha256
	@mkdir -p $(ECO_LOGS) $(ECO_VIEW_DIR)
	@echo "eco-views: logs in $(ECO_LOGS)/7_views_*.log"
	@$(ECO_RUN) flow/views.tcl > $(ECO_LOGS)/7_views.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/7_views.log; rm -f $@; exit 1; }
	@for corner in SS FF; do \
	    VIEW_CORNER=$$corner $(ECO_RUN) flow/views.tcl > $(ECO_LOGS)/7_views_$$corner.log 2>&1 \
	        || { tail -n 30 $(ECO_LOGS)/7_views_$$corner.log; rm -f $@; exit 1; }; \
	done
	@for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode $(ECO_RUN) flow/views.tcl > $(ECO_LOGS)/7_views_$$mode.log 2>&1 \
	        || { tail -n 30 $(ECO_LOGS)/7_views_$$mode.log; rm -f $@; exit 1; }; \
	done

$(ECO_VIEW_DIR)/$(DESIGN).gds: $(ECO_DIR)/6_final.gds
	@mkdir -p $(ECO_VIEW_DIR)
	@cp $< $@

$(filter-out %.lef %.gds,$(ECO_VIEW_FILES)): $(ECO_VIEW_DIR)/$(DESIGN).lef

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: eco-final eco-gds eco-picture eco-change-picture eco-views eco-handoff

eco-final: $(ECO_FINAL_ODB)  ## change 1 in metal on the base's final database, with equiv of the edit

eco-gds: $(ECO_DIR)/6_final.gds  ## GDS of the changed block

eco-picture: $(ECO_DIR)/6_final.png  ## picture of the changed layout

eco-change-picture: $(ECO_DIR)/6_final_change.png  ## picture of the change's rerouted nets alone

eco-views: $(ECO_VIEW_FILES)  ## hand-off views of the changed block
	@for file in $(ECO_VIEW_FILES); do test -s $$file || { echo "eco-views: $$file missing"; exit 1; }; done
	@ls $(ECO_VIEW_DIR)

# The change's LEF is release 1.2's, which its sign-off configuration
# holds it to, so only the Liberty and SDC views are copied.
eco-handoff: eco-views  ## copy the change's Liberty and SDC views into handoff/invert_error/
	@mkdir -p $(HANDOFF_DIR)/invert_error
	@for file in $(filter-out %.lef,$(VIEW_SMALL)); do cp $(ECO_VIEW_DIR)/$$file $(HANDOFF_DIR)/invert_error/$$file; done
	@ls -l $(HANDOFF_DIR)/invert_error

# ------------------------------------------------------------------
# Own checks of the change
# ------------------------------------------------------------------

# A build folder whose name ends in _eco is judged as the change
OWN_CHECKS_ECO := BUILD_DIR=$(ECO_DIR)

.PHONY: eco-own-checks eco-check-views

eco-own-checks:  ## the project's own checks on the change, against signoff/pending
	@$(OWN_CHECKS_ECO) tclsh scripts/own_checks.tcl

eco-check-views: eco-views  ## port timing of a top built from the change's views against the changed block
	@THREADS=$(THREADS) BUILD_DIR=$(ECO_DIR) tclsh scripts/check_views.tcl

# ------------------------------------------------------------------
# place.mk
# Floorplan, grid, scan swap and placement stages
# ------------------------------------------------------------------

THREADS       ?= 12
PLACE_NETLIST := $(BUILD_DIR)/synth/$(DESIGN).synth.v
PLACE_LOGS    := $(BUILD_DIR)/logs
PLACE_SDC     := constraints/func.sdc
PLACE_TCL     := flow/place_common.tcl flow/common.tcl
PLACE_TOOL    := $(shell openroad -version)

# One OpenROAD session a stage: name, previous database, script. A stage's
# NAME_extra lists further scripts that it runs.
3_2_global_place_extra := flow/spares.tcl flow/spare_plan.tcl flow/place_fences.tcl
PLACE_STAGES := \
    2_1_floorplan:$(PLACE_NETLIST):floorplan \
    2_2_macro_place:$(BUILD_DIR)/2_1_floorplan.odb:macro_place \
    2_3_pin_place:$(BUILD_DIR)/2_2_macro_place.odb:pin_place \
    2_4_tapcell:$(BUILD_DIR)/2_3_pin_place.odb:tapcell \
    2_5_pdn:$(BUILD_DIR)/2_4_tapcell.odb:pdn \
    3_1_scan_swap:$(BUILD_DIR)/2_5_pdn.odb:scan_swap \
    3_2_global_place:$(BUILD_DIR)/3_1_scan_swap.odb:global_place \
    3_3_resize:$(BUILD_DIR)/3_2_global_place.odb:resize \
    3_4_detail_place:$(BUILD_DIR)/3_3_resize.odb:detail_place

define place_stage
$(eval $(call content_stamp,$(1),$(2) flow/$(3).tcl $(PLACE_TCL) $(PLACE_SDC) $($(1)_extra),$(PLACE_TOOL)))

$(BUILD_DIR)/$(1).odb: $(STAMP_DIR)/$(1).sha256
	@mkdir -p $(PLACE_LOGS)
	@echo "$(3): log in $(PLACE_LOGS)/$(1).log"
	@THREADS=$(THREADS) NETLIST=$(PLACE_NETLIST) \
	    openroad -no_init -no_splash -exit flow/$(3).tcl > $(PLACE_LOGS)/$(1).log 2>&1 \
	    || { tail -n 30 $(PLACE_LOGS)/$(1).log; rm -f $$@; exit 1; }
	@grep -h "^Stage " $(PLACE_LOGS)/$(1).log
endef

$(foreach stage,$(PLACE_STAGES),$(eval $(call place_stage,$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))))))

# detail_place.tcl draws the picture with this script
$(BUILD_DIR)/3_4_detail_place.odb: flow/layout_picture.py

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

.PHONY: floorplan global-place place check-floorplan

floorplan: $(BUILD_DIR)/2_5_pdn.odb  ## outline, macros, pins, taps and power grid

global-place: $(BUILD_DIR)/3_2_global_place.odb  ## floorplan, scan swap and global placement with scan chains

place: $(BUILD_DIR)/3_4_detail_place.odb  ## resized, legal, setup-repaired placement with its picture

# The check reads the newest placed database there is
check-floorplan:  ## placed database held to the floorplan and scan targets
	@odb=$$(ls -t $(wildcard $(BUILD_DIR)/3_4_detail_place.odb $(BUILD_DIR)/3_2_global_place.odb) /dev/null | head -n 1); \
	    test "$$odb" != /dev/null || odb=; \
	    test -n "$$odb" || { echo "check-floorplan: no placed database in $(BUILD_DIR)"; exit 1; }; \
	    PLACED_ODB=$$odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

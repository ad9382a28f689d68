# ------------------------------------------------------------------
# pictures.mk
# Floorplan and congestion pictures of the routed block
# ------------------------------------------------------------------

PICTURE_LEFS      = $(subst $(space),$(comma),$(GDS_LEFS))
FLOORPLAN_REPORT := $(BUILD_DIR)/reports/2_1_floorplan.rpt
USAGE_MAP        := $(BUILD_DIR)/reports/5_1_usage_map.tsv

.PHONY: floorplan-picture congestion-picture

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

$(BUILD_DIR)/6_final_floorplan.png: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/2_1_floorplan.odb flow/floorplan_picture.py
	@mkdir -p $(ROUTE_LOGS)
	@klayout -zz -r flow/floorplan_picture.py -rd def_file=$(BUILD_DIR)/6_final.def \
	    -rd lefs=$(PICTURE_LEFS) -rd floorplan_report=$(FLOORPLAN_REPORT) -rd png=$@ -rd width=1200 \
	    > $(ROUTE_LOGS)/6_4_floorplan_picture.log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/6_4_floorplan_picture.log; rm -f $@; exit 1; }
	@echo "picture: $@"

floorplan-picture: $(BUILD_DIR)/6_final_floorplan.png  ## cells by unit, macros, pins and clock trunk of the final layout

# ------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------

# The route-usage check writes the map, so the picture shows its figure. A
# miss of the check still leaves a whole map; only a check that could not
# run, which prints no verdict, stops the picture.
$(USAGE_MAP): $(BUILD_DIR)/5_1_global_route.odb $(BUILD_DIR)/2_1_floorplan.odb scripts/check_route_usage.tcl scripts/route_usage_common.tcl scripts/check_common.tcl
	@mkdir -p $(ROUTE_LOGS)
	@rm -f $@
	@GRT_ODB=$(BUILD_DIR)/5_1_global_route.odb FLOORPLAN_REPORT=$(FLOORPLAN_REPORT) ROUTE_USAGE_MAP=$@ \
	    openroad -no_init -no_splash -threads 2 -exit scripts/check_route_usage.tcl \
	    > $(ROUTE_LOGS)/5_1_usage_map.log 2>&1 || true
	@tail -n 1 $(ROUTE_LOGS)/5_1_usage_map.log | grep -q -E '^route_usage  (PASS|FAIL)$$' \
	    || { tail -n 30 $(ROUTE_LOGS)/5_1_usage_map.log; rm -f $@; exit 1; }
	@grep -h "over the five columns:" $(ROUTE_LOGS)/5_1_usage_map.log

$(BUILD_DIR)/5_1_congestion.png: $(USAGE_MAP) flow/congestion_picture.py
	@klayout -zz -r flow/congestion_picture.py -rd map=$(USAGE_MAP) -rd png=$@ -rd width=1200 \
	    > $(ROUTE_LOGS)/5_1_congestion_picture.log 2>&1 \
	    || { tail -n 30 $(ROUTE_LOGS)/5_1_congestion_picture.log; rm -f $@; exit 1; }
	@echo "picture: $@"

congestion-picture: $(BUILD_DIR)/5_1_congestion.png  ## global-route usage map per GCell and layer

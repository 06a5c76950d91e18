# Physical flow of scp_tile and scp_top, from synthesis to detailed placement

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3
PYTHON_EXE ?= python3
THREADS := 8

TILE_DIR := build/scp_tile
TOP_DIR := build/scp_top
LIB_DIR := $(TILE_DIR)/lib

design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

# Run one stage, keep its log and add its wall time to the level's record.
define stage
	@mkdir -p $(dir $@)logs $(dir $@)reports
	@start=$$(date +%s); \
	if ! ( $(2) ) > $(dir $@)logs/$(1).log 2>&1; then \
		tail -n 30 $(dir $@)logs/$(1).log; echo "stage $(1) failed, log in $(dir $@)logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(dir $@)times.txt
endef

include flow/common.mk flow/scp_tile.mk flow/scp_top.mk

# The cell libraries of both corners, unpacked once, before steps that read
# them run side by side (.ci/run).
.PHONY: libs
libs: $(FLOW_LIBS) $(FAST_FLOW_LIBS)

# ---------------------------------------------------------------- checks

# The tile through global placement, as CI runs it: the stitched database
# with no constraint that matches nothing, no unconstrained endpoint, no
# illegal macro and no unconnected supply. Only the functional mode is
# checked here, because OpenSTA passes no clock edge through a clock gate
# whose test enable is held at 1, so in shift mode every gated register reads
# as unclocked. The early sign-off run covers the shift mode's constraints.
.PHONY: tile-global-check flow-check-fails
tile-global: tile-global-check
tile-global-check: $(TILE_DIR)/5_2_check.ok

$(TILE_DIR)/5_2_check.ok: $(TILE_DIR)/5_2_stitch.odb flow/scripts/check_global.tcl constraints/scp_tile.func.sdc
	$(call stage,5_2_check,$(tile_env) INPUT_DB=$< CHECK_SDC=constraints/scp_tile.func.sdc \
		$(OPENROAD) -no_splash -exit flow/scripts/check_global.tcl)
	touch $@

# The same check must reject a constraint that names a port the tile lacks.
flow-check-fails: $(TILE_DIR)/5_2_stitch.odb
	@mkdir -p $(TILE_DIR)/logs
	@if $(tile_env) INPUT_DB=$< CHECK_SDC=tests/cases/check_global_unmatched.sdc $(OPENROAD) -no_splash -exit \
			flow/scripts/check_global.tcl > $(TILE_DIR)/logs/check_global_case.log 2>&1; then \
		echo "global placement check passed a constraint that matches nothing"; exit 1; fi
	@grep "FAIL  constraint matches nothing" $(TILE_DIR)/logs/check_global_case.log
	@echo "global placement check rejected the unmatched constraint"

tile_check_env = $(tile_env) MAX_UTIL=$(TILE_TARGET_UTIL) SUPPLY_PIN_LAYER=M6
top_check_env = $(top_env) MAX_UTIL=0.70

.PHONY: floorplan-check floorplan-check-fails top-check
floorplan-check: $(TILE_DIR)/5_2_stitch.odb
	$(tile_check_env) CHECK_DB=$< $(OPENROAD) -python -no_splash -exit flow/scripts/check_floorplan.py

top-check: $(TOP_DIR)/5_3_place.odb
	$(top_check_env) CHECK_DB=$< $(OPENROAD) -python -no_splash -exit flow/scripts/check_floorplan.py

# The check must reject a tile whose capsule pins have left their span.
floorplan-check-fails: $(TILE_DIR)/5_2_stitch.odb
	@mkdir -p $(TILE_DIR)/logs
	INPUT_DB=$< OUTPUT_DB=$(TILE_DIR)/check_case.odb $(OPENROAD) -no_splash -exit \
		tests/cases/floorplan_capsule_pin_east.tcl > $(TILE_DIR)/logs/check_case.log 2>&1
	@if $(tile_check_env) CHECK_DB=$(TILE_DIR)/check_case.odb $(OPENROAD) -python -no_splash -exit \
			flow/scripts/check_floorplan.py > $(TILE_DIR)/logs/check_case.log 2>&1; then \
		echo "floorplan check passed a tile with misplaced capsule pins"; exit 1; fi
	@grep "FAIL  every signal pin" $(TILE_DIR)/logs/check_case.log
	@echo "floorplan check rejected the misplaced capsule pins"

# ---------------------------------------------------------------- pictures

.PHONY: tile-image top-image tile-final-image top-final-image tile-congestion-image top-congestion-image
tile-image: $(TILE_DIR)/5_3_place.png
top-image: $(TOP_DIR)/5_3_place.png
tile-final-image: $(TILE_DIR)/final.png
top-final-image: $(TOP_DIR)/final.png
tile-congestion-image: $(TILE_DIR)/7_1_grt_congestion.png
top-congestion-image: $(TOP_DIR)/7_1_grt_congestion.png

%/final.png: %/final.gds flow/scripts/gds_image.py
	klayout -zz -r flow/scripts/gds_image.py -rd gds=$< -rd out=$@ -rd size=1600 > $*/logs/final_image.log 2>&1

# Each level's own layer adjustments, which set the free tracks
define congestion_image
	INPUT_DB=$(1) OUTPUT_SHAPES=$(2:.png=.boxes) ROUTE_ADJUSTMENTS="$(3)" $(OPENROAD) -python -no_splash -exit \
		flow/scripts/congestion_picture.py > $(dir $(2))logs/congestion_image.log 2>&1 || \
		{ tail -n 5 $(dir $(2))logs/congestion_image.log; exit 1; }
	klayout -zz -r flow/scripts/congestion_image.py -rd shapes=$(2:.png=.boxes) -rd out=$(2) -rd size=1200 \
		>> $(dir $(2))logs/congestion_image.log 2>&1
	@grep -v -e "^swig" -e "ORD-0039" $(dir $(2))logs/congestion_image.log
endef

$(TILE_DIR)/7_1_grt_congestion.png: $(TILE_DIR)/7_1_grt.odb flow/scripts/congestion_picture.py flow/scripts/congestion_image.py
	$(call congestion_image,$<,$@,$(TILE_ROUTE_ADJUSTMENTS))

$(TOP_DIR)/7_1_grt_congestion.png: $(TOP_DIR)/7_1_grt.odb flow/scripts/congestion_picture.py flow/scripts/congestion_image.py
	$(call congestion_image,$<,$@,$(TOP_ROUTE_ADJUSTMENTS))

%/5_3_place.png: %/5_3_place.odb flow/scripts/picture_shapes.py flow/scripts/image.py
	INPUT_DB=$< OUTPUT_SHAPES=$*/5_3_place.shapes $(OPENROAD) -python -no_splash -exit \
		flow/scripts/picture_shapes.py > $*/logs/image.log 2>&1
	klayout -zz -r flow/scripts/image.py -rd shapes=$*/5_3_place.shapes -rd out=$@ -rd size=1200 >> $*/logs/image.log 2>&1

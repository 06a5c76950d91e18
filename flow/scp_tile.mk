# scp_tile: settings by stage, then the stages

TILE_JSON ?= designs/scp_tile.json
TILE_FILES = $(call design_files,$(TILE_JSON))

# floorplan: the core side is set once here and the outline follows from it.
# The core is 323 rows (87.21 um) square, sized from the routed tile of the
# first full pass: its 4,687 um2 of cells with taps read 61.6% of it, with
# about 100 um2 of room for repair before 63% (plan, "Changes after the
# first full pass", C4). The first outline, an 88 um core, read 60.72%.
TILE_CORE_UM := 87.21
TILE_CORE_MARGIN_UM := 1.08
TILE_TARGET_UTIL := 0.62
TILE_OUTLINE_UM := $(shell echo "$(TILE_CORE_UM) + 2 * $(TILE_CORE_MARGIN_UM)" | bc)

# pins: capsule pins on the west edge and descriptor and completion pins on
# the east edge, both within this distance of the north-west and north-east corners
TILE_SIDE_PIN_SPAN_UM := 20

# abstract: the strip along each pin edge, on that edge's pin layer, in
# which the tile's abstract blocks only the tile's own shapes (its core
# margin, where there are no cells)
TILE_PIN_STRIP_UM := $(TILE_CORE_MARGIN_UM)

# power grid: M1 and M2 rails, M5 and M6 strap pairs, pins on M6
TILE_M5_STRAP_OFFSET_UM := 0.3
TILE_M5_STRAP_PITCH_UM := 5.4
TILE_M6_STRAP_OFFSET_UM := 0.513
TILE_M6_STRAP_PITCH_UM := 5.4

# placement: at a target density of 0.70 the cells packed to 80 to 100%
# along the north edge, and detailed routing there did not converge in time
TILE_PLACE_DENSITY := 0.60
# In tile-route-02 most detailed-route violations were still M2 end-of-line
# and spacing at pin access between abutting cells: one free site on each
# side of every cell in legalization.
TILE_PLACE_PAD_SITES := 1

# Electrical repair keeps each net to this many loads: the placement's
# repair left one BUFx5 driving 51 loads over 201 um, which read 729 ps of
# slew against 320 ps once the routed wires were extracted, past what an
# SLVT swap mends (tile-route-08).
TILE_MAX_FANOUT := 24
# Electrical repair after the tree keeps slews 20% under the limit: the
# scan_en tree met the limit there and read 415 ps against 320 ps on the
# routed wires, a BUFx2 on 18 SE pins behind a long wire from the port,
# which an SLVT swap does not mend (tile-route-09).
TILE_REPAIR_SLEW_MARGIN := 20

# scan: four chains on clk, each of at most 1,500 flops
TILE_SCAN_CHAINS := clk:4
TILE_SCAN_MAX_LENGTH := 1500

# The tile's runs are pinned at ten threads: its detailed route is most of
# the build's time (tile-route-07).
TILE_THREADS ?= 10

tile_env = $(common_env) THREADS=$(TILE_THREADS) DESIGN=scp_tile LEVEL_DIR=$(TILE_DIR) \
	SDC=constraints/scp_tile.func.sdc SHIFT_SDC=constraints/scp_tile.shift.sdc \
	MACRO_LEFS="" MACRO_LIBS="" \
	DIE_WIDTH_UM=$(TILE_OUTLINE_UM) DIE_HEIGHT_UM=$(TILE_OUTLINE_UM) CORE_MARGIN_UM=$(TILE_CORE_MARGIN_UM) \
	SIDE_PIN_SPAN_UM=$(TILE_SIDE_PIN_SPAN_UM) MACRO_ROW_HALO_UM=2 MAX_ROUTING_LAYER=M5 \
	PLACE_DENSITY=$(TILE_PLACE_DENSITY) PLACE_PAD_SITES=$(TILE_PLACE_PAD_SITES) SCAN_CHAINS=$(TILE_SCAN_CHAINS) SCAN_MAX_LENGTH=$(TILE_SCAN_MAX_LENGTH) \
	M5_STRAP_OFFSET_UM=$(TILE_M5_STRAP_OFFSET_UM) M5_STRAP_PITCH_UM=$(TILE_M5_STRAP_PITCH_UM) M5_STRAP_PAIR_UM=0.312 \
	M6_STRAP_OFFSET_UM=$(TILE_M6_STRAP_OFFSET_UM) M6_STRAP_PITCH_UM=$(TILE_M6_STRAP_PITCH_UM) \
	PORT_MARGIN_PS=$(TILE_PORT_MARGIN_PS) MAX_FANOUT=$(TILE_MAX_FANOUT) REPAIR_SLEW_MARGIN=$(TILE_REPAIR_SLEW_MARGIN)

# clock tree and routing
TILE_HOLD_MARGIN_PS := 10
# hold margin of the incremental repair on the routed guides
# (route_global_again.tcl)
TILE_GRT_HOLD_MARGIN_PS := 5
# Setup margin on the port paths in the flow's repairs and the ECO: flat
# timing reads a tile's paths a few ps worse inside the cluster than alone,
# and tile-signoff-04 left only +3.1 ps on dsc_ready. The sign-off
# constraints carry no margin.
TILE_PORT_MARGIN_PS := 10
# M2 and M3 keep room for pin access, as at the top. With 0.5 on M2, 0.35
# on M3 and 0.25 above, the tile's first global route needed 13 rounds to
# clear its overflow, and the route after repair did not clear it in 60.
# At 0.45, 0.3 and 0.2, the corner of the capsule and miss-response pins (x
# 13 to 23 um, y 75 to 88 um) had no track to spare: the route after the
# second hold repair, 42 cells, ended with 118 overflow there, one to three
# tracks a cell on every layer, and routability-driven placement found
# nothing to inflate (tile-grt-08). Five points less on each layer.
TILE_ROUTE_ADJUSTMENTS := M2 0.40 M3 0.25 M4 0.15 M5 0.15
# The tree's non-default rules (double spacing on its root nets) come off
# before global routing, as at the top: with them, the incremental route
# after hold repair at the capsule pins' corner dropped them one net at a
# time and began its rounds again after each, seven nets in ten minutes
# without an end (tile-grt-08).
TILE_DROP_CLOCK_NDR := 1

# The detailed router runs to convergence: from tile-grt-04 it reached 0
# violations after seven passes (12,374, 2,682, 2,026, 89, 11, 11, 0) in
# 3 h 19 min on seven threads (run tile-route-06). The tile of the first
# full pass (tile-route-05) was stopped after the first pass.
TILE_DRT_END_ITER := 64

# ECO on the routed tile: cells on paths within this margin of the setup
# limit take their SLVT flavour (eco.tcl). Sign-off of tile-route-06 read
# -49.2 ps on the miss_rsp_data input paths, each through five hold buffers.
TILE_ECO_SETUP_MARGIN_PS := 25

tile_routed_env = $(tile_env) DRT_END_ITER=$(TILE_DRT_END_ITER) ECO_SETUP_MARGIN_PS=$(TILE_ECO_SETUP_MARGIN_PS) FAST_LIBS="$(FAST_FLOW_LIBS)" FAST_MACRO_LIBS="" HOLD_MARGIN_PS=$(TILE_HOLD_MARGIN_PS) GRT_HOLD_MARGIN_PS=$(TILE_GRT_HOLD_MARGIN_PS) DROP_CLOCK_NDR=$(TILE_DROP_CLOCK_NDR) \
	ROUTE_ADJUSTMENTS="$(TILE_ROUTE_ADJUSTMENTS)"

.PHONY: tile-synth tile-floorplan tile-pins tile-pdn tile-global tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-abstract
tile-synth: $(TILE_DIR)/1_synth.v
tile-floorplan: $(TILE_DIR)/2_4_scan.odb
tile-pins: $(TILE_DIR)/3_pins.odb
tile-pdn: $(TILE_DIR)/4_pdn.odb
tile-global: $(TILE_DIR)/5_2_stitch.odb
tile-place: $(TILE_DIR)/5_3_place.odb
tile-cts: $(TILE_DIR)/6_3_cts.odb
tile-grt: $(TILE_DIR)/7_1_grt.odb
tile-route: $(TILE_DIR)/7_2_route.odb
tile-eco: $(TILE_DIR)/7_3_eco.odb
tile-final: $(TILE_DIR)/final.odb
tile-gds: $(TILE_DIR)/final.gds
tile-abstract: $(TILE_DIR)/scp_tile.lef $(TILE_DIR)/scp_tile_SS.lib $(TILE_DIR)/scp_tile_FF.lib $(TILE_DIR)/scp_tile_TT.lib

$(TILE_DIR)/1_synth.v: $(TILE_FILES) $(TILE_JSON) $(SYNTH_LIBS) flow/common.mk flow/scripts/synth.tcl
	$(call stage,1_synth,$(tile_env) RTL_FILES="$(TILE_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
		DFF_LIB=$(lastword $(SYNTH_LIBS)) SYNTH_BLACKBOXES="" CLOCK_PERIOD_PS=1066.6 ADDER_MAP="$(ADDER_MAP)" \
		$(YOSYS) -c flow/scripts/synth.tcl)

$(TILE_DIR)/2_1_floorplan.odb: $(TILE_DIR)/1_synth.v $(FLOW_LIBS) flow/scp_tile.mk flow/scripts/floorplan.tcl flow/scripts/open.tcl
	$(call stage,2_1_floorplan,$(tile_env) $(OPENROAD) -no_splash -exit flow/scripts/floorplan.tcl)

$(TILE_DIR)/2_3_taps.odb: $(TILE_DIR)/2_1_floorplan.odb flow/scripts/taps.tcl
	$(call stage,2_3_taps,$(tile_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/taps.tcl)

$(TILE_DIR)/2_4_scan.odb: $(TILE_DIR)/2_3_taps.odb flow/scripts/scan_swap.py
	$(call stage,2_4_scan,$(tile_env) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -python -no_splash -exit flow/scripts/scan_swap.py)

$(TILE_DIR)/3_pins.odb: $(TILE_DIR)/2_4_scan.odb flow/scripts/pins_tile.py
	$(call stage,3_pins,$(tile_env) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -python -no_splash -exit flow/scripts/pins_tile.py)

$(TILE_DIR)/4_pdn.odb: $(TILE_DIR)/3_pins.odb flow/scripts/pdn_tile.tcl
	$(call stage,4_pdn,$(tile_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/pdn_tile.tcl)

$(TILE_DIR)/5_1_global.odb: $(TILE_DIR)/4_pdn.odb flow/scripts/place_global.tcl
	$(call stage,5_1_global,$(tile_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/place_global.tcl)

$(TILE_DIR)/5_2_stitch.odb: $(TILE_DIR)/5_1_global.odb flow/scripts/scan_stitch.py
	$(call stage,5_2_stitch,$(tile_env) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -python -no_splash -exit flow/scripts/scan_stitch.py)

$(TILE_DIR)/5_3_place.odb: $(TILE_DIR)/5_2_stitch.odb flow/scripts/place_detail.tcl constraints/scp_tile.func.sdc
	$(call stage,5_3_place,$(tile_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/place_detail.tcl)

$(TILE_DIR)/6_1_tree.odb: $(TILE_DIR)/5_3_place.odb flow/scripts/cts.tcl $(FAST_FLOW_LIBS)
	$(call stage,6_1_tree,$(tile_routed_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/cts.tcl)

$(TILE_DIR)/6_2_restitch.odb: $(TILE_DIR)/6_1_tree.odb flow/scripts/scan_stitch.py
	$(call stage,6_2_restitch,$(tile_env) RESTITCH=1 INPUT_DB=$< OUTPUT_DB=$@ \
		$(OPENROAD) -python -no_splash -exit flow/scripts/scan_stitch.py)

$(TILE_DIR)/6_3_cts.odb: $(TILE_DIR)/6_2_restitch.odb flow/scripts/cts_repair.tcl
	$(call stage,6_3_cts,$(tile_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< \
		$(OPENROAD) -no_splash -exit flow/scripts/cts_repair.tcl)

$(TILE_DIR)/7_1_repaired.odb: $(TILE_DIR)/6_3_cts.odb flow/scripts/route_global.tcl
	$(call stage,7_1_grt,$(tile_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/route_global.tcl)

$(TILE_DIR)/7_1_grt.odb: $(TILE_DIR)/7_1_repaired.odb flow/scripts/route_global_again.tcl flow/scripts/scan_links.tcl
	$(call stage,7_1_grt_again,$(tile_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/route_global_again.tcl)

$(TILE_DIR)/7_2_routed.odb: $(TILE_DIR)/7_1_grt.odb flow/scripts/route_detail.tcl flow/scripts/route_detail_procs.tcl
	$(call stage,7_2_route,$(tile_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/route_detail.tcl)

$(TILE_DIR)/7_2_route.odb: $(TILE_DIR)/7_2_routed.odb flow/scripts/route_fill.tcl
	$(call stage,7_2_fill,$(tile_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/route_fill.tcl)

$(TILE_DIR)/7_3_eco.odb: $(TILE_DIR)/7_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_apply.tcl
	$(call stage,7_3_eco,$(tile_routed_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/eco.tcl && \
		$(tile_routed_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/eco_apply.tcl)

$(TILE_DIR)/final.odb: $(TILE_DIR)/7_3_eco.odb flow/scripts/final.tcl
	$(call stage,8_final,$(tile_routed_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/final.tcl)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb flow/scripts/gds.py
	$(call stage,8_gds,$(call gds_stream,scp_tile,$(TILE_DIR),$(CELL_GDS)))

$(TILE_DIR)/scp_tile_%.lib: $(TILE_DIR)/final.odb flow/scripts/abstract.tcl $(call corner_libs,%)
	$(call stage,6_view_$*,$(tile_env) FLOW_LIBS="$(call corner_libs,$*)" CORNER=$* INPUT_DB=$< \
		$(OPENROAD) -no_splash -exit flow/scripts/abstract.tcl)

$(TILE_DIR)/scp_tile.lef: $(TILE_DIR)/scp_tile_SS.lib flow/scripts/abstract_lef.py
	$(call stage,6_lef,$(PYTHON) flow/scripts/abstract_lef.py $(TILE_DIR)/scp_tile.raw.lef \
		$(TILE_DIR)/scp_tile.exact.lef $(TILE_PIN_STRIP_UM) $@)

# Early views from the tile repaired at global route, so that the top can be placed and
# its tree built while the tile is detailed-routed. The top's final runs take
# the views of the routed tile (TILE_VIEWS in the top's settings).
TILE_EARLY_DIR := $(TILE_DIR)/early
.PHONY: tile-early-views
tile-early-views: $(TILE_EARLY_DIR)/scp_tile.lef $(TILE_EARLY_DIR)/scp_tile_SS.lib $(TILE_EARLY_DIR)/scp_tile_FF.lib

$(TILE_EARLY_DIR)/scp_tile_%.lib: $(TILE_DIR)/7_1_repaired.odb flow/scripts/abstract.tcl $(call corner_libs,%)
	@mkdir -p $(TILE_EARLY_DIR)
	$(call stage,6_early_view_$*,$(tile_env) LEVEL_DIR=$(TILE_EARLY_DIR) EARLY_VIEW=1 FLOW_LIBS="$(call corner_libs,$*)" \
		CORNER=$* INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/abstract.tcl)

$(TILE_EARLY_DIR)/scp_tile.lef: $(TILE_EARLY_DIR)/scp_tile_SS.lib flow/scripts/abstract_lef.py
	$(call stage,6_early_lef,$(PYTHON) flow/scripts/abstract_lef.py $(TILE_EARLY_DIR)/scp_tile.raw.lef \
		$(TILE_EARLY_DIR)/scp_tile.exact.lef $(TILE_PIN_STRIP_UM) $@)

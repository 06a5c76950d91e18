# scp_top: settings by stage, then the stages

TOP_JSON ?= designs/scp_top.json
TOP_FILES = $(call design_files,$(TOP_JSON))

# floorplan: a die of whole bump pitches, two rows of four tiles facing the
# spine, and the SRAMs in two facing groups level with columns 2 and 3
TOP_DIE_WIDTH_UM := 450
TOP_DIE_HEIGHT_UM := 300
TOP_CORE_MARGIN_UM := 1.08
# The column pitch is a whole number of M3 and M5 tracks (2,760 of 36 nm,
# 2,070 of 48 nm), as is the first column's place (macros_top.py), so every
# tile stands on both layers' tracks as it did at its own level; it leaves
# channels of 9.99 um between the 89.37 um tiles. The pitch of 100.08 um
# had left 9.92 um channels between the 90.16 um tiles, and 10.71 um, over
# the plan's 10 um, once the tile shrank (top-route-07). At 97.968 um (7.808 um
# channels) the channels' pin zones, where about 300 nets meet the tile
# pins, overflowed on the vertical layers at any adjustment tried
# (top-grt-06). At 100.128 um, off the M3 tracks in x, the detailed router
# found no access point for the corner pin cap_data[0] of the tiles in
# column 0 (DRT-0073, top-build-03).
TILE_COLUMN_PITCH_UM := 99.36
SPINE_HEIGHT_UM := 114
# SRAM groups: a logic column of 20 um between the two macros of a group,
# and each group at least this far from the channel mouths either side of
# the tile column it stands level with, where the tiles' side pins come out
SRAM_COLUMN_UM := 20
SRAM_MOUTH_CLEARANCE_UM := 15

# power grid
TOP_M7_STRAP_PITCH_UM := 10.8

# placement
TOP_PLACE_DENSITY := 0.60
# No free sites beside the cells here: the top's logic sits in the spine and
# at the die's edges, and with one site a side the legalizer could not place
# 175 cells after hold repair (DPL-0036).
TOP_PLACE_PAD_SITES := 0
# Tie cells beside their loads, a buffer on every tile output, and at most
# 150 um of wire between repeaters: in top-grt-13 the stream runs kept
# unbuffered stretches of 180 to 320 um
# The tile's tied outputs get repeaters at most 75 um apart (place_detail.tcl),
# since repair_design leaves a constant net as it is.
TOP_PLACE_REPAIR := SEPARATE_TIES=1 BUFFER_BLOCK_OUTPUTS=scp_tile REPAIR_MAX_WIRE_UM=150 TIED_REPEATER_UM=75
# Electrical repair keeps each net to this many loads, as on the tile: on
# top-route-06 a BUFx10 drove 79 loads and a BUFx5 56 over 50 to 60 um, and
# read 384 and 357 ps of slew against 320 ps once the routed wires were
# extracted (top-signoff-07).
TOP_MAX_FANOUT := 24
# Electrical repair after the tree and at global route keeps slews 20%
# under the limit, for the routed wires, as on the tile (tile-route-09).
TOP_REPAIR_SLEW_MARGIN := 20
# Legalization's reach: with the outer channels blocked, cells that global
# placement left over a tile lie up to 70 um or more from a free row, and
# 217 could not be placed within 60 um (DPL-0036).
TOP_PLACE_REACH_UM := 150

# Stream slices held during global placement (edge_slices.tcl): the edge
# slices alone (edge), or the tile-side slices too (all). Holding the
# tile-side slices above their tiles left 45,798 global-route overflow across
# the SRAM groups (top-grt-10), the edge slices alone 10,369 (top-grt-12).
TOP_EDGE_SLICES ?= edge

# scan: nine core chains of at most 1,500 flops and one pclk chain, so that
# the pclk chain takes pin pair 41 and pairs 42 and 43 stay spare
# (Interface, Scan)
TOP_SCAN_CHAINS := clk:9 pclk:1
TOP_SCAN_MAX_LENGTH := 1500

# The tile's abstract and timing views: the routed tile's, or its early views
# (TILE_VIEWS=$(TILE_DIR)/early) while the tile is still being routed.
TILE_VIEWS ?= $(TILE_DIR)

top_env = $(common_env) DESIGN=scp_top LEVEL_DIR=$(TOP_DIR) \
	SDC=constraints/scp_top.func.sdc SHIFT_SDC=constraints/scp_top.shift.sdc \
	MACRO_LEFS="$(SRAM_LEF) $(TILE_VIEWS)/scp_tile.lef" MACRO_LIBS="$(SRAM_LIB) $(TILE_VIEWS)/scp_tile_SS.lib" \
	DIE_WIDTH_UM=$(TOP_DIE_WIDTH_UM) DIE_HEIGHT_UM=$(TOP_DIE_HEIGHT_UM) CORE_MARGIN_UM=$(TOP_CORE_MARGIN_UM) \
	TILE_COLUMN_PITCH_UM=$(TILE_COLUMN_PITCH_UM) SPINE_HEIGHT_UM=$(SPINE_HEIGHT_UM) \
	SRAM_COLUMN_UM=$(SRAM_COLUMN_UM) SRAM_MOUTH_CLEARANCE_UM=$(SRAM_MOUTH_CLEARANCE_UM) MACRO_ROW_HALO_UM=2 \
	M7_STRAP_PITCH_UM=$(TOP_M7_STRAP_PITCH_UM) MAX_ROUTING_LAYER=M7 PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_PAD_SITES=$(TOP_PLACE_PAD_SITES) PLACE_REACH_UM=$(TOP_PLACE_REACH_UM) $(TOP_PLACE_REPAIR) \
	SCAN_CHAINS="$(TOP_SCAN_CHAINS)" SCAN_MAX_LENGTH=$(TOP_SCAN_MAX_LENGTH) EDGE_SLICES=$(TOP_EDGE_SLICES) REPAIR_SLEW_MARGIN=$(TOP_REPAIR_SLEW_MARGIN) MAX_FANOUT=$(TOP_MAX_FANOUT) \
	SYNC_FIRST_STAGE='(\.meta(\[\d+\])?|\.stage1_n)_reg$$'

# clock tree and routing
# the H-tree from the south-edge port to the tiles, with the register trees
# balanced to the tiles' insertion delay
TOP_CLOCK_TREE := flow/scripts/cts_top.tcl
TOP_HOLD_MARGIN_PS := 10
# M2 is kept for pin access: the tile's detailed route spent most of its
# time on M2 end-of-line and spacing repairs with M2 half full. The
# vertical layers carry the channels, which hold no cells: with 0.4 on M3
# and 0.2 on M5 and M7 the overflow was 44,245 (top-grt-05), with 0.15 and
# 0.05 it was 28,005 (top-grt-06), the rest in the channels' pin zones and
# on the horizontal layers across the SRAM groups, where M6 alone passes
# over the SRAMs.
# M6 takes no adjustment beyond its straps (a pair every 5.4 um, an eighth
# of its tracks): it is the one horizontal layer over the SRAMs and the
# tiles and held 43 of top-grt-16's 54 overflow at 0.1, and it has no pin
# access to keep room for.
TOP_ROUTE_ADJUSTMENTS := M2 0.5 M3 0.15 M4 0.2 M5 0.05 M6 0.0 M7 0.05
# With the streams cut to one slice and the SRAM groups east, 10 rounds left
# 54 overflow (top-grt-16). The top now routes 30 rounds, repairs setup and
# hold on the global routes, and routes again from scratch to no overflow,
# as the tile does; detailed routing starts only from that clean plan and
# runs to convergence. Electrical repair runs there too, and the hold
# repair on the new routes keeps 5 ps of margin, as on the tile. The tree's
# non-default rules are taken off before global routing: where overflow
# remained, the router dropped them net by net and started its rounds again
# after each.
# The hold repair on the new routes keeps 10 ps, and 25 ps on registers
# whose scan input comes from another clock leaf, a port or a tile
# (scan_links.tcl, 1,414 registers): on top-route-06 such links between the
# register tree and other quarters' gated branches went from +10 ps (the
# first route's margin) to -19.9 ps on the new routes, and from -1.9 ps
# after the second route (repaired to 5 ps) to -12.2 ps on the extracted
# wires at FF (top-signoff-07), swings of 10 to 30 ps between routes of the
# same cells. A margin of 25 ps on every register found 11,408 endpoints
# under it, most of them links within one leaf at 15 to 25 ps, which the
# extracted wires read there too (top-signoff-08), and its repair had not
# ended after 20 minutes.
TOP_GRT_HOLD_MARGIN_PS := 10
TOP_GRT_CROSS_LEAF_HOLD_PS := 15
TOP_GRT_SETTINGS := GRT_ROUNDS=30 GRT_ALLOW_CONGESTION=1 GRT_REPAIR=1 GRT_REPAIR_DESIGN=1 GRT_FINAL_REPAIR_DESIGN=1 GRT_HOLD_MARGIN_PS=$(TOP_GRT_HOLD_MARGIN_PS) GRT_CROSS_LEAF_HOLD_PS=$(TOP_GRT_CROSS_LEAF_HOLD_PS) DROP_CLOCK_NDR=1 DRT_END_ITER=64 \
	DRT_BLOCKED_MASTER=scp_tile DRT_BLOCKED_LAYERS="M4 M5"
MACRO_LEFS_scp_top = $(SRAM_LEF) $(TILE_VIEWS)/scp_tile.lef

# ECO on the routed top: SLVT swaps on paths within 25 ps of the setup
# limit and on the drivers of nets over the slew limit (eco.tcl), as on the
# tile. It adds no cell: a hold miss on the extracted wires is left for
# sign-off to report (top-route-05 read -33.6 ps at FF on scan links between
# different tiles' gated clocks, +15.7 ps at global route).
TOP_ECO_SETUP_MARGIN_PS := 25

# The tile's register latencies that the top's tree balances to, at the
# middle of the earliest and the latest: the tile's tree stage gives 287.1 ps
# at SS, near the 281.0 ps that the routed tile's registers see on average
# (hand-off timing of tile-route-09). On the routed tile's extracted wires
# the middle is 248.3 ps, since one register there comes early (204.8 ps):
# balanced to that, the tile's registers would stand some 33 ps after the
# top's on average.
TILE_LATENCY_REPORT ?= $(TILE_DIR)/reports/6_cts.latency.txt

top_routed_env = $(top_env) FAST_LIBS="$(FAST_FLOW_LIBS)" FAST_MACRO_LIBS="$(SRAM_LIB) $(TILE_VIEWS)/scp_tile_FF.lib" \
	HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN_PS) ECO_SETUP_MARGIN_PS=$(TOP_ECO_SETUP_MARGIN_PS) HOLD_MAX_BUFFER_PERCENT=40 HOLD_DELAY_CELLS=1 ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)" $(TOP_GRT_SETTINGS) \
	TILE_LATENCY_REPORT=$(TILE_LATENCY_REPORT)

.PHONY: top-synth top-floorplan top-pins top-pdn top-place top-cts top-grt top-route top-eco top-hold top-final top-gds
top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_4_scan.odb
top-pins: $(TOP_DIR)/3_pins.odb
top-pdn: $(TOP_DIR)/4_pdn.odb
top-place: $(TOP_DIR)/5_3_place.odb
top-cts: $(TOP_DIR)/6_3_cts.odb
top-grt: $(TOP_DIR)/7_1_grt.odb
top-route: $(TOP_DIR)/7_2_route.odb
top-eco: $(TOP_DIR)/7_3_eco.odb
top-final: $(TOP_DIR)/final.odb
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/1_synth.v: $(TOP_FILES) $(TOP_JSON) $(SYNTH_LIBS) flow/common.mk flow/scripts/synth.tcl
	$(call stage,1_synth,$(top_env) RTL_FILES="$(TOP_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
		DFF_LIB=$(lastword $(SYNTH_LIBS)) SYNTH_BLACKBOXES="scp_tile fakeram_256x128" CLOCK_PERIOD_PS=1066.6 ADDER_MAP="$(ADDER_MAP)" \
		MACRO_LIBS="$(SRAM_LIB)" $(YOSYS) -c flow/scripts/synth.tcl)

$(TOP_DIR)/2_1_floorplan.odb: $(TOP_DIR)/1_synth.v $(TILE_VIEWS)/scp_tile.lef $(TILE_VIEWS)/scp_tile_SS.lib \
		flow/scp_top.mk flow/scripts/floorplan.tcl flow/scripts/open.tcl
	$(call stage,2_1_floorplan,$(top_env) $(OPENROAD) -no_splash -exit flow/scripts/floorplan.tcl)

$(TOP_DIR)/2_2_macros.odb: $(TOP_DIR)/2_1_floorplan.odb flow/scripts/macros_top.py
	$(call stage,2_2_macros,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -python -no_splash -exit flow/scripts/macros_top.py)

$(TOP_DIR)/2_3_taps.odb: $(TOP_DIR)/2_2_macros.odb flow/scripts/taps.tcl
	$(call stage,2_3_taps,$(top_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/taps.tcl)

$(TOP_DIR)/2_4_scan.odb: $(TOP_DIR)/2_3_taps.odb flow/scripts/scan_swap.py
	$(call stage,2_4_scan,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -python -no_splash -exit flow/scripts/scan_swap.py)

$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/2_4_scan.odb flow/scripts/pins_top.py
	$(call stage,3_pins,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -python -no_splash -exit flow/scripts/pins_top.py)

$(TOP_DIR)/4_pdn.odb: $(TOP_DIR)/3_pins.odb flow/scripts/pdn_top.tcl
	$(call stage,4_pdn,$(top_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/pdn_top.tcl)

$(TOP_DIR)/5_1_global.odb: $(TOP_DIR)/4_pdn.odb flow/scripts/place_global.tcl flow/scripts/edge_slices.tcl
	$(call stage,5_1_global,$(top_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/place_global.tcl)

$(TOP_DIR)/5_2_stitch.odb: $(TOP_DIR)/5_1_global.odb flow/scripts/scan_stitch.py
	$(call stage,5_2_stitch,$(top_env) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -python -no_splash -exit flow/scripts/scan_stitch.py)

$(TOP_DIR)/5_3_place.odb: $(TOP_DIR)/5_2_stitch.odb flow/scripts/place_detail.tcl flow/scripts/report.tcl constraints/scp_top.func.sdc
	$(call stage,5_3_place,$(top_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/place_detail.tcl)

$(TOP_DIR)/6_1_tree.odb: $(TOP_DIR)/5_3_place.odb $(TOP_CLOCK_TREE) $(FAST_FLOW_LIBS) $(TILE_VIEWS)/scp_tile_FF.lib
	$(call stage,6_1_tree,$(top_routed_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit $(TOP_CLOCK_TREE))

$(TOP_DIR)/6_2_restitch.odb: $(TOP_DIR)/6_1_tree.odb flow/scripts/scan_stitch.py
	$(call stage,6_2_restitch,$(top_env) RESTITCH=1 INPUT_DB=$< OUTPUT_DB=$@ \
		$(OPENROAD) -python -no_splash -exit flow/scripts/scan_stitch.py)

$(TOP_DIR)/6_3_cts.odb: $(TOP_DIR)/6_2_restitch.odb flow/scripts/cts_repair.tcl
	$(call stage,6_3_cts,$(top_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< \
		$(OPENROAD) -no_splash -exit flow/scripts/cts_repair.tcl)

$(TOP_DIR)/7_1_repaired.odb: $(TOP_DIR)/6_3_cts.odb flow/scripts/route_global.tcl
	$(call stage,7_1_grt,$(top_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/route_global.tcl)

$(TOP_DIR)/7_1_grt.odb: $(TOP_DIR)/7_1_repaired.odb flow/scripts/route_global_again.tcl flow/scripts/scan_links.tcl
	$(call stage,7_1_grt_again,$(top_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/route_global_again.tcl)

$(TOP_DIR)/7_2_routed.odb: $(TOP_DIR)/7_1_grt.odb flow/scripts/route_detail.tcl flow/scripts/route_detail_procs.tcl
	$(call stage,7_2_route,$(top_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/route_detail.tcl)

$(TOP_DIR)/7_2_route.odb: $(TOP_DIR)/7_2_routed.odb flow/scripts/route_fill.tcl
	$(call stage,7_2_fill,$(top_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/route_fill.tcl)

$(TOP_DIR)/7_3_eco.odb: $(TOP_DIR)/7_2_route.odb flow/scripts/eco.tcl flow/scripts/eco_apply.tcl
	$(call stage,7_3_eco,$(top_routed_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/eco.tcl && \
		$(top_routed_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/eco_apply.tcl)

# Hold and electrical ECO on the routed top (eco_hold.tcl), in four rounds,
# each on an extraction of the round before: the extracted wires read hold
# 35 to 70 ps worse than global routing on a few long links from scan ports
# and across clock leaves (-40.7 ps at SS on top-route-09, -5.8 ps at global
# route), and 5 slew and 1 capacitance pins over their limits after routing
# (top-signoff-12). The second round repairs what the first one's new wires
# break, and leaves the database as it is if nothing is over.
# The rounds run alone, so they take twelve threads (the trial round took
# about 110 min on four).
# The first two rounds first feed the clock gates whose register groups their
# extraction reads more than 45 ps after the mean of the top's registers
# from an earlier net of their tree (eco_clock.tcl): on top-route-11 tile
# 6's completion slice gate read 97 ps late at sign-off and set the port
# skew miss, 91.4 ps against 53.3 ps (top-signoff-13).
TOP_HOLD_ECO_MARGIN_PS := 5
TOP_HOLD_ECO_THREADS := 12
TOP_CLOCK_ECO_LATE_PS := 45
top_hold_eco_env = $(top_routed_env) THREADS=$(TOP_HOLD_ECO_THREADS) HOLD_ECO_MARGIN_PS=$(TOP_HOLD_ECO_MARGIN_PS) \
	CLOCK_ECO_LATE_PS=$(TOP_CLOCK_ECO_LATE_PS)

.PHONY: top-hold
top-hold: $(TOP_DIR)/7_3_hold4.odb

# A round ends with code 3 where the router stops at a pin without access
# point (DRT-1231); it then runs again from its input database, with that
# pin's cell among those whose nets are routed again, at most four times.
hold_eco_round = for attempt in 1 2 3 4; do \
		$(top_hold_eco_env) $(2) HOLD_ECO_ROUND=$(1) INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) -no_splash -exit flow/scripts/eco_hold.tcl; \
		rc=$$?; test $$rc -eq 3 || exit $$rc; echo "eco_hold: round $(1), attempt $$attempt stopped at DRT-1231"; \
	done; exit 3

$(TOP_DIR)/7_3_hold1.odb: $(TOP_DIR)/7_3_eco.odb flow/scripts/eco_hold.tcl flow/scripts/eco_clock.tcl flow/scripts/route_detail_procs.tcl flow/scripts/route_fill.tcl
	$(call stage,7_3_hold1,$(call hold_eco_round,1))

$(TOP_DIR)/7_3_hold.odb: $(TOP_DIR)/7_3_hold1.odb flow/scripts/eco_hold.tcl flow/scripts/eco_clock.tcl
	$(call stage,7_3_hold2,$(call hold_eco_round,2))

# A third round on the shift mode's constraints. The functional SDC gives
# rst_n and presetn no hold check, since both are asynchronous there, so
# the rounds above leave their first synchronizer stages as placed; the
# shift mode, where the tester holds them, checks them. On top-route-13
# presetn reached u_apb_reset_sync.stage1_n_reg through one buffer and
# missed hold in shift mode by 15.9 ps at FF (top-signoff-15). No clock
# gate is moved in this round.
TOP_SHIFT_SDC := constraints/scp_top.shift.sdc

$(TOP_DIR)/7_3_hold3.odb: $(TOP_DIR)/7_3_hold.odb flow/scripts/eco_hold.tcl $(TOP_SHIFT_SDC)
	$(call stage,7_3_hold3,$(call hold_eco_round,3,env -u CLOCK_ECO_LATE_PS SDC=$(TOP_SHIFT_SDC)))

# A fourth round, on the functional constraints, first resizes the driver
# of every register clock pin whose slew at the typical corner, the corner
# of sign-off's clock slew bar (60 ps), reads over 90% of it on the round's
# extraction (eco_clock_slew.tcl). The stages before load the slow and fast
# corners only. On top-route-13 apb_prdata[24]_reg/CLK, the one register
# left on the APB finish gate's original ICGx1 when the tree stage split
# that gate by location, 30 um from it, read 62.88 ps at TT
# (top-signoff-16). No clock gate is moved in this round.
TOP_CLOCK_SLEW_ECO_PS := 54
TYPICAL_LIBS := $(call corner_libs,TT) $(SRAM_LIB) $(TILE_VIEWS)/scp_tile_TT.lib

$(TOP_DIR)/7_3_hold4.odb: $(TOP_DIR)/7_3_hold3.odb flow/scripts/eco_hold.tcl flow/scripts/eco_clock_slew.tcl $(TYPICAL_LIBS)
	$(call stage,7_3_hold4,$(call hold_eco_round,4,env -u CLOCK_ECO_LATE_PS CLOCK_SLEW_ECO_PS=$(TOP_CLOCK_SLEW_ECO_PS) TYPICAL_LIBS="$(TYPICAL_LIBS)"))

$(TOP_DIR)/final.odb: $(TOP_DIR)/7_3_hold4.odb flow/scripts/final.tcl
	$(call stage,8_final,$(top_routed_env) INPUT_DB=$< $(OPENROAD) -no_splash -exit flow/scripts/final.tcl)

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb $(TILE_DIR)/final.gds flow/scripts/gds.py
	$(call stage,8_gds,$(call gds_stream,scp_top,$(TOP_DIR),$(CELL_GDS) $(TILE_DIR)/final.gds))

# IR feed points for sign-off, committed as signoff/scp_top.power.toml
.PHONY: top-bumps
top-bumps: $(TOP_DIR)/4_pdn.odb flow/scripts/bump_sources.py
	INPUT_DB=$< OUTPUT_TOML=signoff/scp_top.power.toml $(OPENROAD) -python -no_splash -exit flow/scripts/bump_sources.py

# Setup slack of every tile's stream runs at global route, by tile and stream
.PHONY: top-stream-runs
top-stream-runs: $(TOP_DIR)/7_1_grt.odb flow/scripts/stream_runs.tcl
	$(top_routed_env) CLOCK_TREE_BUILT=1 INPUT_DB=$< STREAM_RUNS_REPORT=$(TOP_DIR)/reports/7_stream_runs.txt \
		$(OPENROAD) -no_splash -exit flow/scripts/stream_runs.tcl
	cat $(TOP_DIR)/reports/7_stream_runs.txt

# Project checks of the outline, channel, threshold-voltage and reset targets

OWN_DIR ?= build/own_checks
TILE_DB ?= $(TILE_DIR)/final.odb
TOP_DB ?= $(TOP_DIR)/final.odb
IVERILOG ?= iverilog
VVP ?= vvp

TILE_TARGET_UTIL ?= 0.62
TILE_UTIL_TOLERANCE ?= 0.01

# Near-square is taken as sides within 5% of each other, far looser than the
# one-row and one-track steps that the outline is drawn in.
TILE_MIN_ASPECT ?= 0.95
TILE_MAX_ASPECT ?= 1.05
TOP_MAX_CHANNEL_UM ?= 10
MAX_SLVT_SHARE ?= 0.25

utilization_env = TARGET_UTIL=$(TILE_TARGET_UTIL) UTIL_TOLERANCE=$(TILE_UTIL_TOLERANCE) \
	MIN_ASPECT=$(TILE_MIN_ASPECT) MAX_ASPECT=$(TILE_MAX_ASPECT)
own_python = $(OPENROAD) -python -no_splash -exit

.PHONY: check-tile-utilization check-top-channels check-slvt check-xprop-tile check-xprop-top check-own-fails
check-tile-utilization:
	$(utilization_env) CHECK_DB=$(TILE_DB) $(own_python) checks/utilization.py

check-top-channels:
	MAX_CHANNEL_UM=$(TOP_MAX_CHANNEL_UM) CHECK_DB=$(TOP_DB) $(own_python) checks/channels.py

check-slvt:
	MAX_SLVT_SHARE=$(MAX_SLVT_SHARE) TILE_DB=$(TILE_DB) TOP_DB=$(TOP_DB) $(own_python) checks/slvt.py

check-xprop-tile:
	IVERILOG=$(IVERILOG) VVP=$(VVP) checks/xprop/run.sh tile $(OWN_DIR)/xprop_tile $(TILE_FILES)

check-xprop-top:
	IVERILOG=$(IVERILOG) VVP=$(VVP) checks/xprop/run.sh top $(OWN_DIR)/xprop_top $(TOP_FILES)

# failing cases: each check must reject its doctored input with the expected message
.PHONY: check-tile-utilization-fails check-top-channels-fails check-slvt-fails check-xprop-tile-fails \
	check-xprop-top-fails eco-fails
check-own-fails: check-tile-utilization-fails check-top-channels-fails check-slvt-fails check-xprop-tile-fails \
	check-xprop-top-fails eco-fails
	@echo "every own check rejected its failing case"

check-tile-utilization-fails:
	@mkdir -p $(OWN_DIR)
	INPUT_DB=$(TILE_DB) OUTPUT_DB=$(OWN_DIR)/tile_small_outline.odb $(OPENROAD) -no_splash -exit \
		tests/cases/own_tile_small_outline.tcl > $(OWN_DIR)/tile_small_outline_case.log 2>&1
	@if $(utilization_env) CHECK_DB=$(OWN_DIR)/tile_small_outline.odb $(own_python) checks/utilization.py \
			> $(OWN_DIR)/tile_small_outline.log 2>&1; then \
		echo "utilization check passed a tile at a small oblong outline"; exit 1; fi
	@grep "FAIL  utilization .* above the ceiling" $(OWN_DIR)/tile_small_outline.log
	@grep "FAIL  die .* aspect ratio" $(OWN_DIR)/tile_small_outline.log

	INPUT_DB=$(TILE_DB) OUTPUT_DB=$(OWN_DIR)/tile_large_outline.odb $(OPENROAD) -no_splash -exit \
		tests/cases/own_tile_large_outline.tcl > $(OWN_DIR)/tile_large_outline_case.log 2>&1
	@if $(utilization_env) CHECK_DB=$(OWN_DIR)/tile_large_outline.odb $(own_python) checks/utilization.py \
			> $(OWN_DIR)/tile_large_outline.log 2>&1; then \
		echo "utilization check passed a tile at a square outline too large for its cells"; exit 1; fi
	@grep "FAIL  utilization .* below the floor" $(OWN_DIR)/tile_large_outline.log

check-top-channels-fails:
	@mkdir -p $(OWN_DIR)
	INPUT_DB=$(TOP_DB) OUTPUT_DB=$(OWN_DIR)/top_bad_channels.odb $(OPENROAD) -no_splash -exit \
		tests/cases/own_top_bad_channels.tcl > $(OWN_DIR)/top_bad_channels_case.log 2>&1
	@if MAX_CHANNEL_UM=$(TOP_MAX_CHANNEL_UM) CHECK_DB=$(OWN_DIR)/top_bad_channels.odb $(own_python) checks/channels.py \
			> $(OWN_DIR)/top_bad_channels.log 2>&1; then \
		echo "channel check passed a wide channel"; exit 1; fi
	@grep -F "FAIL  channel g_tile[0].u_tile to g_tile[1].u_tile is" $(OWN_DIR)/top_bad_channels.log

	INPUT_DB=$(TOP_DB) OUTPUT_DB=$(OWN_DIR)/top_channel_cell.odb $(OPENROAD) -no_splash -exit \
		tests/cases/own_top_channel_cell.tcl > $(OWN_DIR)/top_channel_cell_case.log 2>&1
	@if MAX_CHANNEL_UM=$(TOP_MAX_CHANNEL_UM) CHECK_DB=$(OWN_DIR)/top_channel_cell.odb $(own_python) checks/channels.py \
			> $(OWN_DIR)/top_channel_cell.log 2>&1; then \
		echo "channel check passed a channel holding a buffer"; exit 1; fi
	@grep -F "FAIL  channel g_tile[1].u_tile to g_tile[2].u_tile holds no cell, found 1 " $(OWN_DIR)/top_channel_cell.log \
		| grep -F channel_buffer

check-slvt-fails:
	@mkdir -p $(OWN_DIR)
	INPUT_DB=$(TILE_DB) OUTPUT_DB=$(OWN_DIR)/tile_slvt_third.odb $(OPENROAD) -no_splash -exit \
		tests/cases/own_tile_slvt_third.tcl > $(OWN_DIR)/tile_slvt_third_case.log 2>&1
	@if MAX_SLVT_SHARE=$(MAX_SLVT_SHARE) TILE_DB=$(OWN_DIR)/tile_slvt_third.odb TOP_DB=$(TOP_DB) \
			$(own_python) checks/slvt.py > $(OWN_DIR)/tile_slvt_third.log 2>&1; then \
		echo "SLVT check passed a tile with a third of its cells on SLVT"; exit 1; fi
	@grep "FAIL  scp_tile: SLVT" $(OWN_DIR)/tile_slvt_third.log

check-xprop-tile-fails:
	@mkdir -p $(OWN_DIR)
	@if IVERILOG=$(IVERILOG) VVP=$(VVP) checks/xprop/run.sh tile $(OWN_DIR)/xprop_tile_case \
			$(subst rtl/tile/scp_ingress.sv,tests/cases/own_xprop_ingress_no_reset.sv,$(TILE_FILES)) \
			> $(OWN_DIR)/xprop_tile_case.log 2>&1; then \
		echo "four-state reset check passed a tile whose held-capsule count has no reset"; exit 1; fi
	@grep "FAIL  cap_ready is unknown" $(OWN_DIR)/xprop_tile_case.log

check-xprop-top-fails:
	@mkdir -p $(OWN_DIR)
	@if IVERILOG=$(IVERILOG) VVP=$(VVP) checks/xprop/run.sh top $(OWN_DIR)/xprop_top_case \
			$(subst rtl/top/scp_egress_pipe.sv,tests/cases/own_xprop_egress_no_reset.sv,$(TOP_FILES)) \
			> $(OWN_DIR)/xprop_top_case.log 2>&1; then \
		echo "four-state reset check passed a top whose egress slices have no valid reset"; exit 1; fi
	@grep "FAIL  dsc_valid\[0\] is unknown" $(OWN_DIR)/xprop_top_case.log

# The ECO stage must stop where its swaps break hold, and leaves any other
# miss to sign-off: the routed tile against its functional constraints at a
# 700 ps core period, where 11,582 swaps took hold from +4.3 ps to -1.2 ps
# on tile-route-11.
eco-fails: $(TILE_DIR)/7_2_route.odb
	@mkdir -p $(OWN_DIR)/eco_case/reports
	$(PYTHON) tests/cases/flat_short_period.py constraints/scp_tile.func.sdc $(OWN_DIR)/eco_case/short_period.sdc
	@if $(tile_routed_env) LEVEL_DIR=$(OWN_DIR)/eco_case SDC=$(OWN_DIR)/eco_case/short_period.sdc INPUT_DB=$< \
			$(OPENROAD) -no_splash -exit flow/scripts/eco.tcl > $(OWN_DIR)/eco_case/eco.log 2>&1; then \
		echo "the ECO stage passed the tile at a 700 ps period"; exit 1; fi
	@grep "eco: the swaps broke hold" $(OWN_DIR)/eco_case/eco.log
	@echo "the ECO stage stopped where its swaps broke hold"

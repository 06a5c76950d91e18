# Mannikin-SCP build

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := test

include flow/flow.mk
include checks/own.mk checks/scan_shift.mk checks/handoff.mk checks/levels.mk checks/cuts.mk
-include model/model.mk

# ------------------------------------------------------------ checks in CI

.PHONY: test lock bench-tile bench-top bench-top-reset-skew mutants-tile mutants-top coverage-tile coverage-top \
	early-tile early-top early-top-placed
test: lock bench-tile bench-top bench-top-reset-skew bench-top-reset-skew-fails mutants-tile mutants-top coverage-tile coverage-top \
	check-xprop-tile check-xprop-top check-xprop-tile-fails check-xprop-top-fails tile-global early-tile early-top \
	floorplan-check floorplan-check-fails flow-check-fails
	@echo "make test: all checks passed"

lock:
	$(SIGNOFF) lock

bench-tile:
	$(SIGNOFF) run signoff/scp_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/scp_tile.bench

bench-top:
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/scp_top.bench

# The top bench's reset_skew run forces the inputs of reset synchronizers inside
# the design, which the bench that sign-off builds may not do, so it is built
# here on its own with RESET_SKEW defined. The run is short, so the build is
# not optimized. Its failing case is the top with its ingress slices released
# by the core's synchronizer copy (tests/cases/reset_skew_core_slices.sed), on
# which the run must report a beat taken at a pin that never reached its tile.
VERILATOR ?= verilator
RESET_SKEW_DIR ?= build/own_checks/reset_skew
TOP_BENCH_FILES = $(if $(wildcard $(TOP_JSON)),$(shell $(PYTHON) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TOP_JSON)))

# output folder, RTL files; leaves run.log in the folder
reset_skew_run = mkdir -p $(1); \
	if ! $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DRESET_SKEW \
			--x-initial unique --x-assign unique --top-module scp_top_tb --Mdir $(1) -o bench \
			-j $(SIGNOFF_JOBS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
			model/cells/ICGx1_ASAP7_75t_L.sv model/fakeram_256x128.sv $(2) $(TOP_BENCH_FILES) \
			> $(1)/build.log 2>&1; then \
		tail -n 20 $(1)/build.log; echo "reset_skew: the bench did not build"; exit 1; fi; \
	$(1)/bench +test=reset_skew +seed=9 > $(1)/run.log 2>&1; \
	echo "reset_skew: bench exit status $$?" >> $(1)/run.log

.PHONY: bench-top-reset-skew-fails
bench-top-reset-skew:
	@$(call reset_skew_run,$(RESET_SKEW_DIR),$(TOP_FILES))
	@cat $(RESET_SKEW_DIR)/run.log
	@grep -q "^BENCH PASS$$" $(RESET_SKEW_DIR)/run.log && ! grep -q "BENCH FAIL" $(RESET_SKEW_DIR)/run.log

bench-top-reset-skew-fails:
	@mkdir -p $(RESET_SKEW_DIR)_case
	@sed -f tests/cases/reset_skew_core_slices.sed rtl/top/scp_top.sv > $(RESET_SKEW_DIR)_case/scp_top.sv
	@if cmp -s rtl/top/scp_top.sv $(RESET_SKEW_DIR)_case/scp_top.sv; then \
		echo "reset_skew case: the edit changed nothing in the top"; exit 1; fi
	@$(call reset_skew_run,$(RESET_SKEW_DIR)_case,$(subst rtl/top/scp_top.sv,$(RESET_SKEW_DIR)_case/scp_top.sv,$(TOP_FILES)))
	@if grep -q "^BENCH PASS$$" $(RESET_SKEW_DIR)_case/run.log; then \
		echo "reset_skew passed a top whose ingress slices are released by the core's copy"; exit 1; fi
	@grep "never reached the tile" $(RESET_SKEW_DIR)_case/run.log

mutants-tile:
	$(SIGNOFF) run signoff/scp_tile.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/scp_tile.mutants

mutants-top:
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/scp_top.mutants

coverage-tile:
	$(SIGNOFF) run signoff/scp_tile.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/scp_tile.coverage

coverage-top:
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/scp_top.coverage

early-tile: $(TILE_DIR)/5_2_stitch.odb
	$(SIGNOFF) run signoff/scp_tile.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/scp_tile.early

early-top: $(TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/scp_top.early

early-top-placed: $(TOP_DIR)/5_3_place.odb
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/scp_top.early_placed

# ------------------------------------------------------------ sign-off

# Both levels from a clean checkout to GDS, sign-off on each, then the
# project's own checks. Run it with make -k, so that one failure does not
# hide the others; it takes hours.
.PHONY: signoff signoff-tile signoff-top own-checks
signoff: signoff-tile signoff-top own-checks

signoff-tile: $(TILE_DIR)/final.gds
	$(SIGNOFF) run signoff/scp_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: $(TOP_DIR)/final.gds tile-abstract signoff-tile
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS)

own-checks: signoff-tile signoff-top
	$(MAKE) -k flat-timing ir-instances scan-shift-tile scan-shift-top check-tile-utilization check-top-channels \
		check-slvt check-xprop-tile check-xprop-top flat-timing-fails ir-instances-fails scan-shift-fails check-own-fails

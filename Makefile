# Mannikin-SCP build

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := test

include flow/flow.mk
include checks/own.mk checks/scan_shift.mk checks/handoff.mk checks/levels.mk checks/cuts.mk
-include model/model.mk

# ------------------------------------------------------------ checks in CI

.PHONY: test lock bench-tile bench-top mutants-tile mutants-top coverage-tile coverage-top early-tile early-top \
	early-top-placed
test: lock bench-tile bench-top mutants-tile mutants-top coverage-tile coverage-top check-xprop-tile check-xprop-top \
	check-xprop-tile-fails check-xprop-top-fails tile-global early-tile early-top floorplan-check floorplan-check-fails \
	flow-check-fails
	@echo "make test: all checks passed"

lock:
	$(SIGNOFF) lock

bench-tile:
	$(SIGNOFF) run signoff/scp_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/scp_tile.bench

bench-top:
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/scp_top.bench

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

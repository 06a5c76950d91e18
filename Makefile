# Mannikin-SCP build

SHELL := /bin/bash
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8

.DEFAULT_GOAL := test

include flow/flow.mk
-include model/model.mk

# ------------------------------------------------------------ checks in CI

.PHONY: test lock bench-tile bench-top mutants-tile mutants-top early-tile early-top early-top-placed
test: lock bench-tile bench-top mutants-tile mutants-top tile-global early-tile early-top floorplan-check floorplan-check-fails flow-check-fails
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

early-tile: $(TILE_DIR)/5_2_stitch.odb
	$(SIGNOFF) run signoff/scp_tile.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/scp_tile.early

early-top: $(TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/scp_top.early

early-top-placed: $(TOP_DIR)/5_3_place.odb
	$(SIGNOFF) run signoff/scp_top.toml -j $(SIGNOFF_JOBS) --early $< --out build/signoff/scp_top.early_placed

# Checks across the two levels: flat timing and static IR drop of every instance

STA ?= sta
SIGNOFF_DIR ?= build/signoff
TILE_SIGNOFF ?= $(SIGNOFF_DIR)/scp_tile
TOP_SIGNOFF ?= $(SIGNOFF_DIR)/scp_top

# flat timing
FLAT_DIR ?= build/flat_timing
FLAT_THREADS ?= 2
FLAT_SESSIONS ?= func_SS func_FF shift_SS shift_FF

# The SEQ libraries without the clock gate's enable condition on its clock
# arc (handoff_libs, checks/handoff.mk): with it, OpenSTA passes no edge
# through a gate whose test enable is held at 1, and the shift mode left the
# registers behind every clock gate without a timing check.
flat_libs = $(call handoff_libs,$(1)) $(SRAM_LIB)
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

# output name, mode, corner, SDC, tile SPEF
flat_run = rm -f $(FLAT_DIR)/$(1)/slacks.tsv; \
	FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(FLAT_DIR)/$(1) FLAT_LIBS="$(call flat_libs,$(3))" FLAT_SDC=$(4) \
	TILE_NETLIST=$(TILE_SIGNOFF)/layout/final.v TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	TILE_SPEF=$(5) TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(3).spef \
	$(STA) -no_splash -threads $(FLAT_THREADS) -exit checks/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1

flat_session = $(call flat_run,$(1),$(call mode_of,$(1)),$(call corner_of,$(1)),constraints/scp_top.$(call mode_of,$(1)).sdc,$(TILE_SIGNOFF)/parasitics/$(call corner_of,$(1)).spef)

# One row for each scope and direction, with the setup and hold slack of
# every session side by side, then each session's verdict.
define flat_summary
{ awk -F '\t' -v sessions="$(FLAT_SESSIONS)" ' \
	{ key = $$3 " " $$4; if (!(key in seen)) { seen[key] = 1; keys[++count] = key } \
	  setup[key, $$1 "_" $$2] = $$5; hold[key, $$1 "_" $$2] = $$7 } \
	END { total = split(sessions, names, " "); line = "scope direction"; \
	  for (i = 1; i <= total; i++) line = line " " names[i] "_setup_ps " names[i] "_hold_ps"; print line; \
	  for (k = 1; k <= count; k++) { line = keys[k]; \
	    for (i = 1; i <= total; i++) { \
	      line = line " " ((keys[k], names[i]) in setup ? setup[keys[k], names[i]] : "-"); \
	      line = line " " ((keys[k], names[i]) in hold ? hold[keys[k], names[i]] : "-") } \
	    print line } }' \
	$(foreach session,$(FLAT_SESSIONS),$$(ls $(FLAT_DIR)/$(session)/slacks.tsv 2>/dev/null)) /dev/null | column -t; \
	echo; \
	for session in $(FLAT_SESSIONS); do \
		tail -n 1 $(FLAT_DIR)/$$session.log 2>/dev/null | grep "^flat timing " || echo "flat timing $$session: no verdict"; \
	done; } > $(FLAT_DIR)/summary.txt; cat $(FLAT_DIR)/summary.txt
endef

.PHONY: flat-timing flat-timing-summary flat-timing-fails $(addprefix flat-timing-,$(FLAT_SESSIONS))

# Every session runs even after one has failed, so that the summary is whole.
flat-timing: $(call flat_libs,SS) $(call flat_libs,FF)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach session,$(FLAT_SESSIONS),echo "flat timing $(session), log in $(FLAT_DIR)/$(session).log"; \
		$(call flat_session,$(session)) || status=1; \
		grep "^FAIL  " $(FLAT_DIR)/$(session).log | head -n 20;) \
	$(flat_summary); \
	exit $$status

flat-timing-summary:
	@$(flat_summary)

$(addprefix flat-timing-,$(FLAT_SESSIONS)): flat-timing-%: $(call flat_libs,SS) $(call flat_libs,FF)
	@mkdir -p $(FLAT_DIR)
	@$(call flat_session,$*); status=$$?; grep -E "^(FAIL  |flat timing )" $(FLAT_DIR)/$*.log; exit $$status

# failing cases: a tile SPEF whose names the netlist lacks, and the
# functional SDC at a period far below the one that the design meets
flat-timing-fails: $(call flat_libs,SS)
	@mkdir -p $(FLAT_DIR)/cases
	$(PYTHON) tests/cases/flat_spef_renamed.py $(TILE_SIGNOFF)/parasitics/SS.spef $(FLAT_DIR)/cases/renamed.spef
	@if $(call flat_run,cases/renamed,func,SS,constraints/scp_top.func.sdc,$(FLAT_DIR)/cases/renamed.spef); then \
		echo "flat timing passed a tile SPEF of other names"; exit 1; fi
	@grep -F "FAIL  $(FLAT_DIR)/cases/renamed.spef -path g_tile[0].u_tile annotates no driver" $(FLAT_DIR)/cases/renamed.log
	$(PYTHON) tests/cases/flat_short_period.py constraints/scp_top.func.sdc $(FLAT_DIR)/cases/short_period.sdc
	@if $(call flat_run,cases/short_period,func,SS,$(FLAT_DIR)/cases/short_period.sdc,$(TILE_SIGNOFF)/parasitics/SS.spef); then \
		echo "flat timing passed the functional mode at a shortened period"; exit 1; fi
	@grep -E "^FAIL  scp_top all setup slack -[0-9.]+ ps" $(FLAT_DIR)/cases/short_period.log
	@grep -m 3 -E "^FAIL  g_tile\[[0-7]\]\.u_tile (in|out|round_trip) setup slack" $(FLAT_DIR)/cases/short_period.log
	@echo "flat timing rejected both failing cases"

# static IR drop of every instance
IR_DIR ?= build/ir_instances
IR_POWER_SCALE ?= 1.25
IR_LIMIT_PCT ?= 3.0

ir_env = POWER_SCALE=$(IR_POWER_SCALE) LIMIT_PCT=$(IR_LIMIT_PCT)

.PHONY: ir-instances ir-instances-fails
ir-instances:
	@mkdir -p $(IR_DIR)
	@$(ir_env) TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) $(PYTHON) checks/ir_instances.py \
		> $(IR_DIR)/report.txt 2>&1; status=$$?; cat $(IR_DIR)/report.txt; exit $$status

# failing case: the top's VDD node at one tile's supply pin 25 mV low
ir-instances-fails:
	@mkdir -p $(IR_DIR)/cases
	$(PYTHON) tests/cases/ir_tile_landing_low.py $(TOP_SIGNOFF) $(IR_DIR)/cases/top
	@if $(ir_env) TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_SIGNOFF=$(IR_DIR)/cases/top $(PYTHON) checks/ir_instances.py \
			> $(IR_DIR)/cases/tile_landing_low.log 2>&1; then \
		echo "IR check passed a tile whose supply pin sits 25 mV low"; exit 1; fi
	@grep -F "FAIL  g_tile[5].u_tile VDD" $(IR_DIR)/cases/tile_landing_low.log
	@echo "IR check rejected the low supply pin"

# Early and late arrival at the tile's outputs, one corner a session, which
# the early derate of the tile's view arcs in the top's SDC rests on
TILE_ARRIVALS_DIR ?= build/tile_arrivals
.PHONY: tile-output-arrivals
tile-output-arrivals: $(foreach c,SS TT FF,$(TILE_ARRIVALS_DIR)/$(c).txt)
	@grep -h "lowest ratio" $^

$(TILE_ARRIVALS_DIR)/%.txt: $(TILE_DIR)/scp_tile_%.lib flow/scripts/output_arrivals.tcl
	@mkdir -p $(TILE_ARRIVALS_DIR)
	$(tile_env) FLOW_LIBS="$(call corner_libs,$*)" CORNER=$* INPUT_DB=$(TILE_DIR)/final.odb OUTPUT=$@ \
		$(OPENROAD) -no_splash -exit flow/scripts/output_arrivals.tcl > $(TILE_ARRIVALS_DIR)/$*.log 2>&1

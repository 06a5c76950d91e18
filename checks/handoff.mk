# Hand-off views and reports for chip integration

STA ?= sta
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_SESSIONS := func_SS func_FF shift_SS shift_FF
HANDOFF_EXCERPT ?= runs/handoff-excerpt.rst

handoff_work = $(HANDOFF_DIR)/work
handoff_reports = $(HANDOFF_DIR)/reports
handoff_levels = scp_tile scp_top

# The hand-off takes each level's final database and views as they stand and
# builds none of them. Each level's inputs are listed with their sizes and
# times in a stamp that changes only when one of them does, so the views are
# copied again, and the timing run again, only then.
handoff_inputs_scp_tile = $(addprefix $(TILE_DIR)/,final.odb final.gds final.v scp_tile.lef scp_tile_SS.lib \
	scp_tile_TT.lib scp_tile_FF.lib)
handoff_inputs_scp_top = $(addprefix $(TOP_DIR)/,final.odb final.gds final.v)
handoff_signoff_scp_tile = $(TILE_SIGNOFF)
handoff_signoff_scp_top = $(TOP_SIGNOFF)
handoff_dir_scp_tile = $(TILE_DIR)
handoff_dir_scp_top = $(TOP_DIR)
handoff_signoff_files = $(wildcard $(addprefix $(1)/,layout/final.odb parasitics/SS.spef parasitics/TT.spef \
	parasitics/FF.spef ir/VDD.log ir/VSS.log ir/VDD.voltage.csv ir/VSS.voltage.csv))

.PHONY: handoff handoff-excerpt handoff-inputs

handoff: $(HANDOFF_DIR)/summary.txt
	@cat $<

handoff-inputs:

$(handoff_work)/%.inputs: handoff-inputs
	@mkdir -p $(dir $@)
	@for file in $(handoff_inputs_$*); do \
		test -s $$file || { echo "handoff $*: no $$file (the hand-off builds no database or view)"; exit 1; }; \
	done
	@stat -c '%s %Y %n' $(handoff_inputs_$*) $(call handoff_signoff_files,$(handoff_signoff_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# views of each level
$(handoff_work)/%.views: $(handoff_work)/%.inputs checks/handoff/views.sh checks/handoff/extract.tcl \
		constraints/%.func.sdc constraints/%.shift.sdc
	OPENROAD=$(OPENROAD) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) \
		checks/handoff/views.sh $* $(handoff_dir_$*) $(handoff_signoff_$*) $(HANDOFF_DIR)/$* $(handoff_work)
	@touch $@

# cell libraries
# An ICG whose enable or test enable is held at 1 passes no clock edge in
# OpenSTA (the condition on its falling arc), so in shift mode the registers
# behind every clock gate had no timing check (6,481 of the tile's 11,406
# endpoints). The timing sessions read the SEQ libraries without that
# condition, as the sign-off timing check does.
handoff_libs = $(foreach library,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(library)),$(handoff_work)/lib/$(notdir $(library)),$(library)))

$(handoff_work)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(dir $@)
	awk '/timing_type : combinational/ { arc = 1 } /[{}]/ { arc = 0 } \
		arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { sub(/when.*/, ""); arc = 0 } { print }' $< > $@.new
	@test $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $< ) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)"' $@.new)
	@mv $@.new $@

# timing of each level, one mode and corner a session
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(lastword $(subst _, ,$(1)))
handoff_level_libs_scp_tile = $(call handoff_libs,$(1))
handoff_level_libs_scp_top = $(call handoff_libs,$(1)) $(SRAM_LIB) $(HANDOFF_DIR)/scp_tile/scp_tile_$(1).lib
handoff_timing_reports = $(foreach level,$(handoff_levels),$(foreach session,$(HANDOFF_SESSIONS), \
	$(handoff_reports)/timing/$(level)_$(session)/summary.txt))

define handoff_timing_rule
$(handoff_reports)/timing/$(1)_$(2)/summary.txt: $(handoff_work)/$(1).views $(if $(filter scp_top,$(1)),$(handoff_work)/scp_tile.views) \
		$(call handoff_libs,$(call handoff_corner,$(2))) checks/handoff/level_timing.tcl
	@mkdir -p $$(dir $$@)
	@echo "handoff: timing of $(1), $(call handoff_mode,$(2)) at $(call handoff_corner,$(2))"
	@rm -f $$@
	@LEVEL=$(1) MODE=$(call handoff_mode,$(2)) CORNER=$(call handoff_corner,$(2)) OUT=$$(dir $$@) \
		LIBS="$(call handoff_level_libs_$(1),$(call handoff_corner,$(2)))" NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
		SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_corner,$(2)).spef \
		SDC=$(HANDOFF_DIR)/$(1)/$(1).$(call handoff_mode,$(2)).sdc \
		$(STA) -no_splash -threads 1 -exit checks/handoff/level_timing.tcl > $$(dir $$@)session.log 2>&1; \
	status=$$$$?; tail -n 1 $$(dir $$@)session.log; \
	if [ $$$$status -ne 0 ] || [ ! -s $$@ ]; then grep "^FAIL  " $$(dir $$@)session.log; exit 1; fi
endef
$(foreach level,$(handoff_levels),$(foreach session,$(HANDOFF_SESSIONS),$(eval $(call handoff_timing_rule,$(level),$(session)))))

# flat timing of the cluster
# make flat-timing runs on the hand-off's netlists and SPEFs, which it
# finds where sign-off keeps them, and with the same cell libraries as the
# level sessions. Its sessions end in a miss count or a stop. A stop, or a
# session without a verdict, fails the hand-off.
handoff_flat_inputs = $(handoff_work)/flat_inputs
handoff_flat_libs = $$(if $$(filter FF,$$(1)),$(call handoff_libs,FF),$(call handoff_libs,SS)) $(SRAM_LIB)

$(handoff_reports)/flat_timing/summary.txt: $(handoff_work)/scp_tile.views $(handoff_work)/scp_top.views \
		$(call handoff_libs,SS) $(call handoff_libs,FF) checks/flat_timing.tcl
	@echo "handoff: flat timing, $(HANDOFF_SESSIONS)"
	@rm -rf $(handoff_flat_inputs) $(handoff_work)/flat_timing $(dir $@)
	@for level in $(handoff_levels); do \
		mkdir -p $(handoff_flat_inputs)/$$level/layout $(handoff_flat_inputs)/$$level/parasitics; \
		ln -s $(abspath $(HANDOFF_DIR))/$$level/$$level.v $(handoff_flat_inputs)/$$level/layout/final.v; \
		for corner in SS FF; do \
			ln -s $(abspath $(HANDOFF_DIR))/$$level/$${level}_$$corner.spef $(handoff_flat_inputs)/$$level/parasitics/$$corner.spef; \
		done; \
	done
	@$(MAKE) --no-print-directory flat-timing TILE_SIGNOFF=$(handoff_flat_inputs)/scp_tile \
		TOP_SIGNOFF=$(handoff_flat_inputs)/scp_top FLAT_DIR=$(handoff_work)/flat_timing \
		FLAT_SESSIONS="$(HANDOFF_SESSIONS)" 'flat_libs=$(handoff_flat_libs)' || true
	@mkdir -p $(dir $@)
	@for session in $(HANDOFF_SESSIONS); do \
		log=$(handoff_work)/flat_timing/$$session.log; \
		tail -n 1 $$log 2>/dev/null | grep -Eq "^flat timing [a-z]+ [A-Z]+: (passed|[0-9]+ failure\(s\)), [0-9]+ s$$" || \
			{ echo "handoff: flat timing $$session has no verdict, log in $$log"; exit 1; }; \
		test -s $(handoff_work)/flat_timing/$$session/slacks.tsv && test -s $(handoff_work)/flat_timing/$$session/paths.rpt || \
			{ echo "handoff: flat timing $$session wrote no slack table or paths"; exit 1; }; \
		mkdir -p $(dir $@)$$session; \
		cp $$log $(dir $@)$$session/session.log; \
		cp $(handoff_work)/flat_timing/$$session/slacks.tsv $(handoff_work)/flat_timing/$$session/paths.rpt $(dir $@)$$session/; \
	done
	@{ echo "generated by make flat-timing (checks/flat_timing.tcl) on $(HANDOFF_DIR)/scp_tile and $(HANDOFF_DIR)/scp_top"; \
		echo; cat $(handoff_work)/flat_timing/summary.txt; } > $@.new
	@mv $@.new $@

# IR drop of every instance
# Sign-off's node voltages are taken only when both levels' sign-off
# databases are the ones handed off.
$(handoff_reports)/ir_instances.txt: $(handoff_work)/scp_tile.views $(handoff_work)/scp_top.views checks/ir_instances.py
	@echo "handoff: IR drop of every instance"
	@rm -f $@
	@for level in $(handoff_levels); do \
		case $$level in scp_tile) dir=$(TILE_DIR); signoff=$(TILE_SIGNOFF);; *) dir=$(TOP_DIR); signoff=$(TOP_SIGNOFF);; esac; \
		cmp -s $$dir/final.odb $$signoff/layout/final.odb || \
			{ echo "handoff $$level: $$signoff is not the sign-off of $$dir/final.odb, so it gives no IR drop for it"; exit 1; }; \
	done
	@mkdir -p $(handoff_work)/ir $(dir $@)
	@$(MAKE) --no-print-directory ir-instances TILE_SIGNOFF=$(TILE_SIGNOFF) TOP_SIGNOFF=$(TOP_SIGNOFF) \
		IR_DIR=$(handoff_work)/ir > /dev/null || true
	@report=$(handoff_work)/ir/report.txt; \
	tail -n 1 $$report 2>/dev/null | grep -Eq "^(every instance within [0-9.]+% on both rails|[0-9]+ instance rail\(s\) over [0-9.]+%)$$" && \
		grep -q "^instance " $$report || { cat $$report 2>/dev/null; echo "handoff: make ir-instances gave no table"; exit 1; }; \
	{ echo "generated by make ir-instances (checks/ir_instances.py) from $(TILE_SIGNOFF)/ir and $(TOP_SIGNOFF)/ir"; \
		echo; cat $$report; } > $@.new
	@mv $@.new $@

# summary
# The input stamps come first, so that a missing input stops the hand-off
# before any session starts.
$(HANDOFF_DIR)/summary.txt: $(foreach level,$(handoff_levels),$(handoff_work)/$(level).inputs) \
		$(handoff_timing_reports) $(handoff_reports)/flat_timing/summary.txt $(handoff_reports)/ir_instances.txt
	@{ echo "generated by make handoff (checks/handoff.mk)"; \
		echo; echo "views"; \
		for level in $(handoff_levels); do ls -l $(HANDOFF_DIR)/$$level | tail -n +2 | awk -v level=$$level '{ printf "  %-28s %12d bytes\n", level "/" $$NF, $$5 }'; done; \
		echo; cat $(handoff_work)/scp_tile.origin $(handoff_work)/scp_top.origin; \
		echo; echo "timing of each level"; \
		for report in $(handoff_timing_reports); do tail -n 1 $$(dirname $$report)/session.log; done; \
		echo; echo "flat timing"; \
		for session in $(HANDOFF_SESSIONS); do tail -n 1 $(handoff_reports)/flat_timing/$$session/session.log; done; \
		echo; echo "IR drop"; tail -n 1 $(handoff_reports)/ir_instances.txt; } > $@.new
	@mv $@.new $@

# excerpt for the run records, with the runs that made the databases when
# they are named (HANDOFF_TILE_RUN, HANDOFF_TOP_RUN)
handoff-excerpt: $(HANDOFF_DIR)/summary.txt checks/handoff/excerpt.py
	TILE_RUN=$(HANDOFF_TILE_RUN) TOP_RUN=$(HANDOFF_TOP_RUN) $(PYTHON) checks/handoff/excerpt.py $(HANDOFF_DIR) $(HANDOFF_EXCERPT)

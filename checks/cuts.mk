# Nets across the SRAM cuts on the top's global route

TOP_GRT_DB ?= $(TOP_DIR)/7_1_grt.odb
MAX_CUT_SHARE ?= 0.60
CUTS_DIR ?= build/own_checks

cuts_env = CHECK_DB=$(TOP_GRT_DB) ROUTE_ADJUSTMENTS="$(TOP_ROUTE_ADJUSTMENTS)"

.PHONY: check-top-cuts check-top-cuts-fails
check-top-cuts:
	$(cuts_env) MAX_CUT_SHARE=$(MAX_CUT_SHARE) $(OPENROAD) -python -no_splash -exit checks/cut_crossings.py

# failing case: the same route held to 5% of the tracks
check-top-cuts-fails:
	@mkdir -p $(CUTS_DIR)
	@if $(cuts_env) MAX_CUT_SHARE=0.05 $(OPENROAD) -python -no_splash -exit checks/cut_crossings.py \
			> $(CUTS_DIR)/top_cuts_tight.log 2>&1; then \
		echo "cut check passed the top's SRAM cuts at 5% of their tracks"; exit 1; fi
	@grep "FAIL  cut at x = .* at most 5%" $(CUTS_DIR)/top_cuts_tight.log

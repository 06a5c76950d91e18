# Scan shift simulation of every chain of both levels, on the netlist written from the database

TILE_SCAN_DB ?= $(TILE_DIR)/final.odb
TOP_SCAN_DB ?= $(TOP_DIR)/final.odb
SCAN_SHIFT_DIR ?= build/scan_shift
IVERILOG ?= iverilog
VVP ?= vvp

# cell models: functions from the slow Liberty, and our own clock gate, whose
# Liberty function read_liberty cannot take
scan_liberty = $(foreach vt,LVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
	OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(SCAN_SHIFT_DIR)/cells.v: $(scan_liberty)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/cells.log -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

scan_env = OPENROAD=$(OPENROAD) IVERILOG=$(IVERILOG) VVP=$(VVP) \
	CELL_MODELS="$(SCAN_SHIFT_DIR)/cells.v model/cells/ICGx1_ASAP7_75t_L.sv model/cells/ICGx1_ASAP7_75t_SL.sv \
	model/cells/ICGx2_ASAP7_75t_L.sv"

# The databases are no prerequisites, so that these targets never start the
# flow. The top links in the tile's netlist and counts the tile's chains.
.PHONY: scan-shift-tile scan-shift-top scan-shift-fails
scan-shift-tile: $(SCAN_SHIFT_DIR)/cells.v
	$(scan_env) SIM_DEFINES= checks/scan_shift/run.sh $(TILE_SCAN_DB) $(SCAN_SHIFT_DIR)/scp_tile

scan-shift-top: scan-shift-tile
	$(scan_env) SIM_DEFINES=-DSCAN_TOP BLOCK_CHAINS=scp_tile=$(SCAN_SHIFT_DIR)/scp_tile/chains.txt \
		checks/scan_shift/run.sh $(TOP_SCAN_DB) $(SCAN_SHIFT_DIR)/scp_top \
		model/fakeram_256x128.sv $(SCAN_SHIFT_DIR)/scp_tile/netlist.v

# A cut scan input must stop the trace. A cut scan enable leaves the chain
# whole, and only the shift shows it.
define scan_shift_case
	@mkdir -p $(SCAN_SHIFT_DIR)/cases
	INPUT_DB=$(TILE_SCAN_DB) OUTPUT_DB=$(SCAN_SHIFT_DIR)/cases/$(1).odb CUT_PIN=$(2) CUT_CHAIN=$(3) CUT_FLOP=700 \
		$(OPENROAD) -no_splash -exit tests/cases/scan_chain_cut.tcl
	@if $(scan_env) SIM_DEFINES= checks/scan_shift/run.sh $(SCAN_SHIFT_DIR)/cases/$(1).odb \
			$(SCAN_SHIFT_DIR)/cases/$(1) > $(SCAN_SHIFT_DIR)/cases/$(1).log 2>&1; then \
		echo "scan shift passed a tile whose flop has lost its $(2) connection"; exit 1; fi
	@grep "$(4)" $(SCAN_SHIFT_DIR)/cases/$(1).log
	@echo "scan shift rejected the cut $(2) on chain $(3)"
endef

scan-shift-fails: $(SCAN_SHIFT_DIR)/cells.v
	$(call scan_shift_case,scan_input,SI,1,FAIL  scan_out\[1\]: the chain stops at)
	$(call scan_shift_case,scan_enable,SE,2,FAIL  scan_in\[2\] to scan_out\[2\])

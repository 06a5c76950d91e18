# Libraries and synthesis settings shared by both levels

# libraries: LVT first, SLVT for timing repair
vt_libs = $(foreach group,AO_$(1)_$(2)_nldm_211120 INVBUF_$(1)_$(2)_nldm_220122 OA_$(1)_$(2)_nldm_211120 \
	SIMPLE_$(1)_$(2)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
corner_libs = $(call vt_libs,LVT,$(1)) $(call vt_libs,SLVT,$(1))
SYNTH_LIBS := $(call vt_libs,LVT,SS)
FLOW_LIBS := $(call corner_libs,SS)
FAST_FLOW_LIBS := $(call corner_libs,FF)
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(LIB_DIR)
	zcat $< > $@

.SECONDARY:

# synthesis: adders as Kogge-Stone trees, since the default ripple carries missed the clock at placement
ADDER_MAP ?= +/choices/kogge-stone.v

# DFFHQx4 has no scan twin. SDF and ICG cells come only from the scan swap and the RTL.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

common_env = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(CELL_LEFS)" FLOW_LIBS="$(FLOW_LIBS)" DONT_USE="$(DONT_USE)"

# GDS: the platform's layer setup with this level's LEFs, then the DEF streamed
# with the cells' layouts. The SRAM has no layout in the kit.
define gds_stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(2)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1)) --reference-dir $(2) && \
	klayout -zz -rd design=$(1) -rd in_def=$(2)/final.def -rd in_files="$(3)" -rd out_file=$(2)/final.gds \
		-rd tech_file=$(2)/klayout.lyt -rd allow_empty='fakeram_256x128' -r flow/scripts/gds.py
endef

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
# placement and routing results depend on the thread count, so it is fixed
override FLOW_THREADS := 8
NLDM = $(FLOW_PLATFORM)/lib/NLDM

RTL_FILES ?= \
    rtl/sram_128x64.v \
    rtl/clock_gate.v \
    rtl/clock_divider.v \
    rtl/header_input.v \
    rtl/stack_scanner.v \
    rtl/key_builder.v \
    rtl/crc_hash.v \
    rtl/label_lookup.v \
    rtl/group_select.v \
    rtl/path_lookup.v \
    rtl/bucket_stage.v \
    rtl/result_output.v \
    rtl/control.v \
    rtl/table_access.v \
    rtl/insch_ecmp.v

SDC_FUNC = constraints/insch_ecmp_func.sdc
SDC_SHIFT = constraints/insch_ecmp_shift.sdc

# synthesis libraries
# Yosys and ABC read plain Liberty, so the compressed views are unpacked into the build at run time.
SYNTH_VTS = LVT SLVT
SYNTH_GROUPS = AO_%_SS_nldm_211120 INVBUF_%_SS_nldm_220122 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120
ABC_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach group,$(SYNTH_GROUPS),$(FLOW_BUILD)/lib/asap7sc7p5t_$(subst %,$(vt),$(group)).lib))
SEQ_LIB = $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIB = $(NLDM)/fakeregfile_128x64.lib
ABC_SCRIPT = $(FLOW_HOME)/scripts/abc_speed.script
ABC_PERIOD = 833
LCU_MAP = $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *DC_ASAP7*

# floorplan and placement settings
CORE_UTILIZATION = 48
CORE_ROWS = 316
PLACE_DENSITY = 0.62
SCAN_CHAINS = 16
SCAN_CHAIN_LIMIT = 500

# spare clusters (specification, section Spare cells)
SPARE_CLUSTERS = 24
SPARE_PATCH_CLUSTERS = 4
SPARE_TILE_UM = 20
SPARE_PATCH_OFFSET_UM = 6

FLOW_ENV = \
    FLOW_BUILD=$(FLOW_BUILD) \
    FLOW_PLATFORM=$(FLOW_PLATFORM) \
    FLOW_THREADS=$(FLOW_THREADS) \
    SDC_FUNC=$(SDC_FUNC) \
    SDC_SHIFT=$(SDC_SHIFT) \
    CORE_UTILIZATION=$(CORE_UTILIZATION) \
    CORE_ROWS=$(CORE_ROWS) \
    PLACE_DENSITY=$(PLACE_DENSITY) \
    SCAN_CHAINS=$(SCAN_CHAINS) \
    SCAN_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) \
    SPARE_CLUSTERS=$(SPARE_CLUSTERS) \
    SPARE_PATCH_CLUSTERS=$(SPARE_PATCH_CLUSTERS) \
    SPARE_TILE_UM=$(SPARE_TILE_UM) \
    SPARE_PATCH_OFFSET_UM=$(SPARE_PATCH_OFFSET_UM)

SYNTH_ENV = \
    FLOW_BUILD=$(FLOW_BUILD) \
    RTL_FILES="$(RTL_FILES)" \
    SYNTH_LIBS="$(ABC_LIBS) $(SEQ_LIB)" \
    ABC_LIBS="$(ABC_LIBS)" \
    SEQ_LIB=$(SEQ_LIB) \
    MACRO_LIB=$(MACRO_LIB) \
    ABC_SCRIPT=$(ABC_SCRIPT) \
    ABC_PERIOD=$(ABC_PERIOD) \
    LCU_MAP=$(LCU_MAP) \
    DONT_USE_CELLS="$(DONT_USE_CELLS)"

PYTHON_EXE ?= python3
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place flow-clean flow-always

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/4_2_pdn.odb
place: $(FLOW_BUILD)/5_place.odb $(FLOW_BUILD)/5_place.png

# content signatures
# each stage reruns when the text of its scripts and inputs or its settings change, not on a
# new time stamp alone.
# $(call flow_signature,stage,files,settings)
define flow_signature
$(FLOW_BUILD)/signatures/$(1): flow-always
	@mkdir -p $$(@D)
	@{ md5sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call flow_run,stage,command)
define flow_run
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1)"
	@start=$$(date +%s); \
	if $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1; then \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/times.txt; \
	else \
	    tail -n 30 $(FLOW_BUILD)/logs/$(1).log; exit 1; \
	fi
endef

$(eval $(call flow_signature,synth,$(RTL_FILES) flow/synth.tcl $(SEQ_LIB) $(MACRO_LIB),$(SYNTH_ENV)))
$(eval $(call flow_signature,floorplan,flow/floorplan.tcl,$(FLOW_ENV)))
$(eval $(call flow_signature,macros,flow/macros.tcl,$(FLOW_ENV)))
$(eval $(call flow_signature,pins,flow/pins.tcl,$(FLOW_ENV)))
$(eval $(call flow_signature,scan,flow/scan.tcl,$(FLOW_ENV)))
$(eval $(call flow_signature,pdn,flow/pdn.tcl,$(FLOW_ENV)))
$(eval $(call flow_signature,place,flow/place.tcl flow/spares.tcl flow/chains.tcl flow/libraries.tcl $(SDC_FUNC),$(FLOW_ENV)))

$(FLOW_BUILD)/lib/%.lib: $(NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.new && mv $@.new $@

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/signatures/synth $(ABC_LIBS)
	$(call flow_run,1_synth,env $(SYNTH_ENV) yosys -c flow/synth.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/signatures/floorplan $(FLOW_BUILD)/synth.v
	$(call flow_run,2_floorplan,env $(FLOW_ENV) $(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/3_1_macros.odb: $(FLOW_BUILD)/signatures/macros $(FLOW_BUILD)/2_floorplan.odb
	$(call flow_run,3_1_macros,env $(FLOW_ENV) $(OPENROAD) flow/macros.tcl)

$(FLOW_BUILD)/3_2_pins.odb: $(FLOW_BUILD)/signatures/pins $(FLOW_BUILD)/3_1_macros.odb
	$(call flow_run,3_2_pins,env $(FLOW_ENV) $(OPENROAD) flow/pins.tcl)

$(FLOW_BUILD)/4_1_scan.odb: $(FLOW_BUILD)/signatures/scan $(FLOW_BUILD)/3_2_pins.odb
	$(call flow_run,4_1_scan,env $(FLOW_ENV) $(OPENROAD) flow/scan.tcl)

$(FLOW_BUILD)/4_2_pdn.odb: $(FLOW_BUILD)/signatures/pdn $(FLOW_BUILD)/4_1_scan.odb
	$(call flow_run,4_2_pdn,env $(FLOW_ENV) $(OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/5_place.odb: $(FLOW_BUILD)/signatures/place $(FLOW_BUILD)/4_2_pdn.odb
	$(call flow_run,5_place,env $(FLOW_ENV) $(OPENROAD) flow/place.tcl)

$(FLOW_BUILD)/5_place.png: $(FLOW_BUILD)/5_place.odb flow/picture.py
	$(call flow_run,5_picture,env $(FLOW_ENV) $(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/5_place.def $@)

flow-clean:
	rm -rf $(FLOW_BUILD)

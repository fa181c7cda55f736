# metal revision: the discard route on spares of the tapeout revision, build/flow/eco.odb
include eco/meco_source.mk

MECO_BUILD = build/meco
MECO_RTL = $(RTL_FILES:%=$(MECO_SOURCE)/%)
SPARE_KINDS = INVx1 NAND2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 OAI22x1 XOR2x1 BUFx2 BUFx4 HB1xp67 HB2xp67
SPARE_LIB_SOURCES = $(foreach group,$(SYNTH_GROUPS),$(FLOW_BUILD)/lib/asap7sc7p5t_$(subst %,LVT,$(group)).lib)
MECO_ENV = $(FLOW_ENV) SDC_ECO=$(SDC_ECO)
MECO_SETTINGS = $(BACKEND_SETTINGS) SDC_ECO=$(SDC_ECO)

.PHONY: meco meco-trial

meco: $(FLOW_BUILD)/meco.odb $(FLOW_BUILD)/meco.gds $(MECO_BUILD)/synth.v

$(eval $(call flow_signature,meco_synth,$(MECO_PATCH) $(RTL_FILES) flow/synth.tcl $(SEQ_LIB) $(MACRO_LIB),$(SYNTH_ENV)))
$(eval $(call flow_signature,meco_patch,eco/discard_patch.v eco/patch_synth.tcl eco/spare_liberty.py,$(SPARE_KINDS)))
$(eval $(call flow_signature,meco,eco/meco.tcl eco/def_wires.py $(ECO_ROUTE) $(SDC_ECO) flow/shift_case.tcl flow/libraries.tcl $(SDC_FUNC) $(SDC_SHIFT),$(MECO_SETTINGS)))

# plain synthesis of the patched RTL, the reference of equivalence
$(MECO_BUILD)/synth.v: $(FLOW_BUILD)/signatures/meco_synth $(ABC_LIBS) | $(MECO_SOURCE).stamp
	@mkdir -p $(MECO_BUILD)
	$(call flow_run,meco_1_synth,env $(SYNTH_ENV) FLOW_BUILD=$(MECO_BUILD) RTL_FILES="$(MECO_RTL)" yosys -c flow/synth.tcl)

# the patch logic mapped onto the spare kinds
$(MECO_BUILD)/patch.v: $(FLOW_BUILD)/signatures/meco_patch $(SPARE_LIB_SOURCES)
	@mkdir -p $(MECO_BUILD)
	python3 eco/spare_liberty.py $(MECO_BUILD)/spare.lib "$(SPARE_KINDS)" $(SPARE_LIB_SOURCES)
	$(call flow_run,meco_2_patch,env MECO_BUILD=$(MECO_BUILD) SPARE_LIB=$(MECO_BUILD)/spare.lib yosys -c eco/patch_synth.tcl)

# the patch on spares, then the route in place of its nets and of the nets that the rule releases
$(FLOW_BUILD)/meco_edits.odb: $(FLOW_BUILD)/signatures/meco $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.def $(MECO_BUILD)/patch.v
	@mkdir -p $(MECO_BUILD)/edit
	python3 eco/def_wires.py clock_boxes $(FLOW_BUILD)/eco.def $(MECO_BUILD)/edit/clock.txt
	$(call flow_run,meco_3_edit,env $(MECO_ENV) MECO_WORK=$(MECO_BUILD)/edit MECO_IN=$(FLOW_BUILD)/eco.odb \
	    MECO_PATCH=$(MECO_BUILD)/patch.v MECO_CLOCK=$(MECO_BUILD)/edit/clock.txt MECO_OUT=$@ $(OPENROAD) eco/meco.tcl)

$(FLOW_BUILD)/meco.odb: $(FLOW_BUILD)/meco_edits.odb
	$(call flow_run,meco_4_route,env $(MECO_ENV) OPENROAD="$(OPENROAD)" \
	    eco/route_nets.sh $< $@ $(FLOW_BUILD)/meco_route $(MECO_BUILD)/edit/changed.txt)
	$(call flow_run,meco_5_func,env $(MECO_ENV) ECO_MODE=func ECO_TAG=meco ECO_DB=$@ $(OPENROAD) eco/eco_timing.tcl)
	$(call flow_run,meco_5_shift,env $(MECO_ENV) ECO_MODE=shift ECO_TAG=meco ECO_DB=$@ $(OPENROAD) eco/eco_timing.tcl)
	$(call flow_run,meco_6_final,env $(MECO_ENV) ECO_NAME=meco $(OPENROAD) eco/eco_final.tcl)

$(FLOW_BUILD)/meco.def $(FLOW_BUILD)/meco.v: $(FLOW_BUILD)/meco.odb
	@test -f $@

$(FLOW_BUILD)/meco.gds: $(FLOW_BUILD)/signatures/gds $(FLOW_BUILD)/meco.def $(FLOW_BUILD)/klayout.lyt
	$(call flow_run,meco_7_gds,env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz \
	    -rd design_name=insch_ecmp -rd in_def=$(FLOW_BUILD)/meco.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py)

# The trial of the patch on another tapeout database (TRIAL_DIR holds eco.odb, eco.def and
# eco.spef of release 1.2), before a base with spares exists: the changed registers, the patch's
# gates by kind and place, and its timing on the routed parasitics with new cells at its places.
TRIAL_DIR ?= build/trial_base
TRIAL_WORK = $(MECO_BUILD)/trial

meco-trial: $(MECO_BUILD)/patch.v | $(MECO_SOURCE).stamp
	@mkdir -p $(TRIAL_WORK)
	env MODEL_LIBS="$(MACRO_LIB) $(SEQ_LIB)" GOLD_RTL="$(RTL_FILES)" GATE_RTL="$(MECO_RTL)" \
	    CHANGED_REPORT=$(TRIAL_WORK)/changed_registers.txt yosys -q -c eco/changed_registers.tcl > $(TRIAL_WORK)/changed_registers.log
	python3 eco/def_wires.py clock_boxes $(TRIAL_DIR)/eco.def $(TRIAL_WORK)/clock.txt
	env $(MECO_ENV) MECO_TRIAL=1 MECO_WORK=$(TRIAL_WORK) MECO_IN=$(TRIAL_DIR)/eco.odb MECO_PATCH=$(MECO_BUILD)/patch.v \
	    MECO_CLOCK=$(TRIAL_WORK)/clock.txt MECO_OUT=$(TRIAL_WORK)/trial.odb $(OPENROAD) eco/meco.tcl > $(TRIAL_WORK)/edit.log
	python3 eco/spef_without.py $(TRIAL_DIR)/eco.spef $(TRIAL_WORK)/touched.txt $(TRIAL_WORK)/trial.spef
	env $(MECO_ENV) MECO_WORK=$(TRIAL_WORK) $(OPENROAD) eco/meco_trial_timing.tcl > $(TRIAL_WORK)/timing.log
	grep -A14 "Found a total\|equiv cells in" $(TRIAL_WORK)/changed_registers.txt | grep -c Unproven
	grep "Number of cells\|_ASAP7_75t_L" $(MECO_BUILD)/patch_stat.txt
	cat $(TRIAL_WORK)/spares.txt $(TRIAL_WORK)/timing.txt

# hand-off views of the metal revision
.PHONY: meco-views
meco-views: $(VIEW_CORNERS:%=$(VIEWS)/insch_ecmp_meco_%.lib) $(VIEWS)/insch_ecmp_meco.gds $(VIEWS)/insch_ecmp_meco.v \
    $(VIEWS)/insch_ecmp_meco_func.sdc $(VIEWS)/insch_ecmp_meco_shift.sdc

$(VIEWS)/insch_ecmp_meco_%.lib: $(FLOW_BUILD)/meco.odb flow/views.tcl $(SDC_ECO)
	$(call flow_run,meco_views_$*,env $(FLOW_ENV) VIEW_CORNER=$* VIEW_NAME=insch_ecmp_meco VIEW_DB=$(FLOW_BUILD)/meco.odb \
	    VIEW_SDC="$(SDC_FUNC) $(SDC_ECO)" $(OPENROAD) flow/views.tcl)

$(VIEWS)/insch_ecmp_meco.gds: $(FLOW_BUILD)/meco.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/insch_ecmp_meco.v: $(FLOW_BUILD)/meco.v
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/insch_ecmp_meco_func.sdc: $(VIEWS)/insch_ecmp_meco_tt.lib flow/handoff_sdc.tcl $(SDC_FUNC) $(SDC_ECO)
	$(call flow_run,meco_sdc_func,env $(FLOW_ENV) VIEW_MODE=func VIEW_NAME=insch_ecmp_meco VIEW_DB=$(FLOW_BUILD)/meco.odb \
	    VIEW_SDC="$(SDC_FUNC) $(SDC_ECO)" $(OPENROAD) flow/handoff_sdc.tcl)

$(VIEWS)/insch_ecmp_meco_shift.sdc: $(VIEWS)/insch_ecmp_meco_tt.lib flow/handoff_sdc.tcl $(SDC_SHIFT) $(SDC_ECO)
	$(call flow_run,meco_sdc_shift,env $(FLOW_ENV) VIEW_MODE=shift VIEW_NAME=insch_ecmp_meco VIEW_DB=$(FLOW_BUILD)/meco.odb \
	    VIEW_SDC="$(SDC_SHIFT) $(SDC_ECO)" $(OPENROAD) flow/handoff_sdc.tcl)

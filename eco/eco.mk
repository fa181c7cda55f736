# ECO on the frozen routed database: build/flow/final.odb stays as the frozen flow writes it
SDC_ECO = eco/insch_ecmp_eco.sdc
ECO_IN_PLACE = 1
ECO_HOLD_MARGIN = 5
# The route in place keeps the frozen wires, whose extracted transition equals sign-off's, so
# its guard on the limit is smaller than that of the route of every net.
ifeq ($(ECO_IN_PLACE),1)
ECO_SLEW_MARGIN = 2
else
ECO_SLEW_MARGIN = 5
endif
ECO_SETTINGS = $(BACKEND_SETTINGS) SDC_ECO=$(SDC_ECO) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_IN_PLACE=$(ECO_IN_PLACE)
ECO_ENV = $(FLOW_ENV) SDC_ECO=$(SDC_ECO) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_IN_PLACE=$(ECO_IN_PLACE)

.PHONY: eco

eco: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.gds

ECO_ROUTE = eco/route_nets.sh eco/route_nets.tcl eco/def_wires.py eco/eco_timing.tcl

$(eval $(call flow_signature,eco,eco/eco.tcl eco/vt_swap.tcl eco/eco_route.tcl $(ECO_ROUTE) $(SDC_ECO) flow/shift_case.tcl flow/libraries.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ECO_SETTINGS)))
$(eval $(call flow_signature,eco_vt,eco/eco_vt.tcl eco/vt_swap.tcl $(SDC_ECO) flow/libraries.tcl $(SDC_FUNC),$(ECO_SETTINGS)))
$(eval $(call flow_signature,eco_fix,eco/eco_fix.tcl eco/eco_fix.sh eco/eco_fix_in_place.tcl eco/eco_vt.tcl eco/eco_final.tcl $(ECO_ROUTE) $(SDC_ECO) flow/shift_case.tcl flow/libraries.tcl $(SDC_FUNC) $(SDC_SHIFT),$(ECO_SETTINGS)))

# edits in shift mode, then in func mode, each on the frozen database's SPEF
$(FLOW_BUILD)/eco_1_shift.odb: $(FLOW_BUILD)/signatures/eco $(FLOW_BUILD)/final.odb
	$(call flow_run,eco_1_shift,env $(ECO_ENV) ECO_MODE=shift ECO_IN=$(FLOW_BUILD)/final.odb \
	    ECO_SPEF=$(FLOW_BUILD)/8_closure.spef ECO_EDITS=$@ $(OPENROAD) eco/eco.tcl)

$(FLOW_BUILD)/eco_2_func.odb: $(FLOW_BUILD)/eco_1_shift.odb
	$(call flow_run,eco_2_func,env $(ECO_ENV) ECO_MODE=func ECO_IN=$< \
	    ECO_SPEF=$(FLOW_BUILD)/8_closure.spef ECO_EDITS=$@ $(OPENROAD) eco/eco.tcl)

# drivers of the nets that the new routes left over the transition limit, to their SLVT twins
$(FLOW_BUILD)/eco_vt.odb: $(FLOW_BUILD)/signatures/eco_vt $(FLOW_BUILD)/eco_routed.odb
	$(call flow_run,eco_4_vt,env $(ECO_ENV) ECO_VT_IN=$(FLOW_BUILD)/eco_routed.odb ECO_VT_OUT=$@ \
	    ECO_VT_TAG=eco_vt $(OPENROAD) eco/eco_vt.tcl)

ifneq ($(ECO_IN_PLACE),1)
# ECO_IN_PLACE=0, the chain of release 1.0: one detailed route of every signal and clock net,
# then buffers on the nets that stay over the limit, with only their nets routed again and a
# retry after DRT-1231 (eco/eco_fix.sh).
$(FLOW_BUILD)/eco_routed.odb: $(FLOW_BUILD)/eco_2_func.odb
	$(call flow_run,eco_3_route,env $(ECO_ENV) ECO_EDITS=$< $(OPENROAD) eco/eco_route.tcl)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/signatures/eco_fix $(FLOW_BUILD)/eco_vt.odb
	$(call flow_run,eco_5_fix,env $(ECO_ENV) ECO_CLEAR=$(FLOW_BUILD)/reports/eco_fix_clear.txt \
	    eco/eco_fix.sh $(FLOW_BUILD)/logs/eco_5_fix.attempt $(OPENROAD) eco/eco_fix.tcl)
	$(call flow_run,eco_5_func,env $(ECO_ENV) ECO_MODE=func ECO_TAG=eco_final ECO_DB=$@ $(OPENROAD) eco/eco_timing.tcl)
	$(call flow_run,eco_5_shift,env $(ECO_ENV) ECO_MODE=shift ECO_TAG=eco_final ECO_DB=$@ $(OPENROAD) eco/eco_timing.tcl)
else
# The route in place: the nets that the edits left without wires and the neighbours that the
# rule of the specification releases, with every other wire kept (eco/route_nets.sh), then
# buffers and hold repair on the routed parasitics, whose nets are routed in the same way, and
# SLVT drivers again for nets that those routes left over the limit.
$(FLOW_BUILD)/eco_routed.odb: $(FLOW_BUILD)/eco_2_func.odb
	$(call flow_run,eco_3_route,env $(ECO_ENV) OPENROAD="$(OPENROAD)" \
	    eco/route_nets.sh $< $@ $(FLOW_BUILD)/eco_route $(FLOW_BUILD)/eco_1_shift.odb.changed $(FLOW_BUILD)/eco_2_func.odb.changed)
	$(call flow_run,eco_3_timing,env $(ECO_ENV) ECO_MODE=func ECO_TAG=eco_routed ECO_DB=$@ $(OPENROAD) eco/eco_timing.tcl)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/signatures/eco_fix $(FLOW_BUILD)/eco_vt.odb
	$(call flow_run,eco_5_fix,env $(ECO_ENV) $(OPENROAD) eco/eco_fix_in_place.tcl)
	$(call flow_run,eco_5_route,env $(ECO_ENV) OPENROAD="$(OPENROAD)" \
	    eco/route_nets.sh $(FLOW_BUILD)/eco_fix_edits.odb $(FLOW_BUILD)/eco_fix_routed.odb $(FLOW_BUILD)/eco_fix_route \
	    $(FLOW_BUILD)/eco_fix_edits.odb.changed)
	$(call flow_run,eco_5_timing,env $(ECO_ENV) ECO_MODE=func ECO_TAG=eco_fix_routed ECO_DB=$(FLOW_BUILD)/eco_fix_routed.odb \
	    $(OPENROAD) eco/eco_timing.tcl)
	$(call flow_run,eco_5_vt,env $(ECO_ENV) ECO_VT_IN=$(FLOW_BUILD)/eco_fix_routed.odb ECO_VT_OUT=$@ \
	    ECO_VT_TAG=eco_vt_final $(OPENROAD) eco/eco_vt.tcl)
	$(call flow_run,eco_5_final,env $(ECO_ENV) $(OPENROAD) eco/eco_final.tcl)
	$(call flow_run,eco_5_func,env $(ECO_ENV) ECO_MODE=func ECO_TAG=eco_final ECO_DB=$@ $(OPENROAD) eco/eco_timing.tcl)
	$(call flow_run,eco_5_shift,env $(ECO_ENV) ECO_MODE=shift ECO_TAG=eco_final ECO_DB=$@ $(OPENROAD) eco/eco_timing.tcl)
endif

$(FLOW_BUILD)/eco.def $(FLOW_BUILD)/eco.v: $(FLOW_BUILD)/eco.odb
	@test -f $@

$(FLOW_BUILD)/eco.gds: $(FLOW_BUILD)/signatures/gds $(FLOW_BUILD)/eco.def $(FLOW_BUILD)/klayout.lyt
	$(call flow_run,eco_6_gds,env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz \
	    -rd design_name=insch_ecmp -rd in_def=$(FLOW_BUILD)/eco.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py)

# hand-off views of the ECO revision
.PHONY: eco-views
eco-views: $(VIEW_CORNERS:%=$(VIEWS)/insch_ecmp_eco_%.lib) $(VIEWS)/insch_ecmp_eco.gds $(VIEWS)/insch_ecmp_eco.v \
    $(VIEWS)/insch_ecmp_eco_func.sdc $(VIEWS)/insch_ecmp_eco_shift.sdc

$(VIEWS)/insch_ecmp_eco_%.lib: $(FLOW_BUILD)/eco.odb flow/views.tcl $(SDC_ECO)
	$(call flow_run,eco_views_$*,env $(FLOW_ENV) VIEW_CORNER=$* VIEW_NAME=insch_ecmp_eco VIEW_DB=$(FLOW_BUILD)/eco.odb \
	    VIEW_SDC="$(SDC_FUNC) $(SDC_ECO)" $(OPENROAD) flow/views.tcl)

$(VIEWS)/insch_ecmp_eco.gds: $(FLOW_BUILD)/eco.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/insch_ecmp_eco.v: $(FLOW_BUILD)/eco.v
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/insch_ecmp_eco_func.sdc: $(VIEWS)/insch_ecmp_eco_tt.lib flow/handoff_sdc.tcl $(SDC_FUNC) $(SDC_ECO)
	$(call flow_run,eco_sdc_func,env $(FLOW_ENV) VIEW_MODE=func VIEW_NAME=insch_ecmp_eco VIEW_DB=$(FLOW_BUILD)/eco.odb \
	    VIEW_SDC="$(SDC_FUNC) $(SDC_ECO)" $(OPENROAD) flow/handoff_sdc.tcl)

$(VIEWS)/insch_ecmp_eco_shift.sdc: $(VIEWS)/insch_ecmp_eco_tt.lib flow/handoff_sdc.tcl $(SDC_SHIFT) $(SDC_ECO)
	$(call flow_run,eco_sdc_shift,env $(FLOW_ENV) VIEW_MODE=shift VIEW_NAME=insch_ecmp_eco VIEW_DB=$(FLOW_BUILD)/eco.odb \
	    VIEW_SDC="$(SDC_SHIFT) $(SDC_ECO)" $(OPENROAD) flow/handoff_sdc.tcl)

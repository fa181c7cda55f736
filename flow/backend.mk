KLAYOUT ?= klayout
STREAM_LEFS = \
    $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $(FLOW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(FLOW_PLATFORM)/lef/fakeregfile_128x64.lef
STREAM_GDS = \
    $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
    $(FLOW_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

# The macro has no layout, so its cell stays empty in the stream.
GDS_ALLOW_EMPTY = fake.*

.PHONY: cts shift route closure final

cts: $(FLOW_BUILD)/6_cts.odb
shift: $(FLOW_BUILD)/6_2_shift.odb
route: $(FLOW_BUILD)/7_route.odb
closure: $(FLOW_BUILD)/8_closure.odb
final: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds

# The thread count leaves the results alone, so it is kept out of the signatures.
BACKEND_SETTINGS = $(filter-out FLOW_THREADS=%,$(FLOW_ENV))
$(eval $(call flow_signature,cts,flow/cts.tcl flow/chain_order.tcl flow/libraries.tcl $(SDC_FUNC),$(BACKEND_SETTINGS)))
$(eval $(call flow_signature,shift,flow/shift.tcl flow/shift_case.tcl flow/libraries.tcl $(SDC_SHIFT),$(BACKEND_SETTINGS)))
$(eval $(call flow_signature,route,flow/route.tcl flow/libraries.tcl $(SDC_FUNC),$(BACKEND_SETTINGS)))
$(eval $(call flow_signature,closure,flow/closure.tcl flow/closure_route.tcl flow/shift_case.tcl flow/libraries.tcl $(SDC_FUNC) $(SDC_SHIFT),$(BACKEND_SETTINGS)))
$(eval $(call flow_signature,final,flow/final.tcl,$(BACKEND_SETTINGS)))
$(eval $(call flow_signature,gds,$(STREAM_LEFS) $(STREAM_GDS),$(GDS_ALLOW_EMPTY)))

$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/signatures/cts $(FLOW_BUILD)/5_place.odb
	$(call flow_run,6_cts,env $(FLOW_ENV) $(OPENROAD) flow/cts.tcl)

$(FLOW_BUILD)/6_2_shift.odb: $(FLOW_BUILD)/signatures/shift $(FLOW_BUILD)/6_cts.odb
	$(call flow_run,6_2_shift,env $(FLOW_ENV) $(OPENROAD) flow/shift.tcl)

$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/signatures/route $(FLOW_BUILD)/6_2_shift.odb
	$(call flow_run,7_route,env $(FLOW_ENV) $(OPENROAD) flow/route.tcl)

# closure on the routed database: edits in shift mode, then in func mode, each in its own
# session, then one detailed route of the whole block
$(FLOW_BUILD)/8_1_closure_shift.odb: $(FLOW_BUILD)/signatures/closure $(FLOW_BUILD)/7_route.odb
	$(call flow_run,8_1_closure_shift,env $(FLOW_ENV) CLOSURE_MODE=shift CLOSURE_IN=$(FLOW_BUILD)/7_route.odb \
	    CLOSURE_SPEF=$(FLOW_BUILD)/7_route.spef CLOSURE_EDITS=$@ $(OPENROAD) flow/closure.tcl)

$(FLOW_BUILD)/8_2_closure_func.odb: $(FLOW_BUILD)/8_1_closure_shift.odb
	$(call flow_run,8_2_closure_func,env $(FLOW_ENV) CLOSURE_MODE=func CLOSURE_IN=$< \
	    CLOSURE_SPEF=$(FLOW_BUILD)/7_route.spef CLOSURE_EDITS=$@ $(OPENROAD) flow/closure.tcl)

$(FLOW_BUILD)/8_closure.odb: $(FLOW_BUILD)/8_2_closure_func.odb
	$(call flow_run,8_3_closure_route,env $(FLOW_ENV) CLOSURE_EDITS=$< CLOSURE_OUT=$@ $(OPENROAD) flow/closure_route.tcl)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/signatures/final $(FLOW_BUILD)/8_closure.odb
	$(call flow_run,8_final,env $(FLOW_ENV) $(OPENROAD) flow/final.tcl)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb
	@test -f $@

# stream
# KLayout finds the LEFs of its technology file relative to the DEF, so the file is written
# beside the DEF.
$(FLOW_BUILD)/klayout.lyt: $(FLOW_BUILD)/signatures/gds
	$(call flow_run,9_1_klayout,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(STREAM_LEFS) --reference-dir $(FLOW_BUILD))

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/signatures/gds $(FLOW_BUILD)/final.def $(FLOW_BUILD)/klayout.lyt
	$(call flow_run,9_2_gds,env GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz \
	    -rd design_name=insch_ecmp -rd in_def=$(FLOW_BUILD)/final.def \
	    -rd in_files="$(STREAM_GDS)" -rd seal_file= -rd layer_map= \
	    -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py)

# hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and SDC
VIEW_CORNERS = ss tt ff
VIEWS = $(FLOW_BUILD)/views

.PHONY: views
views: $(VIEW_CORNERS:%=$(VIEWS)/insch_ecmp_%.lib) $(VIEWS)/insch_ecmp.gds $(VIEWS)/insch_ecmp.v \
    $(VIEWS)/insch_ecmp_func.sdc $(VIEWS)/insch_ecmp_shift.sdc

$(VIEWS)/insch_ecmp_%.lib: $(FLOW_BUILD)/final.odb flow/views.tcl
	$(call flow_run,10_views_$*,env $(FLOW_ENV) VIEW_CORNER=$* VIEW_NAME=insch_ecmp VIEW_DB=$(FLOW_BUILD)/final.odb \
	    VIEW_SDC=$(SDC_FUNC) $(OPENROAD) flow/views.tcl)

$(VIEWS)/insch_ecmp.gds: $(FLOW_BUILD)/final.gds
	mkdir -p $(@D) && cp $< $@

$(VIEWS)/insch_ecmp.v: $(FLOW_BUILD)/final.v
	mkdir -p $(@D) && cp $< $@

# SDC of each mode, written from a timing session with the typical view's parasitics
$(VIEWS)/insch_ecmp_func.sdc: $(VIEWS)/insch_ecmp_tt.lib flow/handoff_sdc.tcl $(SDC_FUNC)
	$(call flow_run,10_sdc_func,env $(FLOW_ENV) VIEW_MODE=func VIEW_NAME=insch_ecmp VIEW_DB=$(FLOW_BUILD)/final.odb \
	    VIEW_SDC=$(SDC_FUNC) $(OPENROAD) flow/handoff_sdc.tcl)

$(VIEWS)/insch_ecmp_shift.sdc: $(VIEWS)/insch_ecmp_tt.lib flow/handoff_sdc.tcl $(SDC_SHIFT)
	$(call flow_run,10_sdc_shift,env $(FLOW_ENV) VIEW_MODE=shift VIEW_NAME=insch_ecmp VIEW_DB=$(FLOW_BUILD)/final.odb \
	    VIEW_SDC=$(SDC_SHIFT) $(OPENROAD) flow/handoff_sdc.tcl)

# make -f scripts/enable_duty/enable_duty.mk [DUTY_BUILD=build/power]
DUTY_BUILD ?= build/power
DUTY_DIR := scripts/enable_duty
DUTY_THREADS ?= 4

# the scripts import the group list, and no bytecode is wanted beside it
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: duties monitor
.DEFAULT_GOAL := duties

duties: $(DUTY_BUILD)/duties.tsv

monitor:
	python3 $(DUTY_DIR)/make_monitor.py $(DUTY_DIR)/power_enable_monitor.sv

# design and testbench files as sign-off reads them
DUTY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DUTY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# flops and enables
$(DUTY_BUILD)/rtl.json: $(DUTY_RTL) $(DUTY_DIR)/rtl.tcl $(DUTY_DIR)/stubs.v
	@mkdir -p $(@D)
	DUTY_BUILD=$(DUTY_BUILD) RTL_FILES="$(DUTY_RTL)" yosys -q -l $(DUTY_BUILD)/rtl.log -c $(DUTY_DIR)/rtl.tcl

# testbench with the bind monitor
# The kit's clock gate model drives its latch from the delayed inputs of its timing checks, so the
# plain latch model of the scan shift simulation stands in for it.
DUTY_CELLS = scripts/scan_models/ICGx1_ASAP7_75t_L.v
DUTY_MONITOR = $(DUTY_DIR)/power_enable_monitor.sv

$(DUTY_BUILD)/obj/bench: $(DUTY_RTL) $(DUTY_BENCH) $(DUTY_CELLS) $(DUTY_MONITOR) $(DUTY_DIR)/groups.py $(DUTY_DIR)/make_monitor.py
	@mkdir -p $(DUTY_BUILD)
	python3 $(DUTY_DIR)/make_monitor.py $(DUTY_BUILD)/power_enable_monitor.sv
	@cmp -s $(DUTY_BUILD)/power_enable_monitor.sv $(DUTY_MONITOR) \
	    || { echo "$(DUTY_MONITOR) does not match the group list, rewrite it with make -f $(DUTY_DIR)/enable_duty.mk monitor"; exit 1; }
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(DUTY_BUILD)/obj --cc --main --exe \
	    --prefix Vbench --top-module insch_ecmp_tb -o bench --x-initial unique --x-assign unique \
	    --output-groups 4 --output-split-cfuncs 1000 --build -j $(DUTY_THREADS) \
	    -Itb/models -Itb -Irtl $(DUTY_CELLS) $(DUTY_RTL) $(DUTY_BENCH) $(DUTY_MONITOR) \
	    > $(DUTY_BUILD)/build.log 2>&1 || { tail -n 20 $(DUTY_BUILD)/build.log; exit 1; }

# workload run
DUTY_RUN = +verilator+seed+1 +test=workload +period_ns=0.833

$(DUTY_BUILD)/run.log: $(DUTY_BUILD)/obj/bench
	$< $(DUTY_RUN) > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	@grep -q '^BENCH PASS$$' $@.partial || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

# duties
DUTY_REVISION := $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- rtl tb 2>/dev/null || echo ' with local changes')

$(DUTY_BUILD)/duties.tsv: $(DUTY_BUILD)/rtl.json $(DUTY_BUILD)/run.log $(DUTY_DIR)/groups.py $(DUTY_DIR)/write_duties.py
	python3 $(DUTY_DIR)/write_duties.py --netlist $(DUTY_BUILD)/rtl.json --log $(DUTY_BUILD)/run.log \
	    --command "obj/bench $(DUTY_RUN)" --revision "$(DUTY_REVISION)" --output $@

# make -f scripts/signoff.mk own-checks [CHECK_DB=...] [CHECK_PARASITICS=placement] [CHECK_NETLIST=...]
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

CHECK_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECK_DB ?= build/flow/final.odb
CHECK_DIR ?= build/checks/$(basename $(notdir $(CHECK_DB)))
CHECK_NETLIST ?= $(CHECK_DIR)/netlist.v
CHECK_PARASITICS ?= $(CHECK_DIR)/parasitics.spef
CHECK_THREADS ?= 3
CHECK_CORNERS ?= ss ff tt
CHECK_MODES ?= func shift
CHECK_ECO_CORNERS ?= ss ff
CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_SPEF_FILE = $(filter-out placement,$(CHECK_PARASITICS))
CHECK_FAULTS = $(CHECK_DIR)/faults

.PHONY: own-checks own-checks-faults scan-shift clock-slew cell-mix eco-gap
.PHONY: scan-shift-fault clock-slew-fault cell-mix-fault eco-gap-fault missing-input-faults

# every check runs, and the target fails at the end if one of them failed
own-checks:
	@failed=""; \
	for check in scan-shift clock-slew cell-mix eco-gap; do \
	    $(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

own-checks-faults:
	@failed=""; \
	for fault in scan-shift-fault clock-slew-fault cell-mix-fault eco-gap-fault missing-input-faults; do \
	    $(MAKE) -f $(CHECK_MAKEFILE) --no-print-directory $$fault || failed="$$failed $$fault"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECK FAULTS MISSED:$$failed"; exit 1; fi; \
	echo "OWN CHECK FAULTS CAUGHT"

# netlist and parasitics of the database
$(CHECK_DIR)/netlist.v: $(CHECK_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl > $(CHECK_DIR)/write_netlist.log 2>&1

$(CHECK_DIR)/parasitics.spef: $(CHECK_DB) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	@echo "extracting $(CHECK_DB)"
	@CHECK_DB=$(CHECK_DB) CHECK_SPEF=$@ $(CHECK_OPENROAD) scripts/extract_parasitics.tcl > $(CHECK_DIR)/extract.log 2>&1 \
	    || { tail -n 20 $(CHECK_DIR)/extract.log; exit 1; }

# scan shift through every chain
scan-shift: $(CHECK_NETLIST)
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --work $(CHECK_DIR)/scan --threads $(CHECK_THREADS)

# clock slew at each corner and mode
clock-slew: $(CHECK_SPEF_FILE)
	@mkdir -p $(CHECK_DIR)
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(CHECK_DIR)/clock_slew_$${mode}_$${corner}.log; \
	        CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	            $(CHECK_OPENROAD) scripts/clock_slew.tcl > $$log 2>&1 || failed=1; \
	        grep -E '^(clock slew|CLOCK SLEW|FAIL|Error)' $$log || { echo "CLOCK SLEW FAIL: no result in $$log"; failed=1; }; \
	    done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "CLOCK SLEW FAIL"; exit 1; fi; \
	echo "CLOCK SLEW PASS: $(CHECK_MODES) at $(CHECK_CORNERS)"

# slvt share, hold buffer area and utilization
cell-mix:
	@mkdir -p $(CHECK_DIR)
	@CHECK_DB=$(CHECK_DB) CHECK_HOLD_GOAL_COUNT=$(CHECK_HOLD_GOAL_COUNT) CHECK_HOLD_GOAL_PCT=$(CHECK_HOLD_GOAL_PCT) \
	    $(CHECK_OPENROAD) scripts/cell_mix.tcl > $(CHECK_DIR)/cell_mix.log 2>&1; status=$$?; \
	grep -E '^(database|standard cells|slvt|hold buffer|utilization|CELL MIX|Error)' $(CHECK_DIR)/cell_mix.log; exit $$status

# margin left for the ECO
eco-gap: $(CHECK_SPEF_FILE)
	@mkdir -p $(CHECK_DIR)
	@failed=0; reports=""; \
	for corner in $(CHECK_ECO_CORNERS); do \
	    for mode in $(CHECK_MODES); do \
	        log=$(CHECK_DIR)/eco_gap_$${corner}_$${mode}.log; \
	        report=$(CHECK_DIR)/eco_gap_$${corner}_$${mode}.txt; \
	        rm -f $$report; \
	        CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_OUTPUT=$$report \
	            $(CHECK_OPENROAD) scripts/eco_gap.tcl > $$log 2>&1 || failed=1; \
	        grep -E '^(eco gap|FAIL|Error)' $$log; \
	        reports="$$reports $$report"; \
	    done; \
	done; \
	python3 scripts/eco_gap_total.py $$reports && [ $$failed -eq 0 ]

# negative tests
# Each check must fail on a damaged copy of its input, and fail for the damage, not for a crash:
# the recipe looks for the check's own finding in its log.
scan-shift-fault: $(CHECK_NETLIST)
	@mkdir -p $(CHECK_FAULTS)
	python3 scripts/damage_scan_enable.py $(CHECK_NETLIST) $(CHECK_FAULTS)/scan_enable.v
	@if python3 scripts/scan_shift.py --netlist $(CHECK_FAULTS)/scan_enable.v --work $(CHECK_FAULTS)/scan \
	        --threads $(CHECK_THREADS) > $(CHECK_FAULTS)/scan_shift.log 2>&1; then \
	    echo "FAULT MISSED: scan shift passed a flop with its scan enable tied low"; exit 1; \
	fi; \
	grep -E ' FAIL$$|SCAN SHIFT FAIL' $(CHECK_FAULTS)/scan_shift.log; \
	grep -q -E 'SCAN SHIFT FAIL: [0-9]+ of 16 chains' $(CHECK_FAULTS)/scan_shift.log \
	    || { echo "FAULT MISSED: scan shift stopped without simulating"; exit 1; }; \
	echo "fault caught: scan shift"

clock-slew-fault: $(CHECK_SPEF_FILE)
	@mkdir -p $(CHECK_FAULTS)
	CHECK_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_FAULTS)/clock_buffer.odb $(CHECK_OPENROAD) scripts/damage_clock_buffer.tcl \
	    > $(CHECK_FAULTS)/damage_clock_buffer.log 2>&1 || { tail -n 5 $(CHECK_FAULTS)/damage_clock_buffer.log; exit 1; }
	@grep '^damaged' $(CHECK_FAULTS)/damage_clock_buffer.log
	@# the damage changes a master and no wire, so the database's own parasitics serve
	@CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_CORNER=ss CHECK_MODE=func \
	    $(CHECK_OPENROAD) scripts/clock_slew.tcl > $(CHECK_FAULTS)/clock_slew_undamaged.log 2>&1; \
	if CHECK_DB=$(CHECK_FAULTS)/clock_buffer.odb CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_CORNER=ss CHECK_MODE=func \
	        $(CHECK_OPENROAD) scripts/clock_slew.tcl > $(CHECK_FAULTS)/clock_slew.log 2>&1; then \
	    echo "FAULT MISSED: clock slew passed a clock buffer cut down to BUFx2"; exit 1; \
	fi; \
	grep -h -E '^(clock slew|CLOCK SLEW)' $(CHECK_FAULTS)/clock_slew_undamaged.log $(CHECK_FAULTS)/clock_slew.log; \
	before=$$(sed -n 's/^clock slew .*, \([0-9]*\) over .*/\1/p' $(CHECK_FAULTS)/clock_slew_undamaged.log); \
	after=$$(sed -n 's/^clock slew .*, \([0-9]*\) over .*/\1/p' $(CHECK_FAULTS)/clock_slew.log); \
	[ -n "$$before" ] && [ -n "$$after" ] && [ $$after -gt $$before ] \
	    || { echo "FAULT MISSED: the damage added no pin over the limit"; exit 1; }; \
	echo "fault caught: clock slew, $$before pins over the limit before the damage and $$after after"

cell-mix-fault:
	@mkdir -p $(CHECK_FAULTS)
	CHECK_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_FAULTS)/cell_mix.odb $(CHECK_OPENROAD) scripts/damage_cell_mix.tcl \
	    > $(CHECK_FAULTS)/damage_cell_mix.log 2>&1 || { tail -n 5 $(CHECK_FAULTS)/damage_cell_mix.log; exit 1; }
	@grep '^damaged' $(CHECK_FAULTS)/damage_cell_mix.log
	@if CHECK_DB=$(CHECK_FAULTS)/cell_mix.odb CHECK_HOLD_GOAL_COUNT=$(CHECK_HOLD_GOAL_COUNT) CHECK_HOLD_GOAL_PCT=$(CHECK_HOLD_GOAL_PCT) \
	        $(CHECK_OPENROAD) scripts/cell_mix.tcl > $(CHECK_FAULTS)/cell_mix.log 2>&1; then \
	    echo "FAULT MISSED: cell mix passed an all-SLVT database"; exit 1; \
	fi; \
	grep -E '^(slvt|hold buffer|CELL MIX)' $(CHECK_FAULTS)/cell_mix.log; \
	grep -q '^CELL MIX FAIL: \([0-9]*\) of \1 ' $(CHECK_FAULTS)/cell_mix.log || { echo "FAULT MISSED: cell mix did not fail every limit and goal"; exit 1; }; \
	echo "fault caught: cell mix"

eco-gap-fault: $(CHECK_SPEF_FILE)
	@mkdir -p $(CHECK_FAULTS)
	CHECK_DB=$(CHECK_DB) DAMAGED_DB=$(CHECK_FAULTS)/drive_strength.odb $(CHECK_OPENROAD) scripts/damage_drive_strength.tcl \
	    > $(CHECK_FAULTS)/damage_drive_strength.log 2>&1 || { tail -n 5 $(CHECK_FAULTS)/damage_drive_strength.log; exit 1; }
	@grep '^damaged' $(CHECK_FAULTS)/damage_drive_strength.log
	@for database in $(CHECK_DB) $(CHECK_FAULTS)/drive_strength.odb; do \
	    name=$$(basename $$database .odb); \
	    rm -f $(CHECK_FAULTS)/eco_gap_$$name.txt; \
	    CHECK_DB=$$database CHECK_PARASITICS=$(CHECK_PARASITICS) CHECK_CORNER=ss CHECK_MODE=func \
	        CHECK_OUTPUT=$(CHECK_FAULTS)/eco_gap_$$name.txt $(CHECK_OPENROAD) scripts/eco_gap.tcl > $(CHECK_FAULTS)/eco_gap_$$name.log 2>&1 \
	        || { tail -n 5 $(CHECK_FAULTS)/eco_gap_$$name.log; exit 1; }; \
	done
	@python3 scripts/eco_gap_total.py $(CHECK_FAULTS)/eco_gap_$(basename $(notdir $(CHECK_DB))).txt > $(CHECK_FAULTS)/eco_gap_total_undamaged.log 2>&1; \
	if python3 scripts/eco_gap_total.py $(CHECK_FAULTS)/eco_gap_drive_strength.txt > $(CHECK_FAULTS)/eco_gap_total.log 2>&1; then \
	    echo "FAULT MISSED: eco gap passed a database with its buffers cut down"; exit 1; \
	fi; \
	grep -h -E '^(ECO GAP|ECO gap)' $(CHECK_FAULTS)/eco_gap_total_undamaged.log $(CHECK_FAULTS)/eco_gap_total.log; \
	before=$$(sed -n 's/^ECO gap \([0-9]*\) against.*/\1/p' $(CHECK_FAULTS)/eco_gap_total_undamaged.log); \
	after=$$(sed -n 's/^ECO gap \([0-9]*\) against.*/\1/p' $(CHECK_FAULTS)/eco_gap_total.log); \
	grep -q 'over the budget' $(CHECK_FAULTS)/eco_gap_total.log && [ -n "$$before" ] && [ -n "$$after" ] && [ $$after -gt $$before ] \
	    || { echo "FAULT MISSED: the damage did not widen the gap"; exit 1; }; \
	echo "fault caught: eco gap, $$before to mend before the damage and $$after after"

# a check that cannot read its input fails
missing-input-faults:
	@mkdir -p $(CHECK_FAULTS)
	@missed=""; \
	python3 scripts/scan_shift.py --netlist $(CHECK_FAULTS)/missing.v --work $(CHECK_FAULTS)/scan_missing > $(CHECK_FAULTS)/missing.log 2>&1 \
	    && missed="$$missed scan-shift"; \
	CHECK_DB=$(CHECK_DB) CHECK_PARASITICS=$(CHECK_FAULTS)/missing.spef CHECK_CORNER=ss CHECK_MODE=func \
	    $(CHECK_OPENROAD) scripts/clock_slew.tcl >> $(CHECK_FAULTS)/missing.log 2>&1 && missed="$$missed clock-slew"; \
	CHECK_DB=$(CHECK_FAULTS)/missing.odb $(CHECK_OPENROAD) scripts/cell_mix.tcl >> $(CHECK_FAULTS)/missing.log 2>&1 \
	    && missed="$$missed cell-mix"; \
	python3 scripts/eco_gap_total.py $(CHECK_FAULTS)/missing.txt >> $(CHECK_FAULTS)/missing.log 2>&1 && missed="$$missed eco-gap"; \
	grep -E 'FAIL' $(CHECK_FAULTS)/missing.log; \
	if [ -n "$$missed" ]; then echo "FAULT MISSED: passed with a missing input:$$missed"; exit 1; fi; \
	echo "fault caught: missing inputs"

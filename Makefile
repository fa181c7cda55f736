SHELL := /bin/bash
export TMPDIR := /tmp
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG = signoff/insch_ecmp.toml
SIGNOFF_ECO_CONFIG = signoff/insch_ecmp_eco.toml
SIGNOFF_MECO_CONFIG = signoff/insch_ecmp_meco.toml
SIGNOFF_THREADS ?= 8

include flow/flow.mk
include flow/backend.mk
include eco/eco.mk
include eco/meco.mk
include model/model.mk
include scripts/signoff.mk

.DEFAULT_GOAL := test

.PHONY: test ci function function-meco directed early check-floorplan check-floorplan-fault xcheck xcheck-fault formal signoff

# continuous integration
test: ci

ci: function function-meco xcheck-fault place early check-floorplan check-floorplan-fault

# the faults check plants the faults of signoff/insch_ecmp.toml, each of which the directed bench must show
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage,faults --out build/signoff/function

# the metal revision's bench, mutants and coverage on the patched copies
function-meco: meco-source
	signoff run $(SIGNOFF_MECO_CONFIG) -j $(SIGNOFF_THREADS) --only design,bench,mutants,coverage --out build/signoff/function_meco

# the directed bench beside the main one, built with Verilator, both runs
directed:
	scripts/directed.sh build/directed boundaries idle_payload

early: $(FLOW_BUILD)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_BUILD)/5_place.odb --out build/signoff/early

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/5_place.odb
	CHECK_DB=$(FLOW_BUILD)/5_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# the same check on a damaged copy must fail
check-floorplan-fault: $(FLOW_BUILD)/5_place.odb
	openroad -no_init -no_splash -exit scripts/damage_floorplan.tcl
	if CHECK_DB=$(FLOW_BUILD)/check/damaged.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/check/damaged.log 2>&1; then \
	    echo "floorplan check passed a damaged database"; exit 1; \
	else \
	    grep FAIL $(FLOW_BUILD)/check/damaged.log; \
	fi

# four-state simulation after reset
XCHECK_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -s x_check_tb -o build/xcheck/x_check.vvp tb/x_check_tb.v $(RTL_FILES) tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_L.v $(XCHECK_CELLS)
	vvp -n build/xcheck/x_check.vvp | tee build/xcheck/x_check.log
	grep -q "X_CHECK PASS" build/xcheck/x_check.log

# the same check with an unwritten table entry must fail
xcheck-fault: xcheck
	if vvp -n build/xcheck/x_check.vvp +unwritten_group > build/xcheck/x_check_fault.log 2>&1; then \
	    echo "four-state check passed with an unwritten entry"; exit 1; \
	fi
	grep -m 3 "X_CHECK FAIL\|unknown" build/xcheck/x_check_fault.log

formal:
	$(MAKE) -C formal all faults

# whole sign-off, outside continuous integration: rebuilds to GDS, then the command and the
# project's own checks on the three revisions
# The summary says PASS only when each level's verdict is SIGNOFF PASS and every own check passes,
# and otherwise names each level that is open or failed and each check that failed.
signoff: final views eco eco-views meco meco-views
	@$(MAKE) --no-print-directory signoff-run

# hold buffer goals (specification, section Hold margins)
HOLD_GOAL_FREEZE = 1700
HOLD_GOAL_ECO_PCT = 5.98

# the same on the databases as built
.PHONY: signoff-run
signoff-run:
	@mkdir -p build/signoff; \
	open=""; failed=""; \
	for config in $(SIGNOFF_CONFIG) $(SIGNOFF_ECO_CONFIG) $(SIGNOFF_MECO_CONFIG); do \
	    level=$$(basename $$config .toml); \
	    signoff run $$config -j $(SIGNOFF_THREADS) --record 2>&1 | tee build/signoff/$$level.log; \
	    verdict=$$(grep "^SIGNOFF " build/signoff/$$level.log | tail -n 1); \
	    case "$$verdict" in \
	        "SIGNOFF PASS "*) ;; \
	        "SIGNOFF OPEN "*) open="$$open $$level ($$(echo "$$verdict" | grep -o "open: [^;]*"))";; \
	        *) failed="$$failed $$level ($${verdict:-no verdict})";; \
	    esac; \
	done; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(FLOW_BUILD)/final.odb CHECK_HOLD_GOAL_COUNT=$(HOLD_GOAL_FREEZE) \
	    || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(FLOW_BUILD)/eco.odb CHECK_HOLD_GOAL_PCT=$(HOLD_GOAL_ECO_PCT) \
	    || failed="$$failed own-checks-eco"; \
	$(MAKE) --no-print-directory own-checks CHECK_DB=$(FLOW_BUILD)/meco.odb CHECK_HOLD_GOAL_PCT=$(HOLD_GOAL_ECO_PCT) \
	    || failed="$$failed own-checks-meco"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	for db in final eco meco; do \
	    CHECK_DB=$(FLOW_BUILD)/$$db.odb CHECK_MAX_UTIL=75 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl || failed="$$failed floorplan-$$db"; \
	done; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed$${open:+; open:$$open}"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "MAKE SIGNOFF OPEN:$$open"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

# pin order table of the integration notes, from the routed DEF
.PHONY: pin-order
pin-order: $(FLOW_BUILD)/final.def
	python3 scripts/pin_order.py $< doc/pin_order.rst

# make -f model/model.mk model       both bucket loop models, outside CI
# make -f model/model.mk model-faults each fault switch must give an error

MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := bucket_ops bucket_pipeline

.PHONY: model model-faults model-selftest

model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, and a run past the limit fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	grep -A2 "State Space Explored" $@

FAULTS := \
	bucket_pipeline:WINDOW:3:2 \
	bucket_pipeline:FIRST_PASS_RULE:true:false \
	bucket_ops:FIRST_PASS_RULE:true:false \
	bucket_ops:SOFTWARE_DRAIN:true:false

model-faults:
	mkdir -p $(MODEL_BUILD)/faults
	@for fault in $(FAULTS); do \
		set -- $$(echo $$fault | tr ':' ' '); \
		name=$(MODEL_BUILD)/faults/$$1_$$2; \
		sed "s/^  $$2 : $$3;/  $$2 : $$4;/" $(MODEL_DIR)/$$1.m > $$name.m; \
		grep -q "^  $$2 : $$4;" $$name.m || { echo "switch $$2 not found in $$1"; exit 1; }; \
		rumur --threads 1 --output $$name.c $$name.m > /dev/null || exit 1; \
		cc -O2 -mcx16 -o $$name.bin $$name.c -lpthread || exit 1; \
		if timeout $(MODEL_TIMEOUT) $$name.bin > $$name.log 2>&1; then \
			echo "$$1 with $$2 = $$4 found no error"; exit 1; \
		fi; \
		grep -q "error(s) found" $$name.log || { echo "$$1 with $$2 = $$4 did not finish"; exit 1; }; \
		echo "$$1 with $$2 = $$4: $$(grep -A2 'error trace for the error' $$name.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done

model-selftest:
	python3 model/insch_ecmp_model.py --selftest

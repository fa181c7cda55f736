# sources of the metal revision: released RTL, model and testbench with eco/discard_route.patch applied
MECO_PATCH = eco/discard_route.patch
MECO_SOURCE = build/meco/source
MECO_INPUTS = $(wildcard rtl/*.v) model/insch_ecmp_model.py $(wildcard tb/*.sv tb/*.v tb/models/*.v)

.PHONY: meco-source

meco-source: $(MECO_SOURCE).stamp

# Every hunk must apply at its own line with no fuzz. An offset also fails, because it means that
# the released files are not the ones that the patch was made against.
$(MECO_SOURCE).stamp: $(MECO_PATCH) $(MECO_INPUTS) eco/meco_source.mk
	rm -rf $(MECO_SOURCE) $@
	mkdir -p $(MECO_SOURCE)/model
	cp -r rtl tb $(MECO_SOURCE)/
	cp model/insch_ecmp_model.py $(MECO_SOURCE)/model/
	cd $(MECO_SOURCE) && patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$(MECO_PATCH) > patch.log 2>&1 \
	    || { cat patch.log; echo "$(MECO_PATCH) does not apply to the released sources"; exit 1; }
	cat $(MECO_SOURCE)/patch.log
	if grep -E -i "offset|fuzz|reject|failed|reversed|ignor" $(MECO_SOURCE)/patch.log; then \
	    echo "$(MECO_PATCH) does not apply cleanly"; exit 1; \
	fi
	if find $(MECO_SOURCE) -name "*.rej" -o -name "*.orig" | grep .; then \
	    echo "$(MECO_PATCH) left rejects"; exit 1; \
	fi
	rm $(MECO_SOURCE)/patch.log
	touch $@

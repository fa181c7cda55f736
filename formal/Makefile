BUILD ?= ../build/formal
SBY ?= sby

FIRST_RUN = $(BUILD)/bucket_order_fault_first
FORWARD_RUN = $(BUILD)/bucket_order_fault_forward

.PHONY: all prove cover faults fault_first fault_forward

all: prove cover faults

prove:
	$(SBY) -f -j 2 --prefix $(BUILD)/bucket_order bucket_order.sby order data

cover:
	$(SBY) -f --prefix $(BUILD)/bucket_order bucket_order.sby cover

# each fault is patched into the copy that sby sets up, and its task expects FAIL
faults: fault_first fault_forward

# a walker that never starts a first pass
fault_first:
	rm -rf $(FIRST_RUN)
	$(SBY) --setup -d $(FIRST_RUN) bucket_order.sby fault_first
	sed -i -e "s/sweep_first <= 1'b1;/sweep_first <= 1'b0;/" $(FIRST_RUN)/src/bucket_stage.v
	! cmp -s ../rtl/bucket_stage.v $(FIRST_RUN)/src/bucket_stage.v
	$(SBY) $(FIRST_RUN)

# forwarding from the write port and history 1 only
fault_forward:
	rm -rf $(FORWARD_RUN)
	$(SBY) --setup -d $(FORWARD_RUN) bucket_order.sby fault_forward
	sed -i -e "s/wire match_history = .*;/wire match_history = 1'b0;/" $(FORWARD_RUN)/src/bucket_stage.v
	! cmp -s ../rtl/bucket_stage.v $(FORWARD_RUN)/src/bucket_stage.v
	$(SBY) $(FORWARD_RUN)

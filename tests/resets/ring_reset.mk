RING_RESET_DIR := build/ring_reset
RING_RESET_BENCH := tests/resets/ring_reset_tb.sv
RING_RESET_STUCK := $(RING_RESET_DIR)/stuck

# the whole block on the kit's cell and SRAM models, as the sim target runs it
ring_reset_sim = $(SIM) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(addprefix -v ,$(SIM_MODELS)) $(1) \
	$(RING_RESET_BENCH) --top ring_reset_tb +period_ns=$(CLK_PERIOD_NS)

# the last RINGRESET PASS or RINGRESET FAIL line of a log decides
ring_reset_result = grep -E '^RINGRESET (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx 'RINGRESET PASS'

.PHONY: check-ring-reset check-ring-reset-fault

check-ring-reset:
	@mkdir -p $(RING_RESET_DIR)
	@log=$(RING_RESET_DIR)/ring_reset.log; \
	$(call ring_reset_sim,$(RTL_FILES)) > $$log 2>&1; status=$$?; \
	grep '^RINGRESET FAIL ' $$log | head -n 30; grep -E '^(ring_reset |RINGRESET (PASS|FAIL)$$)' $$log; \
	if [ $$status -ne 0 ] || ! $(call ring_reset_result,$$log); then \
		echo "check-ring-reset: failed, see $$log"; tail -n 5 $$log; exit 1; \
	fi

# A copy whose ring stage leaves its in-reset word after one edge must fail at the second edge after a
# fall, where the ring ends of the FIFOs are not yet reset and a hop-0 request would be taken.
check-ring-reset-fault:
	@rm -rf $(RING_RESET_STUCK) && mkdir -p $(RING_RESET_STUCK)
	@cp -r rtl design.json $(RING_RESET_STUCK)/
	@sed -i "s/(core_up & core_up_last)/(core_up \& 1'b1)/" $(RING_RESET_STUCK)/rtl/ring_node.sv
	@diff rtl/ring_node.sv $(RING_RESET_STUCK)/rtl/ring_node.sv > $(RING_RESET_DIR)/stuck.diff; \
	removed=$$(grep -c '^<' $(RING_RESET_DIR)/stuck.diff); added=$$(grep -c "^>.*(core_up & 1'b1)" $(RING_RESET_DIR)/stuck.diff); \
	if [ "$$removed" -ne 2 ] || [ "$$added" -ne 2 ] || [ "$$(grep -c '^>' $(RING_RESET_DIR)/stuck.diff)" -ne 2 ]; then \
		echo "$@: the copy of ring_node.sv does not differ in exactly the two lines of core_up & core_up_last"; \
		cat $(RING_RESET_DIR)/stuck.diff; exit 1; \
	fi
	@files=$$(python3 -c 'import json; print(" ".join("$(RING_RESET_STUCK)/" + name for name in json.load(open("$(RING_RESET_STUCK)/design.json"))["files"]))'); \
	log=$(RING_RESET_DIR)/ring_reset.stuck.log; \
	$(call ring_reset_sim,$$files) > $$log 2>&1; \
	if $(call ring_reset_result,$$log); then echo "$@: the bench passed on the stuck copy"; exit 1; fi; \
	grep -E '^RINGRESET FAIL$$' $$log > /dev/null \
		|| { echo "$@: the bench did not run to its verdict on the stuck copy"; tail -n 5 $$log; exit 1; }; \
	grep '^RINGRESET FAIL ' $$log | head -n 30; grep -E '^(ring_reset |RINGRESET FAIL$$)' $$log; \
	grep -q '^RINGRESET FAIL .* at ring edge 2 after the fall' $$log \
		|| { echo "$@: no failure at the second ring edge after a fall"; exit 1; }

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

# test mode with clk stopped: after an rst_n pulse the core-ready flag stays clear, so requests are refused
TEST_MODE_READY_BENCH := tests/resets/test_mode_ready_tb.sv
TEST_MODE_READY_COPY := $(RING_RESET_DIR)/test_mode_ready
test_mode_ready_sim = $(SIM) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(addprefix -v ,$(SIM_MODELS)) $(1) \
	$(TEST_MODE_READY_BENCH) --top test_mode_ready_tb +period_ns=$(CLK_PERIOD_NS)
test_mode_ready_result = grep -E '^TESTMODEREADY (PASS|FAIL)$$' $(1) | tail -n 1 | grep -qx 'TESTMODEREADY PASS'

.PHONY: check-test-mode-ready check-test-mode-ready-fault

check-test-mode-ready:
	@mkdir -p $(RING_RESET_DIR)
	@log=$(RING_RESET_DIR)/test_mode_ready.log; \
	$(call test_mode_ready_sim,$(RTL_FILES)) > $$log 2>&1; status=$$?; \
	grep -E '^(TESTMODEREADY|test_mode_ready)' $$log; \
	if [ $$status -ne 0 ] || ! $(call test_mode_ready_result,$$log); then \
		echo "check-test-mode-ready: failed, see $$log"; tail -n 5 $$log; exit 1; \
	fi

# A copy whose core-ready flag takes the clear of the raw resets only through ring_reset_done, which test
# mode holds at 1, must fail: the mutant of that AND survived the mutant check on e55c67c.
check-test-mode-ready-fault:
	@rm -rf $(TEST_MODE_READY_COPY) && mkdir -p $(TEST_MODE_READY_COPY)
	@cp -r rtl design.json $(TEST_MODE_READY_COPY)/
	@sed -i "s/assign core_ready_in_n = fifo_rst_n & core_hold_n;/assign core_ready_in_n = 1'b1 \& core_hold_n;/" \
		$(TEST_MODE_READY_COPY)/rtl/ring_cdc.sv
	@test "$$(diff rtl/ring_cdc.sv $(TEST_MODE_READY_COPY)/rtl/ring_cdc.sv | grep -c '^[<>]')" -eq 2 \
		|| { echo "$@: the copy of ring_cdc.sv does not differ in exactly the line of core_ready_in_n"; exit 1; }
	@files=$$(python3 -c 'import json; print(" ".join("$(TEST_MODE_READY_COPY)/" + name for name in json.load(open("$(TEST_MODE_READY_COPY)/design.json"))["files"]))'); \
	log=$(RING_RESET_DIR)/test_mode_ready.fault.log; \
	$(call test_mode_ready_sim,$$files) > $$log 2>&1; \
	grep -E '^(TESTMODEREADY|test_mode_ready)' $$log | head -n 8; \
	if $(call test_mode_ready_result,$$log); then echo "$@: the bench passed on the copy"; exit 1; fi; \
	grep -q '^TESTMODEREADY FAIL test mode, clk stopped after an rst_n pulse' $$log \
		|| { echo "$@: the copy failed otherwise"; exit 1; }

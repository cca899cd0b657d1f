ENGINE_DIR := build/engine
ENGINE_BENCH := tests/engine/engine_tb.sv
ENGINE_PERIOD ?= 7.143

# the engine alone, with the nominal store and its macros, on the kit's cell and SRAM models
engine_sim = $(SIM) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(addprefix -v ,$(SIM_MODELS)) $(1) $(ENGINE_BENCH) \
	--top engine_tb +period_ns=$(ENGINE_PERIOD)

# the last ENGINE PASS or ENGINE FAIL line of a log decides
engine_result = grep -E '^ENGINE (PASS|FAIL)' $(1) | tail -n 1 | grep -q '^ENGINE PASS'

.PHONY: check-engine check-engine-fault

check-engine:
	@mkdir -p $(ENGINE_DIR)
	@$(call engine_sim,$(RTL_FILES)) > $(ENGINE_DIR)/engine.log 2>&1; status=$$?; \
	grep -E '^(engine|summary|latency|ENGINE)' $(ENGINE_DIR)/engine.log | head -n 30; \
	if [ $$status -ne 0 ] || ! $(call engine_result,$(ENGINE_DIR)/engine.log); then \
		echo "check-engine: failed, see $(ENGINE_DIR)/engine.log"; tail -n 5 $(ENGINE_DIR)/engine.log; exit 1; \
	fi

# A copy of the divider whose two-bit step subtracts D where it needs 3D must fail on an update's data.
ENGINE_FAULT_DIR := $(ENGINE_DIR)/fault
ENGINE_FAULT_FILES = $(patsubst rtl/alpha_divider.sv,$(ENGINE_FAULT_DIR)/alpha_divider.sv,$(RTL_FILES))

check-engine-fault:
	@mkdir -p $(ENGINE_FAULT_DIR)
	@sed '/three_d =/s/ + / - /' rtl/alpha_divider.sv > $(ENGINE_FAULT_DIR)/alpha_divider.sv
	@test "$$(cmp -l rtl/alpha_divider.sv $(ENGINE_FAULT_DIR)/alpha_divider.sv | wc -l)" -eq 1 \
		|| { echo "check-engine-fault: the divider copy does not differ in exactly one character"; exit 1; }
	@log=$(ENGINE_DIR)/engine.fault.log; \
	$(call engine_sim,$(ENGINE_FAULT_FILES)) > $$log 2>&1; \
	if $(call engine_result,$$log); then \
		echo "check-engine-fault: the bench passed on the damaged divider"; exit 1; \
	fi; \
	grep -m 1 '^ENGINE FAIL.*upd_data .*, expected ' $$log \
		|| { echo "check-engine-fault: failed otherwise"; tail -n 5 $$log; exit 1; }

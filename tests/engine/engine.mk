ENGINE_DIR := build/engine
ENGINE_BENCH := tests/engine/engine_tb.sv
ENGINE_PERIOD ?= 7.143
ENGINE_CASES := tests/cases/engine_vectors.hex
ENGINE_LARGE := tests/engine/large_vectors.hex

# the engine alone, with the nominal store and its macros, on the kit's cell and SRAM models
engine_sim = $(SIM) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(addprefix -v ,$(SIM_MODELS)) $(1) $(ENGINE_BENCH) \
	--top engine_tb +period_ns=$(ENGINE_PERIOD)

# the last ENGINE PASS or ENGINE FAIL line of a log decides
engine_result = grep -E '^ENGINE (PASS|FAIL)' $(1) | tail -n 1 | grep -q '^ENGINE PASS'

.PHONY: check-engine check-engine-fault check-engine-fault-large

# Every vector file runs even after a failure, so that each gets its own summary.
check-engine:
	@mkdir -p $(ENGINE_DIR)
	@python3 tests/engine/make_large_cases.py $(ENGINE_DIR)/large_vectors.hex > /dev/null \
		&& cmp -s $(ENGINE_DIR)/large_vectors.hex $(ENGINE_LARGE) \
		|| { echo "check-engine: $(ENGINE_LARGE) differs from what make_large_cases.py writes now"; exit 1; }
	@failed=0; \
	for run in cases:$(ENGINE_CASES) large:$(ENGINE_LARGE); do \
		vectors=$${run#*:}; log=$(ENGINE_DIR)/engine.$${run%%:*}.log; \
		$(call engine_sim,$(RTL_FILES)) +vectors=$$vectors > $$log 2>&1; status=$$?; \
		grep -E '^(engine|summary|latency|ENGINE)' $$log | head -n 30; \
		if [ $$status -ne 0 ] || ! $(call engine_result,$$log); then \
			echo "check-engine: failed on $$vectors, see $$log"; tail -n 5 $$log; failed=1; \
		fi; \
	done; \
	exit $$failed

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

# The divider copy takes the sign of 4r - 3D from bit 33 of the first difference in place of bit 34.
# The two bits differ only for N of 2^33 or more, so the large vectors must fail on an update's data.
# The run of the reference vectors on the same copy is printed only, because they are known to pass.
ENGINE_LARGE_FAULT_DIR := $(ENGINE_DIR)/fault_large
ENGINE_LARGE_FAULT_FILES = $(patsubst rtl/alpha_divider.sv,$(ENGINE_LARGE_FAULT_DIR)/alpha_divider.sv,$(RTL_FILES))

check-engine-fault-large:
	@mkdir -p $(ENGINE_LARGE_FAULT_DIR)
	@sed 's/first\[34\]/first[33]/' rtl/alpha_divider.sv > $(ENGINE_LARGE_FAULT_DIR)/alpha_divider.sv
	@test "$$(cmp -l rtl/alpha_divider.sv $(ENGINE_LARGE_FAULT_DIR)/alpha_divider.sv | wc -l)" -eq 1 \
		|| { echo "check-engine-fault-large: the divider copy does not differ in exactly one character"; exit 1; }
	@log=$(ENGINE_DIR)/engine.fault_large.log; \
	$(call engine_sim,$(ENGINE_LARGE_FAULT_FILES)) +vectors=$(ENGINE_LARGE) > $$log 2>&1; \
	if $(call engine_result,$$log); then \
		echo "check-engine-fault-large: the bench passed on the damaged divider"; exit 1; \
	fi; \
	grep -m 1 '^ENGINE FAIL.*upd_data .*, expected ' $$log \
		|| { echo "check-engine-fault-large: failed otherwise"; tail -n 5 $$log; exit 1; }
	@log=$(ENGINE_DIR)/engine.fault_large.cases.log; \
	$(call engine_sim,$(ENGINE_LARGE_FAULT_FILES)) +vectors=$(ENGINE_CASES) > $$log 2>&1; \
	echo "check-engine-fault-large: $(ENGINE_CASES) alone on this copy: $$(grep -E '^ENGINE (PASS|FAIL)' $$log | tail -n 1)"

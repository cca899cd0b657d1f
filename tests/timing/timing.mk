TIMING_DIR := build/timing
TIMING_BENCH := tests/timing/interface_timing_tb.sv
TIMING_LANES := 2 3

# the whole block on the kit's cell and SRAM models: lanes, more plusargs
timing_sim = $(SIM) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(addprefix -v ,$(SIM_MODELS)) $(RTL_FILES) $(TIMING_BENCH) \
	--top interface_timing_tb_lanes$(1) +period_ns=$(CLK_PERIOD_NS) $(2)

.PHONY: check-interface-timing check-interface-timing-fault

check-interface-timing:
	@mkdir -p $(TIMING_DIR)
	@failed=0; \
	for lanes in $(TIMING_LANES); do \
		log=$(TIMING_DIR)/timing.$$lanes.log; \
		$(call timing_sim,$$lanes) > $$log 2>&1; status=$$?; \
		grep -E '^TIMING (figure|error|PASS|FAIL)' $$log; \
		if [ $$status -ne 0 ] || ! grep -E '^TIMING (PASS|FAIL)' $$log | tail -n 1 | grep -q '^TIMING PASS'; then \
			echo "check-interface-timing: $$lanes lanes failed, see $$log"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Each figure is run off by one and must be reported as failing: exact figures one edge late and one
# early, bounds one below the worst case measured, since a bound above it cannot fail. The figures are
# read from an unshifted run, so the bench holds the documented ones once.
check-interface-timing-fault:
	@mkdir -p $(TIMING_DIR)
	@failed=0; \
	for lanes in $(TIMING_LANES); do \
		base=$(TIMING_DIR)/fault.$$lanes.base.log; \
		$(call timing_sim,$$lanes) > $$base 2>&1; \
		exact=$$(sed -n 's/^TIMING figure \([a-z_]*\) lanes [0-9]*: .*, documented \([0-9][0-9]*\) (.*/\1:\2/p' $$base); \
		bounds=$$(sed -n 's/^TIMING figure \([a-z_]*\) lanes [0-9]*: .* \([0-9][0-9]*\), documented at most [0-9][0-9]* (.*/\1:\2/p' $$base); \
		if [ -z "$$exact" ] || [ -z "$$bounds" ]; then \
			echo "check-interface-timing-fault: no figures in $$base"; failed=1; continue; \
		fi; \
		for shift in late early; do \
			args=""; names=""; \
			for item in $$exact; do \
				name=$${item%%:*}; value=$${item##*:}; \
				if [ $$shift = late ]; then value=$$((value + 1)); else value=$$((value - 1)); fi; \
				args="$$args +expect_$$name=$$value"; names="$$names $$name"; \
			done; \
			if [ $$shift = early ]; then \
				for item in $$bounds; do \
					name=$${item%%:*}; value=$$(($${item##*:} - 1)); \
					args="$$args +expect_$$name=$$value"; names="$$names $$name"; \
				done; \
			fi; \
			log=$(TIMING_DIR)/fault.$$lanes.$$shift.log; \
			$(call timing_sim,$$lanes,$$args) > $$log 2>&1; \
			for name in $$names; do \
				line=$$(grep -m 1 "^TIMING figure $$name lanes $$lanes:" $$log); \
				case "$$line" in \
					*", FAIL") echo "check-interface-timing-fault: $$shift $$line" ;; \
					"") echo "check-interface-timing-fault: $$shift $$name lanes $$lanes not reported, see $$log"; failed=1 ;; \
					*) echo "check-interface-timing-fault: $$shift $$name lanes $$lanes not caught: $$line"; failed=1 ;; \
				esac; \
			done; \
			grep -q "^TIMING FAIL lanes $$lanes" $$log \
				|| { echo "check-interface-timing-fault: $$shift run with $$lanes lanes did not end in TIMING FAIL"; failed=1; }; \
		done; \
	done; \
	exit $$failed

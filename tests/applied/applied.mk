APPLIED_DIR := build/applied
APPLIED_BENCH := tests/applied/applied_tb.sv
APPLIED_MEND := tests/applied/mend.patch
APPLIED_RELEASE := $(APPLIED_DIR)/release-2.0
APPLIED_LANES := 2 3
APPLIED_CASES := A B

# the whole block on the kit's cell and SRAM models: files, lanes, case, more plusargs
applied_sim = $(SIM) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(addprefix -v ,$(SIM_MODELS)) $(1) $(APPLIED_BENCH) \
	--top applied_tb_lanes$(2) +case=$(3) +period_ns=$(CLK_PERIOD_NS) $(4)

# the last APPLIED PASS or APPLIED FAIL line of a log decides
applied_result = grep -E '^APPLIED (PASS|FAIL)' $(1) | tail -n 1 | grep -q '^APPLIED PASS'

.PHONY: check-applied check-applied-fault

check-applied:
	@mkdir -p $(APPLIED_DIR)
	@failed=0; \
	for lanes in $(APPLIED_LANES); do \
		for case in $(APPLIED_CASES); do \
			log=$(APPLIED_DIR)/applied.$$case.$$lanes.log; \
			$(call applied_sim,$(RTL_FILES),$$lanes,$$case) > $$log 2>&1; status=$$?; \
			grep -E '^APPLIED' $$log | tail -n 1; \
			if [ $$status -ne 0 ] || ! $(call applied_result,$$log); then \
				echo "check-applied: case $$case with $$lanes lanes failed, see $$log"; tail -n 5 $$log; failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

# Release 2.0's applied store is the working tree with the mend taken back. Its write pair waits for
# three cycles without a burst start, so a train of three-snapshot bursts must give the stale probe in
# case A and the dropped update in case B. Trains of four-snapshot bursts leave such gaps, and the same
# copy must pass with them, so that the failures come from the schedule alone.
check-applied-fault:
	@rm -rf $(APPLIED_RELEASE)
	@mkdir -p $(APPLIED_RELEASE)
	@cp -r rtl design.json $(APPLIED_RELEASE)/
	@cd $(APPLIED_RELEASE) && patch -R -N -p1 -F 0 --no-backup-if-mismatch < $(CURDIR)/$(APPLIED_MEND) > patch.log 2>&1 \
		|| { echo "check-applied-fault: $(APPLIED_MEND) does not reverse cleanly on rtl/"; cat patch.log; exit 1; }
	@failed=0; \
	files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
		$(APPLIED_RELEASE)/design.json $(APPLIED_RELEASE)); \
	for lanes in $(APPLIED_LANES); do \
		for case in $(APPLIED_CASES); do \
			log=$(APPLIED_DIR)/release-2.0.$$case.$$lanes.log; \
			$(call applied_sim,$$files,$$lanes,$$case) > $$log 2>&1; \
			grep -E '^APPLIED' $$log | tail -n 1; \
			case $$case in \
				A) expected='^APPLIED FAIL case A: channel 10 probe at cycle .* used the old weights' ;; \
				B) expected='^APPLIED FAIL case B: UPDATE_DROPS read [1-9][0-9]* after the train, expected 0' ;; \
			esac; \
			if $(call applied_result,$$log); then \
				echo "check-applied-fault: case $$case with $$lanes lanes passed on release 2.0"; failed=1; \
			elif ! grep -m 1 "$$expected" $$log \
				|| { [ $$case = B ] && ! grep -m 1 '^APPLIED FAIL case B: channel 50 burst after the train .* used the old weights' $$log; }; then \
				echo "check-applied-fault: case $$case with $$lanes lanes failed otherwise, see $$log"; failed=1; \
			fi; \
			log=$(APPLIED_DIR)/release-2.0.$$case.$$lanes.train4.log; \
			$(call applied_sim,$$files,$$lanes,$$case,+train_burst=4) > $$log 2>&1; status=$$?; \
			grep -E '^APPLIED' $$log | tail -n 1; \
			if [ $$status -ne 0 ] || ! $(call applied_result,$$log); then \
				echo "check-applied-fault: case $$case with $$lanes lanes and four-snapshot trains failed on release 2.0, see $$log"; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

# The bench mend tb/mends/early_sync_settle.patch, which the locked testbench took for release 2.0, kept
# as a record, and the runs that compare the bench with and without it. tb/galangal_tb.sv equals the
# locked bench and holds the mend; the bench before the mend (the pre-mend bench) is rebuilt from it by
# reversing the patch. The grade's own runs of the bench, coverage and mutants are make check-bench.
#
#   make bench-mend-record        the pre-mend bench rebuilt by reversing the patch exactly (no fuzz), and
#                                 the patch applied to that copy again gives tb/galangal_tb.sv byte for byte
#   make bench-mend-record-fault  a damaged copy of the patch, which bench-mend-record must refuse
#   make bench-premend            the pre-mend bench at the grade's 7.143 ns (design, bench): must fail in
#                                 run test=early_sync on its construction lines and pass every other run
#   make bench-premend-fault      the expectation of bench-premend on made-up reports, which must refuse
#                                 three wrong cases
#   make bench-periods            the bench with clk at periods between 7.143 and 8.333 ns (MEND_PERIODS)
#   make bench-seeds              all 12 runs at 7.143 ns with +seed=1, 2, 3, on the bench (must pass) and
#                                 on the pre-mend bench (reported only)
#   make bench-rel13              release 1.3's RTL (commit b1b58f7 with its status counter patch) on the
#                                 bench at 7.143 and 8.333 ns; needs the commit in the clone's history
#   make bench-plants             two planted RTL faults, each of which must fail run test=early_sync on
#                                 one of the test's checks
#   make bench-sweep              every run in the project's simulator at clk periods from 7.143 to
#                                 8.333 ns (MEND_SWEEP_STEP apart), on the bench and the pre-mend bench
#   make bench-probe              the probe tb/mends/probes/quiet_ring_edge.patch on a copy of the bench:
#                                 test=counter_clear at 8.0 ns (no quiet ring edge) and at 7.143 ns
#   make bench-mend-table         the table of the runs above that have a report, for the run record
#
# The targets bench-mend, bench-mend-8333, bench-mend-locked, bench-mend-gatesim and
# bench-mend-gatesim-workload, which patched a copy of the bench before the lock took the mend, are taken
# out: run record V1 names the commit at which each last ran, what it gave, and what stands for it now.

MEND_PATCH ?= tb/mends/early_sync_settle.patch
MEND_DIR ?= build/bench_mend
PREMEND_TB := $(MEND_DIR)/premend/tb/galangal_tb.sv
MEND_CONFIG := signoff/$(GRADE).bench_mend.toml
MEND_JOBS ?= $(THREADS)
MEND_SEEDS := 1 2 3
MEND_PERIODS ?= 7.5 8.0
MEND_SWEEP_STEP ?= 0.02
MEND_REL13 := b1b58f7
MEND_PLANTS := $(sort $(wildcard tb/mends/plants/*.patch))
MEND_RTL := $(filter rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: bench-mend-record bench-mend-record-fault bench-premend bench-premend-fault bench-periods bench-seeds bench-rel13 \
	bench-plants bench-sweep bench-probe bench-mend-table

# Rewritten on every call. The patch must reverse exactly on tb/galangal_tb.sv, and applied again to the
# reversed copy it must give tb/galangal_tb.sv back; otherwise the target stops and leaves no copy. The
# copy is made beside the old one and replaces it only when it differs, so that runs of several targets
# side by side never see it missing.
bench-mend-record:
	@work=$(MEND_DIR)/premend.new.$$$$; rm -rf $$work && mkdir -p $$work/tb && cp tb/galangal_tb.sv $$work/tb/ && \
	if ! patch -R --fuzz=0 --silent --reject-file=- --no-backup-if-mismatch -p1 -d $$work < $(MEND_PATCH); then \
		echo "bench-mend-record: $(MEND_PATCH) does not reverse on tb/galangal_tb.sv"; rm -rf $$work $(PREMEND_TB); exit 1; \
	fi; \
	mkdir -p $$work/again/tb && cp $$work/tb/galangal_tb.sv $$work/again/tb/ && \
	if ! patch --fuzz=0 --silent --reject-file=- --no-backup-if-mismatch -p1 -d $$work/again < $(MEND_PATCH) || \
		! cmp -s $$work/again/tb/galangal_tb.sv tb/galangal_tb.sv; then \
		echo "bench-mend-record: the pre-mend copy with $(MEND_PATCH) is not tb/galangal_tb.sv"; rm -rf $$work $(PREMEND_TB); exit 1; \
	fi; \
	mkdir -p $(dir $(PREMEND_TB)) && { cmp -s $$work/tb/galangal_tb.sv $(PREMEND_TB) || mv -f $$work/tb/galangal_tb.sv $(PREMEND_TB); } && \
	rm -rf $$work && echo "bench-mend-record: tb/galangal_tb.sv is $(PREMEND_TB) with $(MEND_PATCH), and nothing else"

# a copy of the patch whose context no longer matches the bench: bench-mend-record must stop
bench-mend-record-fault:
	@mkdir -p $(MEND_DIR)/fault
	@sed 's/^ \(    load_nominal(0, 8, 0);\)$$/ \1 \/\/ damaged/' $(MEND_PATCH) > $(MEND_DIR)/fault/damaged.patch
	@! cmp -s $(MEND_PATCH) $(MEND_DIR)/fault/damaged.patch || { echo "bench-mend-record-fault: the damage found no line"; exit 1; }
	@if $(MAKE) --no-print-directory bench-mend-record MEND_PATCH=$(MEND_DIR)/fault/damaged.patch MEND_DIR=$(MEND_DIR)/fault; then \
		echo "bench-mend-record-fault: the damaged patch was taken"; exit 1; \
	else echo "bench-mend-record-fault: the damaged patch was refused, as it must be"; fi

# The failing case of the patch's header: the pre-mend bench at 7.143 ns. The target passes only when
# run test=early_sync fails on the bench's construction lines alone and each other run passes.
bench-premend: bench-mend-record
	python3 scripts/design_variant.py --replace tb/galangal_tb.sv=$(PREMEND_TB) design.json $(MEND_DIR)/premend/design.json
	signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/premend/design.json --only design,bench \
		--out build/signoff/bench_premend -j $(MEND_JOBS); echo "bench-premend: signoff ended $$?"
	python3 scripts/bench_mend_table.py build/signoff --only bench_premend --expect-construction early_sync

# The expectation of bench-premend on made-up reports (scripts/bench_expect_cases.py): the failing case
# must be accepted, and a report where test=early_sync passes, fails on a check of the test, or comes
# with another failing run, must be refused.
bench-premend-fault:
	@dir=$(MEND_DIR)/expect_fault; rm -rf $$dir && python3 scripts/bench_expect_cases.py $$dir || exit 1; \
	python3 scripts/bench_mend_table.py $$dir/good --only bench_premend --expect-construction early_sync > $$dir/good.log 2>&1 \
		|| { echo "bench-premend-fault: the failing case was refused"; cat $$dir/good.log; exit 1; }; \
	for case in passes check other; do \
		if python3 scripts/bench_mend_table.py $$dir/$$case --only bench_premend --expect-construction early_sync \
			> $$dir/$$case.log 2>&1; then echo "bench-premend-fault: the case '$$case' was accepted"; exit 1; fi; \
		echo "bench-premend-fault: the case '$$case' was refused: $$(grep -m 1 '^  expect:' $$dir/$$case.log)"; \
	done

bench-periods:
	@status=0; for period in $(MEND_PERIODS); do \
		python3 scripts/design_variant.py --period $$period design.json $(MEND_DIR)/period$$period/design.json && \
		signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/period$$period/design.json --only bench \
			--out build/signoff/bench_period$$period -j $(MEND_JOBS) || status=1; \
	done; exit $$status

# The pre-mend runs are expected to fail where the mend is needed; the target fails when a run of the bench does.
bench-seeds: bench-mend-record
	@status=0; for seed in $(MEND_SEEDS); do \
		python3 scripts/design_variant.py --seed $$seed --replace tb/galangal_tb.sv=$(PREMEND_TB) design.json \
			$(MEND_DIR)/seed$$seed/premend/design.json && \
		signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/seed$$seed/premend/design.json --only bench \
			--out build/signoff/bench_premend_seed$$seed -j $(MEND_JOBS) > $(MEND_DIR)/seed$$seed/premend.log 2>&1; \
		echo "bench-seeds: seed $$seed, pre-mend bench: signoff ended $$? ($(MEND_DIR)/seed$$seed/premend.log)"; \
		python3 scripts/design_variant.py --seed $$seed design.json $(MEND_DIR)/seed$$seed/bench/design.json && \
		signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/seed$$seed/bench/design.json --only bench \
			--out build/signoff/bench_seed$$seed -j $(MEND_JOBS) > $(MEND_DIR)/seed$$seed/bench.log 2>&1 || status=1; \
		echo "bench-seeds: seed $$seed, bench: signoff ended $$? ($(MEND_DIR)/seed$$seed/bench.log)"; \
	done; exit $$status

bench-rel13:
	rm -rf $(MEND_DIR)/rel13 && mkdir -p $(MEND_DIR)/rel13
	git archive $(MEND_REL13) rtl eco/status_counters/rtl.patch | tar -x -C $(MEND_DIR)/rel13
	patch --fuzz=0 --silent --no-backup-if-mismatch -p1 -d $(MEND_DIR)/rel13 < $(MEND_DIR)/rel13/eco/status_counters/rtl.patch
	python3 scripts/design_variant.py \
		$(foreach file,$(MEND_RTL),--replace $(file)=$(MEND_DIR)/rel13/$(file)) design.json $(MEND_DIR)/rel13/p7143.json
	python3 scripts/design_variant.py --period 8.333 \
		$(foreach file,$(MEND_RTL),--replace $(file)=$(MEND_DIR)/rel13/$(file)) design.json $(MEND_DIR)/rel13/p8333.json
	status=0; \
	signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/rel13/p7143.json --only design,bench \
		--out build/signoff/bench_rel13_7143 -j $(MEND_JOBS) || status=1; \
	signoff run $(BENCH_8333_CONFIG) -D design_file=$(MEND_DIR)/rel13/p8333.json --only design,bench \
		--out build/signoff/bench_rel13_8333 -j $(MEND_JOBS) || status=1; \
	exit $$status

# Each plant is a patch to the RTL; run test=early_sync must fail on it, and not on the bench's own
# construction check.
bench-plants:
	@status=0; for plant in $(MEND_PLANTS); do \
		name=$$(basename $$plant .patch); dir=$(MEND_DIR)/plants/$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && \
		patch --fuzz=0 --silent --no-backup-if-mismatch -p1 -d $$dir < $$plant || { echo "bench-plants: $$plant does not apply"; exit 1; }; \
		python3 scripts/design_variant.py --test early_sync \
			$(foreach file,$(MEND_RTL),--replace $(file)=$$dir/$(file)) design.json $$dir/design.json || exit 1; \
		if signoff run $(MEND_CONFIG) -D design_file=$$dir/design.json --only bench --out build/signoff/bench_plant_$$name \
			-j $(MEND_JOBS) > $$dir/signoff.log 2>&1; then \
			echo "bench-plants: $$name passes run test=early_sync: the test misses it"; status=1; \
		elif grep -q "BENCH FAIL" build/signoff/bench_plant_$$name/bench/run.test=early_sync.log && \
			! grep -q "test construction" build/signoff/bench_plant_$$name/bench/run.test=early_sync.log; then \
			echo "bench-plants: $$name fails run test=early_sync:"; \
			grep "BENCH FAIL" build/signoff/bench_plant_$$name/bench/run.test=early_sync.log | head -n 5; \
		else \
			echo "bench-plants: $$name did not fail on a check of the test ($$dir/signoff.log)"; status=1; \
		fi; \
	done; exit $$status

bench-sweep: bench-mend-record
	python3 scripts/period_sweep.py --step $(MEND_SWEEP_STEP) --jobs $(THREADS) --out $(MEND_DIR)/sweep/bench
	python3 scripts/period_sweep.py --step $(MEND_SWEEP_STEP) --jobs $(THREADS) --bench-file $(PREMEND_TB) \
		--out $(MEND_DIR)/sweep/premend

bench-mend-table:
	python3 scripts/bench_mend_table.py build/signoff

# The bench's own failure at 8.0 ns: with the probe's print, test=counter_clear must report a clear
# trial that found no quiet ring edge and stop on the construction line at 8.0 ns, and must find one
# every time and pass at 7.143 ns. The target fails when either run does otherwise.
MEND_PROBE := tb/mends/probes/quiet_ring_edge.patch
bench-probe:
	@dir=$(MEND_DIR)/probe; rm -rf $$dir && mkdir -p $$dir/tb && cp tb/galangal_tb.sv $$dir/tb/ && \
	patch --fuzz=0 --silent --no-backup-if-mismatch -p1 -d $$dir < $(MEND_PROBE) || { echo "bench-probe: $(MEND_PROBE) does not apply"; exit 1; }; \
	for period in 8.0 7.143; do \
		$(MAKE) --no-print-directory sim TEST=counter_clear CLK_PERIOD_NS=$$period BENCH_FILES=$$dir/tb/galangal_tb.sv \
			> $$dir/counter_clear_$$period.log 2>&1; \
		echo "bench-probe: clk $$period ns: $$(grep -c '^PROBE quiet_ring_edge' $$dir/counter_clear_$$period.log) trials found no quiet ring edge; $$(grep -m 1 '^BENCH' $$dir/counter_clear_$$period.log)"; \
	done; \
	grep -q '^PROBE quiet_ring_edge' $$dir/counter_clear_8.0.log && \
		grep -q '^BENCH FAIL .*test construction: SHORT_BURSTS read took an event' $$dir/counter_clear_8.0.log && \
		! grep -q '^PROBE' $$dir/counter_clear_7.143.log && grep -qx 'BENCH PASS' $$dir/counter_clear_7.143.log || \
		{ echo "bench-probe: the runs do not show the traced cause (logs in $$dir)"; exit 1; }

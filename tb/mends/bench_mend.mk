# The bench mend proposed for the locked testbench (tb/mends/early_sync_settle.patch) and its evidence.
# tb/galangal_tb.sv stays equal to the locked bench: every target here patches a copy under build/.
#
#   make bench-mend           the mended copy at the grade's 7.143 ns: design, bench, coverage, mutants
#   make bench-mend-8333      the mended copy with clk at 8.333 ns: design, bench
#   make bench-mend-locked    the locked bench at 7.143 ns (the failing case): design, bench
#   make bench-mend-periods   the mended copy with clk at periods between the two (MEND_PERIODS): bench
#   make bench-mend-seeds     all 12 runs at 7.143 ns with +seed=1, 2, 3, locked and mended bench
#   make bench-mend-rel13     release 1.3's RTL (commit b1b58f7 with its status counter patch) on the
#                             mended bench at 7.143 and 8.333 ns; needs the commit in the clone's history
#   make bench-mend-gatesim   run test=early_sync, mended, on the netlists of the build in MEND_LAYOUT
#   make bench-mend-gatesim-workload   the same for run test=workload
#   make bench-mend-plants    two planted RTL faults, each of which must fail run test=early_sync, mended
#   make bench-mend-fault     a damaged copy of the patch, which bench-mend-tb must refuse
#   make bench-mend-sweep     every run in the project's simulator at clk periods from 7.143 to 8.333 ns
#                             (MEND_SWEEP_STEP apart), locked and mended bench
#   make bench-mend-table     the table of all runs above that have a report, for the run record
#   make bench-mend-probe     the probe tb/mends/probes/quiet_ring_edge.patch on a copy of the locked bench:
#                             test=counter_clear at 8.0 ns (no quiet ring edge) and at 7.143 ns (one found)

MEND_PATCH ?= tb/mends/early_sync_settle.patch
MEND_DIR ?= build/bench_mend
MEND_TB := $(MEND_DIR)/tb/galangal_tb.sv
MEND_CONFIG := signoff/$(GRADE).bench_mend.toml
MEND_JOBS ?= $(THREADS)
MEND_LAYOUT ?= build
MEND_SEEDS := 1 2 3
MEND_PERIODS ?= 7.5 8.0
MEND_SWEEP_STEP ?= 0.02
MEND_REL13 := b1b58f7
MEND_PLANTS := $(sort $(wildcard tb/mends/plants/*.patch))
MEND_RTL := $(filter rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

.PHONY: bench-mend bench-mend-tb bench-mend-8333 bench-mend-locked bench-mend-seeds bench-mend-rel13 \
	bench-mend-gatesim bench-mend-plants bench-mend-fault bench-mend-table bench-mend-periods bench-mend-sweep \
	bench-mend-probe bench-mend-gatesim-workload

# Rewritten on every call, from the locked bench and the patch; a patch that does not apply exactly
# (no fuzz) stops here.
# The copy is made beside the old one and replaces it only when it differs, so that runs of several
# targets side by side never see it missing.
bench-mend-tb:
	@work=$(MEND_DIR)/tb.new.$$$$; rm -rf $$work && mkdir -p $$work/tb && cp tb/galangal_tb.sv $$work/tb/ && \
	if ! patch --fuzz=0 --silent --reject-file=- --no-backup-if-mismatch -p1 -d $$work < $(MEND_PATCH); then \
		echo "bench-mend: $(MEND_PATCH) does not apply to tb/galangal_tb.sv"; rm -rf $$work $(MEND_TB); exit 1; \
	fi; \
	mkdir -p $(MEND_DIR)/tb && { cmp -s $$work/tb/galangal_tb.sv $(MEND_TB) || mv -f $$work/tb/galangal_tb.sv $(MEND_TB); } && \
	rm -rf $$work && echo "bench-mend: $(MEND_TB) is tb/galangal_tb.sv with $(MEND_PATCH)"

bench-mend: bench-mend-tb
	python3 scripts/design_variant.py --replace tb/galangal_tb.sv=$(MEND_TB) design.json $(MEND_DIR)/design.json
	signoff run $(MEND_CONFIG) --only design,bench,coverage,mutants --out build/signoff/bench_mend -j $(MEND_JOBS)

bench-mend-8333: bench-mend-tb
	python3 scripts/design_variant.py --period 8.333 --replace tb/galangal_tb.sv=$(MEND_TB) design.json $(MEND_DIR)/p8333/design.json
	signoff run $(BENCH_8333_CONFIG) -D design_file=$(MEND_DIR)/p8333/design.json --only design,bench \
		--out build/signoff/bench_mend_8333 -j $(MEND_JOBS)

bench-mend-periods: bench-mend-tb
	@status=0; for period in $(MEND_PERIODS); do \
		python3 scripts/design_variant.py --period $$period --replace tb/galangal_tb.sv=$(MEND_TB) design.json \
			$(MEND_DIR)/period$$period/design.json && \
		signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/period$$period/design.json --only bench \
			--out build/signoff/bench_mend_period$$period -j $(MEND_JOBS) || status=1; \
	done; exit $$status

# expected to fail on run test=early_sync: the failing case of the patch's header
bench-mend-locked:
	python3 scripts/design_variant.py design.json $(MEND_DIR)/locked/design.json
	signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/locked/design.json --only design,bench \
		--out build/signoff/bench_mend_locked -j $(MEND_JOBS); echo "bench-mend-locked: signoff ended $$?"

# The locked runs are expected to fail where the mend is needed; the target fails when a mended run does.
bench-mend-seeds: bench-mend-tb
	@status=0; for seed in $(MEND_SEEDS); do \
		python3 scripts/design_variant.py --seed $$seed design.json $(MEND_DIR)/seed$$seed/locked/design.json && \
		signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/seed$$seed/locked/design.json --only bench \
			--out build/signoff/bench_mend_seed$${seed}_locked -j $(MEND_JOBS) > $(MEND_DIR)/seed$$seed/locked.log 2>&1; \
		echo "bench-mend-seeds: seed $$seed, locked bench: signoff ended $$? ($(MEND_DIR)/seed$$seed/locked.log)"; \
		python3 scripts/design_variant.py --seed $$seed --replace tb/galangal_tb.sv=$(MEND_TB) design.json \
			$(MEND_DIR)/seed$$seed/mended/design.json && \
		signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/seed$$seed/mended/design.json --only bench \
			--out build/signoff/bench_mend_seed$${seed}_mended -j $(MEND_JOBS) > $(MEND_DIR)/seed$$seed/mended.log 2>&1 || status=1; \
		echo "bench-mend-seeds: seed $$seed, mended bench: signoff ended $$? ($(MEND_DIR)/seed$$seed/mended.log)"; \
	done; exit $$status

bench-mend-rel13: bench-mend-tb
	rm -rf $(MEND_DIR)/rel13 && mkdir -p $(MEND_DIR)/rel13
	git archive $(MEND_REL13) rtl eco/status_counters/rtl.patch | tar -x -C $(MEND_DIR)/rel13
	patch --fuzz=0 --silent --no-backup-if-mismatch -p1 -d $(MEND_DIR)/rel13 < $(MEND_DIR)/rel13/eco/status_counters/rtl.patch
	python3 scripts/design_variant.py --replace tb/galangal_tb.sv=$(MEND_TB) \
		$(foreach file,$(MEND_RTL),--replace $(file)=$(MEND_DIR)/rel13/$(file)) design.json $(MEND_DIR)/rel13/p7143.json
	python3 scripts/design_variant.py --period 8.333 --replace tb/galangal_tb.sv=$(MEND_TB) \
		$(foreach file,$(MEND_RTL),--replace $(file)=$(MEND_DIR)/rel13/$(file)) design.json $(MEND_DIR)/rel13/p8333.json
	status=0; \
	signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/rel13/p7143.json --only design,bench \
		--out build/signoff/bench_mend_rel13_7143 -j $(MEND_JOBS) || status=1; \
	signoff run $(BENCH_8333_CONFIG) -D design_file=$(MEND_DIR)/rel13/p8333.json --only design,bench \
		--out build/signoff/bench_mend_rel13_8333 -j $(MEND_JOBS) || status=1; \
	exit $$status

bench-mend-gatesim: bench-mend-tb
	python3 scripts/design_variant.py --test early_sync --replace tb/galangal_tb.sv=$(MEND_TB) design.json $(MEND_DIR)/gatesim/design.json
	signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/gatesim/design.json -D layout=$(MEND_LAYOUT) --only design,gatesim \
		--out build/signoff/bench_mend_gatesim -j $(MEND_JOBS)

# the other run that the mend changes, test=workload, on the same two netlists
bench-mend-gatesim-workload: bench-mend-tb
	python3 scripts/design_variant.py --test workload --replace tb/galangal_tb.sv=$(MEND_TB) design.json $(MEND_DIR)/gatesim_workload/design.json
	signoff run $(MEND_CONFIG) -D design_file=$(MEND_DIR)/gatesim_workload/design.json -D layout=$(MEND_LAYOUT) --only design,gatesim \
		--out build/signoff/bench_mend_gatesim_workload -j $(MEND_JOBS)

# Each plant is a patch to the RTL; the mended run test=early_sync must fail on it, and not on the
# bench's own construction check.
bench-mend-plants: bench-mend-tb
	@status=0; for plant in $(MEND_PLANTS); do \
		name=$$(basename $$plant .patch); dir=$(MEND_DIR)/plants/$$name; \
		rm -rf $$dir && mkdir -p $$dir && cp -r rtl $$dir/ && \
		patch --fuzz=0 --silent --no-backup-if-mismatch -p1 -d $$dir < $$plant || { echo "bench-mend-plants: $$plant does not apply"; exit 1; }; \
		python3 scripts/design_variant.py --test early_sync --replace tb/galangal_tb.sv=$(MEND_TB) \
			$(foreach file,$(MEND_RTL),--replace $(file)=$$dir/$(file)) design.json $$dir/design.json || exit 1; \
		if signoff run $(MEND_CONFIG) -D design_file=$$dir/design.json --only bench --out build/signoff/bench_mend_plant_$$name \
			-j $(MEND_JOBS) > $$dir/signoff.log 2>&1; then \
			echo "bench-mend-plants: $$name passes run test=early_sync: the mended test misses it"; status=1; \
		elif grep -q "BENCH FAIL" build/signoff/bench_mend_plant_$$name/bench/run.test=early_sync.log && \
			! grep -q "test construction" build/signoff/bench_mend_plant_$$name/bench/run.test=early_sync.log; then \
			echo "bench-mend-plants: $$name fails run test=early_sync:"; \
			grep "BENCH FAIL" build/signoff/bench_mend_plant_$$name/bench/run.test=early_sync.log | head -n 5; \
		else \
			echo "bench-mend-plants: $$name did not fail on a check of the test ($$dir/signoff.log)"; status=1; \
		fi; \
	done; exit $$status

# a copy of the patch whose context no longer matches the bench: bench-mend-tb must stop
bench-mend-fault:
	@mkdir -p $(MEND_DIR)/fault
	@sed 's/^ \(    load_nominal(0, 8, 0);\)$$/ \1 \/\/ damaged/' $(MEND_PATCH) > $(MEND_DIR)/fault/damaged.patch
	@! cmp -s $(MEND_PATCH) $(MEND_DIR)/fault/damaged.patch || { echo "bench-mend-fault: the damage found no line"; exit 1; }
	@if $(MAKE) --no-print-directory bench-mend-tb MEND_PATCH=$(MEND_DIR)/fault/damaged.patch MEND_DIR=$(MEND_DIR)/fault; then \
		echo "bench-mend-fault: the damaged patch was taken"; exit 1; \
	else echo "bench-mend-fault: the damaged patch was refused, as it must be"; fi

bench-mend-sweep: bench-mend-tb
	python3 scripts/period_sweep.py --step $(MEND_SWEEP_STEP) --jobs $(THREADS) --out $(MEND_DIR)/sweep/locked
	python3 scripts/period_sweep.py --step $(MEND_SWEEP_STEP) --jobs $(THREADS) --bench-file $(MEND_TB) \
		--out $(MEND_DIR)/sweep/mended

bench-mend-table:
	python3 scripts/bench_mend_table.py build/signoff

# The bench's own failure at 8.0 ns: with the probe's print, test=counter_clear must report a clear
# trial that found no quiet ring edge and stop on the construction line at 8.0 ns, and must find one
# every time and pass at 7.143 ns. The target fails when either run does otherwise.
MEND_PROBE := tb/mends/probes/quiet_ring_edge.patch
bench-mend-probe:
	@dir=$(MEND_DIR)/probe; rm -rf $$dir && mkdir -p $$dir/tb && cp tb/galangal_tb.sv $$dir/tb/ && \
	patch --fuzz=0 --silent --no-backup-if-mismatch -p1 -d $$dir < $(MEND_PROBE) || { echo "bench-mend-probe: $(MEND_PROBE) does not apply"; exit 1; }; \
	for period in 8.0 7.143; do \
		$(MAKE) --no-print-directory sim TEST=counter_clear CLK_PERIOD_NS=$$period BENCH_FILES=$$dir/tb/galangal_tb.sv \
			> $$dir/counter_clear_$$period.log 2>&1; \
		echo "bench-mend-probe: clk $$period ns: $$(grep -c '^PROBE quiet_ring_edge' $$dir/counter_clear_$$period.log) trials found no quiet ring edge; $$(grep -m 1 '^BENCH' $$dir/counter_clear_$$period.log)"; \
	done; \
	grep -q '^PROBE quiet_ring_edge' $$dir/counter_clear_8.0.log && \
		grep -q '^BENCH FAIL .*test construction: SHORT_BURSTS read took an event' $$dir/counter_clear_8.0.log && \
		! grep -q '^PROBE' $$dir/counter_clear_7.143.log && grep -qx 'BENCH PASS' $$dir/counter_clear_7.143.log || \
		{ echo "bench-mend-probe: the runs do not show the traced cause (logs in $$dir)"; exit 1; }

include tools/sim.mk

CHECKS_DIR ?= $(LAYOUT_DIR)/checks
CHECK_NETLIST ?= $(PLACED_NETLIST)
CHECK_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
CHECK_USED ?= $(wildcard $(LAYOUT_DIR)/spares_used.csv)
CHECK_DEF ?= $(FINAL_DEF)
CLOCK_CORNERS := slow typ fast

SCAN_SIM = python3 scripts/scan_shift_sim.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	$(if $(CHECK_USED),--used $(CHECK_USED)) --simulator '$(SIM_NETLIST)'
RESET_CHECK = python3 scripts/reset_x_check.py --netlist $(CHECK_NETLIST) --simulator '$(SIM_NETLIST)'
CLOCK_REPORT = DEF=$(CHECK_DEF) SDC=$(SDC_FUNC) $(PNR) scripts/clock_report.tcl
RULE_REPORT = python3 scripts/rule_report.py --def $(CHECK_DEF)

.PHONY: scan-sim scan-sim-fault reset-x reset-x-fault clock-report clock-report-fault rule-report rule-report-fault

# scan shift through every chain
scan-sim:
	@mkdir -p $(CHECKS_DIR)
	$(SCAN_SIM) --work $(CHECKS_DIR)/scan_sim

# The list with two flops swapped must fail on those flops' contents, and with a used list so must the list
# with a used spare flop swapped with its neighbour, on the used flop.
scan-sim-fault:
	@mkdir -p $(CHECKS_DIR)
	@$(if $(CHECK_USED),,echo "scan-sim-fault: no used list, so swap-used is not run";)
	@for damage in swap $(if $(CHECK_USED),swap-used); do \
		log=$(CHECKS_DIR)/scan_sim.$$damage.log; \
		if $(SCAN_SIM) --work $(CHECKS_DIR)/scan_sim_$$damage --damage $$damage > $$log 2>&1; then \
			echo "scan-sim-fault: the list with $$damage passed"; exit 1; \
		fi; \
		flop=$$(sed -n 's/^damaged list: .*(\(.*\), .*)$$/\1/p' $$log); \
		{ test -n "$$flop" && grep -F "$$flop holds" $$log | head -n 2 | grep .; } \
			|| { echo "scan-sim-fault: $$damage failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done

# reset from an unknown state
reset-x:
	@mkdir -p $(CHECKS_DIR)
	$(RESET_CHECK) --work $(CHECKS_DIR)/reset_x

# With the reset of the beam_valid flop tied off, beam_valid must stay unknown into the reset.
reset-x-fault:
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/reset_x.tie_reset.log; \
	if $(RESET_CHECK) --work $(CHECKS_DIR)/reset_x_tie --damage tie-reset > $$log 2>&1; then \
		echo "reset-x-fault: the netlist with a tied-off reset passed"; exit 1; \
	fi; \
	grep "^unknown beam_valid" $$log || { echo "reset-x-fault: failed otherwise"; tail -n 5 $$log; exit 1; }

# clock skew and insertion at each corner, and utilization
# each corner on the hand-off SPEF of that corner, whose wires are scaled as sign-off's
clock-report: $(VIEW_SPEFS)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
		log=$(CHECKS_DIR)/clock_report.$$corner.log; \
		CORNER=$$corner SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef $(CLOCK_REPORT) > $$log 2>&1 || status=1; \
		grep -E "^(clock report|clk|ring_clk|utilization|FAIL)" $$log; \
		grep -q "^clock report at $$corner: PASS" $$log || status=1; \
	done; \
	exit $$status

# A chain of delay cells in front of the earliest register must make it the latest sink.
clock-report-fault:
	@mkdir -p $(CHECKS_DIR)
	@log=$(CHECKS_DIR)/clock_report.late_register.log; \
	if CORNER=slow DAMAGE=late-register $(CLOCK_REPORT) > $$log 2>&1; then \
		echo "clock-report-fault: the copy with a late register passed"; exit 1; \
	fi; \
	pin=$$(sed -n 's/^damaged copy: .* in front of \(.*\), which .*/\1/p' $$log); \
	{ test -n "$$pin" && grep -F "FAIL clk at slow: skew" $$log | grep -F "latest $$pin"; } \
		|| { echo "clock-report-fault: failed otherwise"; tail -n 5 $$log; exit 1; }

# manufacturability rules on the routed layout, also handed off beside the views
RULE_REPORT_VIEW := $(VIEWS_DIR)/$(TOP).rules.rpt

rule-report:
	@mkdir -p $(CHECKS_DIR) $(VIEWS_DIR)
	@$(RULE_REPORT) > $(CHECKS_DIR)/rule_report.log 2>&1; status=$$?; \
	cp $(CHECKS_DIR)/rule_report.log $(RULE_REPORT_VIEW); \
	cat $(CHECKS_DIR)/rule_report.log; exit $$status

# each rule must fail on a copy with its own fault, and name it
rule-report-fault:
	@mkdir -p $(CHECKS_DIR)
	@for damage in clock-metal2 neighbour reserved-track; do \
		log=$(CHECKS_DIR)/rule_report.$$damage.log; \
		if $(RULE_REPORT) --damage $$damage > $$log 2>&1; then \
			echo "rule-report-fault: the copy with $$damage passed"; exit 1; \
		fi; \
		net=$$(sed -n 's/^damaged copy: .*net \([^ ]*\) .*/\1/p' $$log); \
		case $$damage in \
			clock-metal2) symptom="rule 1: clock net $$net has a Metal2 wire";; \
			neighbour) symptom="has fault_neighbour (sg13g2_buf_1) within one site";; \
			reserved-track) symptom="rule 3: signal net $$net at";; \
		esac; \
		grep -F "$$symptom" $$log || { echo "rule-report-fault: $$damage failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done

# power of one sign-off run split by unit, kind and net, with the gain of each lever
POWER_RUN ?= build/signoff/galangal_rfi.spare_cells
POWER_DIR ?= build/power
POWER_BREAKDOWN = python3 scripts/power_breakdown.py

.PHONY: power-breakdown power-breakdown-fault

power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(POWER_BREAKDOWN) $(POWER_RUN) --out $(POWER_DIR)

# The copy with the instance table cut short must fail on the total against power_mw.
power-breakdown-fault:
	@rm -rf $(POWER_DIR)/damaged && mkdir -p $(POWER_DIR)/damaged/power $(POWER_DIR)/damaged/timing/func
	@run=$$(realpath $(POWER_RUN)); \
	for part in activity layout report.json timing/func/slow_1p08V_125C; do ln -s $$run/$$part $(POWER_DIR)/damaged/$$part; done; \
	ln -s $$run/power/macro0.lib $$run/power/macro1.lib $(POWER_DIR)/damaged/power/; \
	head -n 200000 $$run/power/instances.tsv > $(POWER_DIR)/damaged/power/instances.tsv
	@log=$(POWER_DIR)/damaged.log; \
	if $(POWER_BREAKDOWN) $(POWER_DIR)/damaged --out $(POWER_DIR)/damaged/out > $$log 2>&1; then \
		echo "power-breakdown-fault: the truncated table passed"; exit 1; \
	fi; \
	grep "does not reconcile with power_mw" $$log || { echo "power-breakdown-fault: failed otherwise"; tail -n 5 $$log; exit 1; }

# Timing tables against sign-off are timed by OpenROAD's own timer, the one that sign-off runs, in one
# session for each mode and corner. The layout tool times an output delay against the early clock arrival
# at its reference register for setup and the late one for hold, where that timer takes the late one for
# setup and the early one for hold, which put func setup at fast 54 ps apart in run F6.
TIMER ?= openroad -no_splash -exit -threads $(THREADS)
TIMING_SCRIPT := $(LAYOUT_SCRIPTS)/scene_timing.tcl

# $(1) stage named in the lines, $(2) layout DEF, $(3) SPEF with % for the corner, $(4) log of all four
define scene_timing
	@mkdir -p $(dir $(4))
	@rm -f $(4)
	@for mode in func shift; do for corner in slow fast; do \
		log=$(basename $(4)).$$mode.$$corner.log; \
		TIMING_STAGE=$(1) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_DEF=$(2) \
			TIMING_SPEF=$(subst %,$$corner,$(3)) $(TIMER) $(TIMING_SCRIPT) > $$log 2>&1 \
			|| { tail -n 40 $$log; exit 1; }; \
		cat $$log >> $(4); \
	done; done
	@grep "^timing $(1) " $(4)
endef

# the flow's post-route timing and power against a sign-off run on the same layout
FLOW_SIGNOFF ?= build/signoff/$(GRADE).base
FLOW_TIMING_LOG ?= $(LAYOUT_DIR)/logs/final_timing.log
FLOW_TIMING = python3 scripts/flow_signoff_timing.py --signoff $(FLOW_SIGNOFF)/report.json
POWER_STAGES := 3_place 4_cts 6_final
FLOW_POWER = python3 scripts/flow_signoff_power.py --signoff $(FLOW_SIGNOFF)/report.json

.PHONY: flow-timing flow-timing-fault flow-power flow-power-signoff flow-power-fault

# the final layout on the flow's own extraction
flow-timing:
	$(call scene_timing,final,$(FINAL_DEF),$(LAYOUT_DIR)/extracted_%.spef,$(FLOW_TIMING_LOG))
	@mkdir -p $(CHECKS_DIR)
	@$(FLOW_TIMING) --flow-log $(FLOW_TIMING_LOG) > $(CHECKS_DIR)/flow_timing.rst; status=$$?; \
	cat $(CHECKS_DIR)/flow_timing.rst; exit $$status

# A copy of the log with func setup at slow raised by 0.1 ns, and one without the shift lines, must each fail
# on what was changed.
flow-timing-fault:
	@mkdir -p $(CHECKS_DIR)
	@awk '/^timing final func at slow: / { $$8 = sprintf("%.3f", $$8 + 0.1) } 1' $(FLOW_TIMING_LOG) \
		> $(CHECKS_DIR)/flow_timing.raised.log
	@grep -v "^timing final shift " $(FLOW_TIMING_LOG) > $(CHECKS_DIR)/flow_timing.dropped.log
	@for fault in "raised:FAIL setup func at slow" "dropped:FAIL no flow timing final shift at slow"; do \
		damage=$${fault%%:*}; symptom=$${fault#*:}; log=$(CHECKS_DIR)/flow_timing.$$damage.rst; \
		if $(FLOW_TIMING) --flow-log $(CHECKS_DIR)/flow_timing.$$damage.log > $$log 2>&1; then \
			echo "flow-timing-fault: the $$damage copy passed"; exit 1; \
		fi; \
		grep -F "$$symptom" $$log || { echo "flow-timing-fault: the $$damage copy failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done

# power at typical with the workload's activity after placement, after the tree and on the final layout
flow-power: $(ACTIVITY_SAIF)
	@mkdir -p $(LAYOUT_DIR)/logs
	@for stage in $(POWER_STAGES); do \
		log=$(LAYOUT_DIR)/logs/power.$$stage.log; \
		$(LAYOUT_ENV) POWER_STAGE=$$stage POWER_ACTIVITY=$(ACTIVITY_SAIF) POWER_SCOPE=$(ACTIVITY_SCOPE) \
			$(PNR) $(LAYOUT_SCRIPTS)/power.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
		grep -E "^power" $$log; \
	done

flow-power-signoff:
	@mkdir -p $(CHECKS_DIR)
	@$(FLOW_POWER) --flow-log $(LAYOUT_DIR)/logs/power.6_final.log > $(CHECKS_DIR)/flow_power.rst; status=$$?; \
	cat $(CHECKS_DIR)/flow_power.rst; exit $$status

# a log without the final power line must fail
flow-power-fault:
	@mkdir -p $(CHECKS_DIR)
	@grep -v "^power 6_final " $(LAYOUT_DIR)/logs/power.6_final.log > $(CHECKS_DIR)/flow_power.dropped.log
	@if $(FLOW_POWER) --flow-log $(CHECKS_DIR)/flow_power.dropped.log > $(CHECKS_DIR)/flow_power.dropped.rst 2>&1; then \
		echo "flow-power-fault: the log without its power line passed"; exit 1; fi
	@grep -F "FAIL no power line" $(CHECKS_DIR)/flow_power.dropped.rst

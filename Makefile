.DEFAULT_GOAL := all
TOP := galangal_rfi
# the sign-off name of the grade that the flow builds (release 2.0, 140 MHz)
GRADE := galangal_rfi_140
CONFIG := signoff/$(GRADE).toml

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

DESIGN ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
# the grade's clk period, which every bench and workload run takes
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(DESIGN)"))["clocks"] if c["port"] == "clk"))')

SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc
SDC_COMMON := constraints/$(TOP).common.sdc

SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_STAMP ?= build/stamps/synth.sha

include tools/tools.mk
include flow/flow.mk
ifeq ($(LAYOUT_FINISHED),)
include flow/eco.mk
endif
ifneq ($(wildcard flow/checks.mk),)
include flow/checks.mk
endif
ifneq ($(wildcard flow/spares.mk),)
include flow/spares.mk
endif
include flow/digest.mk
include flow/generated.mk
include proofs/proofs.mk
include tests/engine/engine.mk
include tests/resets/resets.mk
include tests/resets/ring_reset.mk
include tests/resets/nominal_reset.mk
include tests/applied/applied.mk
include tests/timing/timing.mk
include tb/mends/bench_mend.mk

# layouts that the flow leaves
PLACED_DEF ?= build/pnr/3_place.def
PLACED_NETLIST ?= build/pnr/3_place.v
FINAL_DEF ?= build/pnr/final.def
FINAL_GDS ?= build/pnr/final.gds
FLOORPLAN_CHECK ?= python3 scripts/check_floorplan.py

.PHONY: all synth test check check-bench check-model check-placed check-equiv check-equiv-synth \
	check-early check-floorplan check-configs coverage-8333 signoff sim clean size-report size-report-fault worst-paths \
	check-floorplan-final check-floorplan-final-fault FORCE

all: synth

# A stamp holds the hash of a stage's inputs and its command, and is rewritten only when that
# hash changes, so a stage is redone on new content and not on new dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
SYNTH_ENV = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS)

$(SYNTH_STAMP): FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) $(SYNTH_SCRIPT),$(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT))

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) $(SYNTH) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|worst slack" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# size by unit, from a synthesis that keeps each unit as a module, and the cells that the layout adds
SIZE_DIR := build/synth_units
SIZE_DEF ?= $(FINAL_DEF)
SIZE_TABLE = python3 scripts/size_table.py --flat $(SYNTH_DIR)/cells.rpt --def $(SIZE_DEF)

build/stamps/synth_units.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) $(SDC_COMMON) $(SYNTH_UNITS_SCRIPT),$(SYNTH_ENV) $(SYNTH) $(SYNTH_UNITS_SCRIPT))

$(SIZE_DIR)/units.rpt: build/stamps/synth_units.sha
	@mkdir -p $(SIZE_DIR)
	$(SYNTH_ENV) SYNTH_DIR=$(SIZE_DIR) $(SYNTH) $(SYNTH_UNITS_SCRIPT) > $(SIZE_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SIZE_DIR)/synth.log; exit 1; }

size-report: $(SIZE_DIR)/units.rpt $(SYNTH_NETLIST) $(SIZE_DEF)
	$(SIZE_TABLE) --units $(SIZE_DIR)/units.rpt > $(SIZE_DIR)/size.rst
	@cat $(SIZE_DIR)/size.rst

# a report that lacks a unit must fail
size-report-fault: $(SIZE_DIR)/units.rpt $(SYNTH_NETLIST)
	@sed '/^=== thru_pipe ===/,/^=== /{/^=== thru_pipe ===/d;/^=== /!d}' $(SIZE_DIR)/units.rpt > $(SIZE_DIR)/units.damaged.rpt
	@if $(SIZE_TABLE) --units $(SIZE_DIR)/units.damaged.rpt > $(SIZE_DIR)/fault.log 2>&1; then \
		echo "size-report-fault: the report without thru_pipe passed"; exit 1; fi
	@grep "thru_pipe is not in the report" $(SIZE_DIR)/fault.log

# equivalence: reference from the RTL without the scan outputs, which the layout rewires
EQUIV_DIR := build/equiv
EQUIV_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SCAN_OUTPUTS := scan_out
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIB_LIST := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIB) $(MACRO_LIBS),'$(lib)')))

build/stamps/reference.sha: FORCE
	$(call content_stamp,$(RTL_FILES),$(SYNTH_REF) $(SCAN_OUTPUTS))

$(EQUIV_DIR)/in/ref.v: build/stamps/reference.sha
	@mkdir -p $(@D)
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(EQUIV_LIB) $(MACRO_LIBS)) \
		$(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(EQUIV_DIR)/ref.findings \
		-o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 40 $(EQUIV_DIR)/ref.log; exit 1; }

# a netlist against the RTL in functional mode, scan_en held at 0
define run_equiv
	rm -rf $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/report.json
	$(EQUIV_STRIP) $(1) $(EQUIV_DIR)/in/net.v $(TOP) $(SCAN_OUTPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(TOP)|g' -e "s|@LIBS@|$(EQUIV_LIB_LIST)|g" -e 's|@THREADS@|$(THREADS)|g' \
		$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > equiv.log 2>&1 || { tail -n 40 equiv.log; exit 1; }
	@tail -n 3 $(EQUIV_DIR)/equiv.log
endef

check-equiv: $(EQUIV_DIR)/in/ref.v $(SYNTH_NETLIST) $(PLACED_NETLIST)
	$(call run_equiv,$(PLACED_NETLIST))

check-equiv-synth: $(EQUIV_DIR)/in/ref.v $(SYNTH_NETLIST)
	$(call run_equiv,$(SYNTH_NETLIST))

# checks
check-bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage

# The coverage and mutant figures of the RTL at the bench's 8.333 ns, where every run of the locked bench
# passes (signoff/galangal_rfi_140.bench_8333.toml says why); no sign-off of the grade.
BENCH_8333_CONFIG := signoff/$(GRADE).bench_8333.toml
build/bench_8333/design.json: design.json
	@mkdir -p $(@D)
	python3 scripts/design_variant.py --period 8.333 design.json $@

coverage-8333: build/bench_8333/design.json
	signoff run $(BENCH_8333_CONFIG) --only bench,coverage,mutants --out build/signoff/bench_8333 -j 6

# every sign-off configuration, the ECOs' too, reads without error
check-configs:
	@for config in $(CONFIG) $(BENCH_8333_CONFIG) $(MEND_CONFIG) $(foreach name,$(ECO_NAMES),signoff/$(GRADE).$(name).toml); do \
		echo "$$config: $$(signoff validate $$config)" | grep -F "are valid" || { signoff validate $$config; exit 1; }; \
	done

check-model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model

check-placed: $(PLACED_DEF)
	@mkdir -p build/pnr
	@for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
		log=build/pnr/check_$$(basename $$sdc .sdc).log; \
		DEF=$(PLACED_DEF) SDC=$$sdc $(PNR) scripts/check_placed.tcl > $$log 2>&1 \
			|| { grep -h "^check" $$log; tail -n 20 $$log; exit 1; }; \
		grep -h "^check" $$log; \
	done

check-early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF)

check-floorplan:
	$(FLOORPLAN_CHECK)

check: check-bench check-model check-placed check-equiv check-early check-floorplan

# what CI runs, in this order
test: tools-check check-configs check-bench check-model check-engine check-engine-fault check-engine-fault-large \
	prove-divider prove-divider-fault check-generated-fault synth place check-placed check-equiv check-early check-floorplan \
	check-floorplan-fault check-spare-sites check-spare-sites-fault scan-sim scan-sim-fault reset-x reset-x-fault \
	bench-mend-record bench-mend-record-fault bench-premend-fault prove-tag-for-d prove-tag-for-d-fault \
	check-applied check-applied-fault check-reset-domains check-reset-domains-fault check-reset-domains-nominal-fault check-ring-reset \
	check-ring-reset-fault check-nominal-reset check-nominal-reset-fault check-test-mode-ready check-test-mode-ready-fault \
	check-interface-timing check-interface-timing-fault

# The hand-off is the last ECO's layout, or the flow's own where eco/ holds none. Its views and checks run
# in a make call on its folder alone.
HANDOFF_DIR := $(if $(ECO_LAST),$(ECO_ROOT)/$(ECO_LAST),$(LAYOUT_DIR))
HANDOFF_CONFIG := $(if $(ECO_LAST),signoff/$(GRADE).$(ECO_LAST).toml,$(CONFIG))
HANDOFF_SIGNOFF := build/signoff/$(if $(ECO_LAST),$(GRADE).$(ECO_LAST),$(GRADE))
# An ECO that stitches used spare flops into the chains writes their order and its used spares beside its
# layout. These are looked up when a recipe runs, after the ECO is built.
HANDOFF_CHAINS = $(firstword $(wildcard $(HANDOFF_DIR)/scan_chains.txt) $(LAYOUT_DIR)/scan_chains.txt)
HANDOFF_USED = $(wildcard $(HANDOFF_DIR)/spares_used.csv)
HANDOFF_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(HANDOFF_DIR) LAYOUT_FINISHED=1 \
	CHECK_CHAINS=$(HANDOFF_CHAINS) CHECK_USED=$(HANDOFF_USED) VIEW_SIGNOFF=$(HANDOFF_SIGNOFF)

# the hand-off's picture, with the spare cells marked and the wires left out
ifneq ($(ECO_LAST),)
PICTURE_DEF := $(HANDOFF_DIR)/final.def
PICTURE_MARK := $(if $(filter spare_cells,$(ECO_NAMES)),spare_*)
PICTURE_USED := $(HANDOFF_USED)
endif

.PHONY: handoff-views

handoff-views: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(if $(ECO_LAST),ecos)
	$(HANDOFF_MAKE) views

# full sign-off from a clean build of the flow and every ECO, on the hand-off; SIGNOFF_ARGS=--record writes
# the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# The base layout's own timing and power run beside the hand-off's, in a folder of its own, for the flow's
# figures against sign-off's and for the ECO's goals.
BASE_CHECKS := slack,power,clocks
BASE_SIGNOFF_ARGS ?= -j 4
signoff: handoff-views
	@status=0; mkdir -p build/signoff; \
	signoff run $(CONFIG) --only $(BASE_CHECKS) --out $(FLOW_SIGNOFF) $(BASE_SIGNOFF_ARGS) > $(FLOW_SIGNOFF).log 2>&1 & base=$$!; \
	signoff run $(HANDOFF_CONFIG) --out $(HANDOFF_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	wait $$base || status=1; tail -n 8 $(FLOW_SIGNOFF).log; \
	for target in flow-timing flow-timing-fault flow-power flow-power-signoff flow-power-fault; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory power-breakdown power-breakdown-fault POWER_RUN=$(HANDOFF_SIGNOFF) || status=1; \
	$(HANDOFF_MAKE) check-views check-views-fault || status=1; \
	$(HANDOFF_MAKE) scan-sim scan-sim-fault reset-x check-reset-domains-netlist CHECK_NETLIST=$(HANDOFF_DIR)/final.v || status=1; \
	$(HANDOFF_MAKE) clock-report rule-report || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final check-floorplan-final-fault || status=1; \
	$(if $(ECO_LAST),$(MAKE) --no-print-directory eco-timing eco-timing-fault || status=1;) \
	$(MAKE) --no-print-directory mask-list mask-list-fault lef-diff lef-diff-fault || status=1; \
	$(MAKE) --no-print-directory check-generated check-generated-fault || status=1; \
	$(if $(filter spare_cells,$(ECO_NAMES)),$(MAKE) --no-print-directory check-spares check-spares-fault \
		check-spare-sites check-spare-sites-fault || status=1;) \
	$(MAKE) --no-print-directory size-report size-report-fault SIZE_DEF=$(HANDOFF_DIR)/final.def || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	exit $$status

# floorplan and scan targets on the hand-off layout
FLOORPLAN_FINAL = python3 scripts/check_floorplan.py --floorplan $(LAYOUT_DIR)/1_floorplan.def \
	--placed $(HANDOFF_DIR)/final.def --chains $(HANDOFF_CHAINS) $(if $(HANDOFF_USED),--used $(HANDOFF_USED))

check-floorplan-final:
	$(FLOORPLAN_FINAL)

# each damaged copy of the hand-off layout or its chain list must fail on its own fault
check-floorplan-final-fault:
	@mkdir -p $(HANDOFF_DIR)/checks
	@$(if $(HANDOFF_USED),,echo "check-floorplan-final-fault: no used list, so dropped-used is not run";)
	@for fault in "mirror-macro:orientation" "move-pin:on Metal5" $(if $(HANDOFF_USED),"dropped-used:in no chain$(comma) such as"); do \
		damage=$${fault%%:*}; symptom=$${fault#*:}; \
		log=$(HANDOFF_DIR)/checks/check_floorplan.$$damage.log; \
		if $(FLOORPLAN_FINAL) --damage $$damage > $$log 2>&1; then \
			echo "check-floorplan-final-fault: the copy with $$damage passed"; exit 1; \
		fi; \
		name=$$(sed -n 's/^damaged copy: used spare flop \([^ ]*\) left out .*/\1/p' $$log); \
		{ grep "^FAIL.*$$symptom" $$log | grep -F "$$name"; } \
			|| { echo "check-floorplan-final-fault: $$damage failed otherwise"; tail -n 5 $$log; exit 1; }; \
	done

# worst endpoints and port-group slacks of the last sign-off run, for its record
worst-paths:
	@mkdir -p $(HANDOFF_DIR)/checks
	python3 scripts/worst_paths.py --report $(HANDOFF_SIGNOFF) > $(HANDOFF_DIR)/checks/worst_paths.rst
	@echo "worst-paths: $(HANDOFF_DIR)/checks/worst_paths.rst"

# one bench run in the simulator, TEST=name
TEST ?= workload
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

sim:
	$(SIM) $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(addprefix -v ,$(SIM_MODELS)) $(RTL_FILES) $(BENCH_FILES) \
		--top $(BENCH_TOP) +test=$(TEST) +period_ns=$(CLK_PERIOD_NS)

clean:
	rm -rf build/synth build/pnr build/equiv build/stamps build/signoff

FORCE:

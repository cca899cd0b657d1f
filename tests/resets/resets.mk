RESETS_DIR := build/resets
RESETS_CONFIG := tests/resets/domains.toml
RESETS_CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
RESETS_PATCH := tests/resets/mend.patch
RESETS_NOMINAL_PATCH := tests/resets/nominal_mend.patch
RESETS_RELEASE := $(RESETS_DIR)/release-2.0
RESETS_RELEASE_21 := $(RESETS_DIR)/release-2.1
# the synthesized netlist, unless CHECK_NETLIST is given on the command line or in the environment
RESETS_NETLIST = $(if $(filter command line environment,$(origin CHECK_NETLIST)),$(CHECK_NETLIST),$(SYNTH_NETLIST))

# $(1) the input as a variable setting, $(2) the name of the outputs
define resets_read
	RESETS_TOP=$(TOP) RESETS_LIBS="$(RESETS_CELL_LIB) $(MACRO_LIBS)" $(1) RESETS_JSON=$(RESETS_DIR)/$(2).json \
		yosys -c tests/resets/netlist.tcl > $(RESETS_DIR)/$(2).yosys.log 2>&1 \
		|| { tail -n 20 $(RESETS_DIR)/$(2).yosys.log; echo "$@: the netlist could not be read"; exit 1; }
endef

RESETS_CHECK = python3 scripts/reset_domains.py --config $(RESETS_CONFIG) --liberty $(RESETS_CELL_LIB) --top $(TOP)

# Crossings of release 2.0 that the fault run must name, as register:sampler:clock:reset. The first seven
# come from the ring reset of the command executor and the core FIFO ends, the rest from the core reset
# of the ring FIFO ends, the held response and the core-ready synchronizer.
RESETS_FAULT_CROSSINGS := \
	u_regs.cmd_valid:u_regs.threshold:clk:ring_rst_n \
	u_regs.cmd_data:u_regs.block_length:clk:ring_rst_n \
	u_regs.cmd_valid:u_regs.weights_loaded:clk:ring_rst_n \
	u_regs.nom_req_valid:u_nom.u_nom_mem0.u_macro:clk:ring_rst_n \
	u_cdc.u_rsp_fifo.wr_gray:u_snap.short_bursts:clk:ring_rst_n \
	u_cdc.u_rsp_fifo.wr_gray:u_app.update_drops:clk:ring_rst_n \
	u_cdc.u_rsp_fifo.wr_gray:u_regs.bypassed_updates:clk:ring_rst_n \
	u_ring.held_valid:u_ring.ring_out_valid:ring_clk:rst_n \
	u_ring.held_data:u_ring.ring_out_data:ring_clk:rst_n \
	u_cdc.u_core_ready_sync.stage2:u_ring.ring_out_valid:ring_clk:rst_n \
	u_cdc.u_req_fifo.wr_gray:u_ring.ring_out_data:ring_clk:rst_n

# Crossings of release 2.1 that the nominal fault run must name, in its RTL and in its synthesized netlist:
# the core reset clearing, at once, the engine's and the executor's registers that drive the nominal macros.
RESETS_NOMINAL_REGISTERS := u_engine.nom_rd_en u_engine.nominal_word u_engine.dump_channel_held \
	u_regs.nom_req_valid u_regs.cmd_read u_regs.cmd_addr u_regs.cmd_data
RESETS_NOMINAL_CROSSINGS := $(foreach register,$(RESETS_NOMINAL_REGISTERS),\
	$(register):u_nom.u_nom_mem0.u_macro:clk:rst_n $(register):u_nom.u_nom_mem1.u_macro:clk:rst_n)

# $(1) the log of a run of the check, $(2) the crossings, as register:sampler:clock:reset, that must be among
# its failures; sets missing=1 for each one that is not
define resets_require
	for crossing in $(2); do \
		set -- $$(echo $$crossing | tr : ' '); \
		from=$$(echo $$1 | sed 's/\./\\./g'); to=$$(echo $$2 | sed 's/\./\\./g'); \
		grep -E "^  FAIL +$$from(\[[^]]*\])? -> $$to(\[[^]]*\])?  $$3  lacks ([a-z_]+, )*$$4(,|  )" $(1) \
			|| { echo "$@: $$1 -> $$2 in $$3, lacking $$4, is not among the failures of $(1)"; missing=1; }; \
	done
endef

# $(1) the log of a run of the check, $(2) its exit status, $(3) what it ran on
define resets_must_fail
	if [ $(2) -eq 0 ]; then echo "$@: the check passed on $(3)"; exit 1; fi; \
	if [ $(2) -ne 1 ]; then echo "$@: the check did not run on $(3)"; tail -n 5 $(1); exit 1; fi
endef

.PHONY: check-reset-domains check-reset-domains-fault check-reset-domains-netlist check-reset-domains-nominal-fault

check-reset-domains:
	@mkdir -p $(RESETS_DIR)
	@$(call resets_read,RESETS_RTL="$(RTL_FILES)",rtl)
	$(RESETS_CHECK) --netlist $(RESETS_DIR)/rtl.json --yosys-log $(RESETS_DIR)/rtl.yosys.log \
		--label "RTL of the working tree" --report $(RESETS_DIR)/rtl.rpt

check-reset-domains-netlist:
	@mkdir -p $(RESETS_DIR)
	@$(call resets_read,RESETS_NETLIST=$(RESETS_NETLIST),netlist)
	$(RESETS_CHECK) --netlist $(RESETS_DIR)/netlist.json --yosys-log $(RESETS_DIR)/netlist.yosys.log \
		--label "netlist $(RESETS_NETLIST)" --report $(RESETS_DIR)/netlist.rpt

# Release 2.0 is the working tree's RTL with the nominal-store mend and then the reset mend taken out again.
# The check must fail on it, and must have run to the end, with every crossing of RESETS_FAULT_CROSSINGS
# among its failures.
check-reset-domains-fault:
	@rm -rf $(RESETS_RELEASE) && mkdir -p $(RESETS_RELEASE)
	@cp -r rtl design.json $(RESETS_RELEASE)/
	@patch -R -p1 -F0 -f -s --no-backup-if-mismatch -d $(RESETS_RELEASE) < $(RESETS_NOMINAL_PATCH) \
		|| { echo "$@: $(RESETS_NOMINAL_PATCH) does not come out of the working tree cleanly"; exit 1; }
	@patch -R -p1 -F0 -f -s --no-backup-if-mismatch -d $(RESETS_RELEASE) < $(RESETS_PATCH) \
		|| { echo "$@: $(RESETS_PATCH) does not come out of release 2.1 cleanly"; exit 1; }
	@files=$$(python3 -c 'import json; print(" ".join("$(RESETS_RELEASE)/" + name for name in json.load(open("$(RESETS_RELEASE)/design.json"))["files"]))'); \
	$(call resets_read,RESETS_RTL="$$files",release-2.0)
	@log=$(RESETS_DIR)/release-2.0.log; \
	$(RESETS_CHECK) --netlist $(RESETS_DIR)/release-2.0.json --yosys-log $(RESETS_DIR)/release-2.0.yosys.log \
		--label "RTL of release 2.0" --report $(RESETS_DIR)/release-2.0.rpt > $$log 2>&1; status=$$?; \
	$(call resets_must_fail,$$log,$$status,release 2.0); \
	missing=0; \
	$(call resets_require,$$log,$(RESETS_FAULT_CROSSINGS)); \
	grep "^summary" $$log; \
	exit $$missing

# Release 2.1 is the working tree's RTL with the nominal-store mend taken out again. The check must fail on
# its RTL and on its synthesized netlist, and must have run to the end on both, with every crossing of
# RESETS_NOMINAL_CROSSINGS among the failures of each.
check-reset-domains-nominal-fault:
	@rm -rf $(RESETS_RELEASE_21) && mkdir -p $(RESETS_RELEASE_21)
	@cp -r rtl design.json $(RESETS_RELEASE_21)/
	@patch -R -p1 -F0 -f -s --no-backup-if-mismatch -d $(RESETS_RELEASE_21) < $(RESETS_NOMINAL_PATCH) \
		|| { echo "$@: $(RESETS_NOMINAL_PATCH) does not come out of the working tree cleanly"; exit 1; }
	@files=$$(python3 -c 'import json; print(" ".join("$(RESETS_RELEASE_21)/" + name for name in json.load(open("$(RESETS_RELEASE_21)/design.json"))["files"]))'); \
	$(call resets_read,RESETS_RTL="$$files",release-2.1); \
	mkdir -p $(RESETS_RELEASE_21)/synth; \
	TOP=$(TOP) RTL_FILES="$$files" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(RESETS_RELEASE_21)/synth THREADS=$(THREADS) \
		$(SYNTH) $(SYNTH_SCRIPT) > $(RESETS_RELEASE_21)/synth/synth.log 2>&1 \
		|| { tail -n 20 $(RESETS_RELEASE_21)/synth/synth.log; echo "$@: release 2.1 could not be synthesized"; exit 1; }
	@$(call resets_read,RESETS_NETLIST=$(RESETS_RELEASE_21)/synth/$(TOP).v,release-2.1-netlist)
	@missing=0; \
	for run in release-2.1 release-2.1-netlist; do \
		log=$(RESETS_DIR)/$$run.log; \
		$(RESETS_CHECK) --netlist $(RESETS_DIR)/$$run.json --yosys-log $(RESETS_DIR)/$$run.yosys.log \
			--label "$$run" --report $(RESETS_DIR)/$$run.rpt > $$log 2>&1; status=$$?; \
		$(call resets_must_fail,$$log,$$status,$$run); \
		$(call resets_require,$$log,$(RESETS_NOMINAL_CROSSINGS)); \
		echo "$$run: $$(grep '^summary' $$log)"; \
	done; \
	exit $$missing

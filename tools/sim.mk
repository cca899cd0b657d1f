# netlist runs in four states from an unknown start, with the kit's cell models and no timing
SIM_CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The check scripts fill in @FILES@ (a list of the netlist and the bench), @TOP@ and @SEED@.
SIM_NETLIST = $(SIM) -nospecify --threads $(THREADS) $(addprefix -v ,$(SIM_CELL_MODELS)) -f @FILES@ --top @TOP@ --seed @SEED@

# Activity of the workload on the synthesized netlist, for the layout's power estimate. Registers start at 0
# because the four-state run otherwise holds the data path unknown until it is first written (11% of all net
# time in the workload), and unknown time counts no toggles. Sign-off's own run has no unknown state.
ACTIVITY_DIR ?= build/activity
ACTIVITY_SAIF := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_SCOPE := $(BENCH_TOP)/dut

$(ACTIVITY_SAIF): $(SYNTH_NETLIST) $(BENCH_FILES)
	@mkdir -p $(ACTIVITY_DIR)
	$(SIM) -nospecify --threads $(THREADS) --x-initial 0 $(addprefix -v ,$(SIM_CELL_MODELS)) $(SYNTH_NETLIST) \
		$(BENCH_FILES) --top $(BENCH_TOP) +test=workload +period_ns=$(CLK_PERIOD_NS) --activity $@.new --activity-scope $(subst /,.,$(ACTIVITY_SCOPE)) \
		> $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -n 20 $(ACTIVITY_DIR)/workload.log; rm -f $@.new; exit 1; }
	@grep -q "^BENCH PASS" $(ACTIVITY_DIR)/workload.log || { echo "activity: the workload failed on the netlist"; \
		tail -n 20 $(ACTIVITY_DIR)/workload.log; rm -f $@.new; exit 1; }
	@mv -f $@.new $@
	@echo "activity: wrote $@"

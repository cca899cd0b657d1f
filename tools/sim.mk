# netlist runs in four states from an unknown start, with the kit's cell models and no timing
SIM_CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The check scripts fill in @FILES@ (a list of the netlist and the bench), @TOP@ and @SEED@.
SIM_NETLIST = $(SIM) -nospecify --threads $(THREADS) $(addprefix -v ,$(SIM_CELL_MODELS)) -f @FILES@ --top @TOP@ --seed @SEED@

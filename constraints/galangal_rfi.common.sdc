# clock margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ring FIFO write pointers
set write_pointers [get_cells {u_cdc.u_req_fifo.wr_gray* u_cdc.u_rsp_fifo.wr_gray*}]
set write_pointer_syncs [get_pins {u_cdc.u_req_fifo.u_wr_gray_sync.stage1*/D u_cdc.u_rsp_fifo.u_wr_gray_sync.stage1*/D}]
# Gray code changes one bit per push, and sync_2ff takes it into the read domain. The bound keeps the
# skew between pointer bits under one clk period.
set_max_delay 7.0 -ignore_clock_latency -from $write_pointers -to $write_pointer_syncs
# the two clocks have no phase relation, so hold on the pointer means nothing
set_false_path -hold -from $write_pointers -to $write_pointer_syncs

# ring FIFO read pointers
set read_pointers [get_cells {u_cdc.u_req_fifo.rd_gray* u_cdc.u_rsp_fifo.rd_gray*}]
set read_pointer_syncs [get_pins {u_cdc.u_req_fifo.u_rd_gray_sync.stage1*/D u_cdc.u_rsp_fifo.u_rd_gray_sync.stage1*/D}]
# Gray code changes one bit per pop, and sync_2ff takes it into the write domain. The bound keeps the
# skew between pointer bits under one clk period.
set_max_delay 7.0 -ignore_clock_latency -from $read_pointers -to $read_pointer_syncs
# the two clocks have no phase relation, so hold on the pointer means nothing
set_false_path -hold -from $read_pointers -to $read_pointer_syncs

# request FIFO words, cleared with the clk ends
# The clear and its release come from the last flop of u_fifo_core_reset on clk. No word is written while
# it rises, because the ring side takes a request only two ring_clk edges after the core-ready flag has
# risen. A word written while it falls is cleared with the others, since the clear then stays low until
# the release. So the bound only keeps the clear within one clk period, and hold does not apply.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_cdc.u_fifo_core_reset.stage2*] -to [get_clocks ring_clk]
set_false_path -hold -from [get_cells u_cdc.u_fifo_core_reset.stage2*] -to [get_clocks ring_clk]

# request FIFO words, ring_clk to clk
# A word is read only after the synchronised write pointer shows it, two clk edges after it was written,
# so it only has to settle within one clk period.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_cdc.u_req_fifo.g_word*] -to [get_clocks clk]
# the word is stable while it is read, so hold does not apply
set_false_path -hold -from [get_cells u_cdc.u_req_fifo.g_word*] -to [get_clocks clk]

# response FIFO words, clk to ring_clk
# A word is read only after the synchronised write pointer shows it, two ring_clk edges after it was
# written. The same bound as the requests keeps both directions alike.
set_max_delay 7.0 -ignore_clock_latency -from [get_cells u_cdc.u_rsp_fifo.g_word*] -to [get_clocks ring_clk]
# the word is stable while it is read, so hold does not apply
set_false_path -hold -from [get_cells u_cdc.u_rsp_fifo.g_word*] -to [get_clocks ring_clk]

# ring end reset seen, ring_clk to clk
# The flag holds the clear of u_fifo_core_reset's catch flop and of u_core_ready_reset, both two-flop
# chains on clk. It rises once after the ring end's reset, a release that those chains synchronise, so the
# bound only keeps it within one clk period, and hold does not apply.
set ring_reset_done [get_cells u_cdc.ring_reset_done*]
set_max_delay 7.0 -ignore_clock_latency -from $ring_reset_done -to [get_clocks clk]
set_false_path -hold -from $ring_reset_done -to [get_clocks clk]

# core side ready flag, clk to ring_clk
set ready_flag [get_cells u_cdc.core_ready*]
set ready_sync [get_pins u_cdc.ready_stage1*/D]
# It rises once, after the core end of the FIFOs leaves reset, and only sync_2ff samples it.
set_max_delay 7.0 -ignore_clock_latency -from $ready_flag -to $ready_sync
# a level that changes once per reset has no hold relation to ring_clk
set_false_path -hold -from $ready_flag -to $ready_sync

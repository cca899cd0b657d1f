include = ["signoff/galangal_rfi_140.limits.toml", "signoff/galangal_rfi.power.toml"]
name = "galangal_rfi_140"
design = "design.json"

[files]
synth = "build/synth/galangal_rfi.v"
def = "build/eco/spare_cells/final.def"
gds = "build/eco/spare_cells/final.gds"

[frozen]
start = "build/pnr/final.def"
keep = ["placement", "clock_tree", "ports", "pins", "outline"]
except = ["spare_*"]
reason = "the spare flops are new registers with clock and reset tied low, not on the clock tree; their sites are left empty in the base, so no filler is replaced"

# The ECO keeps the base's timing: the base layout's own sign-off run on the layout of trial L11, which the
# release run rebuilds, gave setup +0.112 ns at slow and hold +0.0675 ns at fast, and the spares may move
# each by 10 ps at most.
[[goal]]
figure = "setup_slack_ns"
min = 0.102
max = 0.122

[[goal]]
figure = "hold_slack_ns"
min = 0.057
max = 0.078

# the setup bar at slow kept for a later metal-only change since release 1.2
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/galangal_rfi.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/galangal_rfi.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by placement, so the RTL has the scan ports but no chains"

[[retimed]]
registers = ["u_app.buffer_word", "u_cov.sum_re", "u_cov.sum_im", "u_cov.acc_re", "u_cov.acc_im", "u_cov.product_re", "u_cov.product_im", "u_beam.s6_sum_re", "u_beam.s6_sum_im", "u_engine.update_tag_element"]
reason = "unpacked arrays that the RTL check read as flat buses in run F5 (u_cov.sum_im[14] for the netlist's u_cov.sum_im[1][1]), so that their 845 bits found no partner by name although synthesis keeps them; the equivalence checker proves the netlist equal to the RTL (check-equiv) and sign-off's own equiv check proves the final netlist equal to the synthesised one"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.u_req_fifo.wr_gray", "u_cdc.u_req_fifo.rd_gray", "u_cdc.u_rsp_fifo.wr_gray", "u_cdc.u_rsp_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each into a sync_2ff of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_ready"]
reason = "core side ready flag, set at the clk edge at which the core ends of the FIFOs leave reset, into two ring_clk flops (ready_stage1, ready_stage2)"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_req_fifo.g_word*", "u_cdc.u_rsp_fifo.g_word*"]
reason = "FIFO words are read only at slots that the synchronised write pointer shows as written, so they are stable when sampled"

[[crossing]]
scheme = "other"
from = ["u_cdc.u_fifo_core_reset.stage2"]
reason = "clear of the request FIFO's words, taken from the reset of the FIFO's clk end, which either reset reaches only at clk edges, so that no reset changes a word that the clk end may still read; no word is written while the clear rises, because the ring side takes a request only two ring_clk edges after the core-ready flag rises, at the release, and a word written while it falls is cleared with the others, since the clear stays low until the release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_cdc.ring_reset_done"]
modes = ["func"]
reason = "either reset clears the flag at once, and the ring end's reset, a ring_clk edge, sets it again; it is not a synchroniser but the hold on the clear of the two clk-side chains below, so a metastable flag at a release only delays the core end's release by a clk edge"

[[crossing]]
scheme = "other"
from = ["u_cdc.ring_reset_done"]
reason = "ring_clk flag that either reset clears at once and the ring end's reset sets; it holds the clear of u_fifo_core_reset's catch flop and of u_core_ready_reset on clk, so only its rise, a reset release behind those two-flop chains, reaches clk"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset acts at once in its own clock domain and is released there through a two-flop chain, except that the core reset reaches the executor, the clk ends of the FIFOs, the nominal store and the engine's nominal reads only through the catch flops of u_fifo_core_reset and u_nom_reset; into the other domain each reset reaches only the first flop of a chain (the catch flop of reset_cross, the core-ready flag's reset_sync, core_catch ahead of u_ring.core_up), so no register outside a chain is cleared asynchronously to its clock by the other domain's reset, and none that drives the nominal macros by either reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset_sync so that scan controls each flop's reset, and the tester holds both resets high while it shifts"

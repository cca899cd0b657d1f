include = ["signoff/galangal_rfi.limits.toml", "signoff/galangal_rfi.power.toml"]
name = "galangal_rfi"
# the RTL and bench of release 1.2 with the patches of eco/status_counters applied (make patched-source)
design = "build/eco/status_counters/src/design.json"

[files]
synth = "build/eco/status_counters/synth/galangal_rfi.v"
def = "build/eco/status_counters/final.def"
gds = "build/eco/status_counters/final.gds"

# metal alone, against the hand-off of release 1.2
[frozen]
start = "build/eco/spare_cells/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.3 changes Metal1 to Metal4 and Via1 to Via3 alone, on the spare cells of release 1.2, so the base layers, the chip's routes over the block, the reserved tracks, the clock trunks, the grid and the abstract stay as they are"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the requirements' setup bar at slow
[[goal]]
figure = "setup_slack_ns"
min = 0.10

# Release 1.2's own sign-off run (F6) gave setup +0.371 ns at slow and hold +0.080 ns at fast. The change
# adds paths of its own and loads on base nets, so both are restated as floors 10 ps below those figures,
# which the base's worst paths keep only if the change leaves them alone.
[[goal]]
figure = "setup_slack_ns"
min = 0.361

[[goal]]
figure = "hold_slack_ns"
min = 0.070

# Release 1.2's power target on the workload, which the change must keep.
[[goal]]
figure = "power_mw"
max = 40.81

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
reason = "core side ready flag, set once the core end of the FIFOs leaves reset, into a sync_2ff on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_req_fifo.g_word*", "u_cdc.u_rsp_fifo.g_word*"]
reason = "FIFO words are read only at slots that the synchronised write pointer shows as written, so they are stable when sampled"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through reset_sync in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset_sync so that scan controls each flop's reset, and the tester holds both resets high while it shifts"

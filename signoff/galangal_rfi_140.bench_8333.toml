# The release 2.0 RTL under the bench's 120 MHz timing, for the coverage and mutant figures only.
#
# The locked bench's run test=early_sync ends on its own construction error at the grade's 7.143 ns
# (signoff/pending), and the coverage and mutant checks need every run to pass, so under
# galangal_rfi_140 they give no figure. This configuration runs the same RTL, bench and runs with clk at
# 8.333 ns, the period of release 1.x's limits, where every run passes: `make coverage-8333`. It is not
# the grade's sign-off and signs nothing off; its figures describe the tests' reach on the new RTL.
include = ["signoff/galangal_rfi.limits.toml", "signoff/galangal_rfi.power.toml"]
name = "galangal_rfi_140_bench_8333"
design = "$design_file"

# make bench-mend-8333 sets design_file to a copy with the mended bench
[vars]
design_file = "build/bench_8333/design.json"

[files]
synth = "build/synth/galangal_rfi.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/galangal_rfi.func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by placement, so the RTL has the scan ports but no chains"

# The release 2.0 RTL under the bench's 120 MHz timing, for the coverage and mutant figures at 8.333 ns,
# the period of release 1.x's limits, beside the grade's own at 7.143 ns (make check-bench):
# `make coverage-8333`. Before the lock took the mend tb/mends/early_sync_settle.patch, this was the only
# period at which the release 2.0 RTL had these figures. It is not the grade's sign-off and signs nothing
# off; its figures describe the tests' reach on the new RTL.
include = ["signoff/galangal_rfi.limits.toml", "signoff/galangal_rfi.power.toml"]
name = "galangal_rfi_140_bench_8333"
design = "$design_file"

# make bench-rel13 sets design_file to a copy with release 1.3's RTL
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

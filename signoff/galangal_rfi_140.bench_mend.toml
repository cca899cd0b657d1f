# The release 2.0 design at the grade's 7.143 ns with the bench mend proposed in
# tb/mends/early_sync_settle.patch, for the evidence that the locked bench may take it.
#
# The grade's own sign-off (galangal_rfi_140) runs the locked bench, whose run test=early_sync ends on
# its own construction error at 7.143 ns (signoff/pending). This configuration names a design file that
# make bench-mend writes under build/bench_mend, whose bench is a patched copy of the locked one; the
# other bench-mend targets set design_file to copies with other RTL, seeds or runs, and layout to a
# build whose netlists the gate-level runs read. It is not the grade's sign-off and signs nothing off.
include = ["signoff/galangal_rfi_140.limits.toml", "signoff/galangal_rfi.power.toml"]
name = "galangal_rfi_140_bench_mend"
design = "$design_file"

[vars]
design_file = "build/bench_mend/design.json"
layout = "build"

[files]
synth = "$layout/synth/galangal_rfi.v"
def = "$layout/eco/spare_cells/final.def"
gds = "$layout/eco/spare_cells/final.gds"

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

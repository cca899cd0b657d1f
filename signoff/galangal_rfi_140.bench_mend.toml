# Variants of the release 2.0 design at the grade's 7.143 ns, for the runs of tb/mends/bench_mend.mk: the
# bench before the lock took the mend tb/mends/early_sync_settle.patch (the pre-mend bench, rebuilt by
# make bench-mend-record), other seeds and periods, release 1.3's RTL, and planted RTL faults. Each target
# sets design_file to a design file that it writes under build/bench_mend. The grade's own sign-off is
# galangal_rfi_140; this configuration is not, and signs nothing off.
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

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $::env(TOP)
set out $::env(SYNTH_DIR)

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# wires from the technology, not from a wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# cells that synthesis must not pick
# Delay cells are left to hold repair in the layout, and plain flops are swapped for scan flops after
# the floorplan, so neither comes from here.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_dlygate4sd*
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dfrbp_2
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_ebufn*
    sg13g2_einvn*
    sg13g2_sighold
    sg13g2_antennanp
    sg13g2_fill*
    sg13g2_decap*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(THREADS)

# registers as written, so that the netlist pairs with the RTL by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# each unit as a module of its own, with the logic optimised over the borders as in the flat build
set_keep_hierarchy -all -across

read_slang -top $top {*}$::env(RTL_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

report_design_area
report_cell_usage > $out/units.rpt

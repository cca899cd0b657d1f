set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(DELTA_DIR)
set library $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty $library
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The difference may use only the kinds that the spare groups hold, with the plain twin of the spare
# scan flop, which the ECO places on a spare flop.
source $::env(DELTA_SETTINGS)
set kinds [list $spare_tie]
foreach {kind master count} $spare_kinds {
  if {$kind ne "diode"} {
    lappend kinds [regsub {^sg13g2_sdf} $master sg13g2_df]
  }
}
set handle [open $library]
set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $handle]]
close $handle
set barred {}
foreach {match cell} $cells {
  if {$cell ni $kinds} {
    lappend barred $cell
  }
}
set_dont_use $barred
set_tie_cells -low {sg13g2_tielo L_LO}
set_thread_count 1

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_slang -top $::env(DELTA_TOP) $::env(DELTA_FILE)
read_sdc $::env(DELTA_SDC)
synthesize -stages $out/stages
report_cell_usage -flat > $out/cells.rpt
write_netlist $out/delta.v

yosys -import

set top $::env(RESETS_TOP)

foreach lib $::env(RESETS_LIBS) {
  yosys read_liberty -lib $lib
}

# gate-level netlist, or the RTL mapped to single-bit generic cells
if {[info exists ::env(RESETS_NETLIST)]} {
  yosys read_verilog $::env(RESETS_NETLIST)
  yosys hierarchy -check -top $top
} else {
  yosys read_slang --keep-hierarchy --top $top {*}$::env(RESETS_RTL)
  yosys hierarchy -check -top $top
  yosys proc
  yosys memory
  yosys techmap
}

# Port wires are marked before the flatten, because afterwards a register and the ports that it drives
# are aliases of one net, and the check names the register by a wire that is not a port.
yosys setattr -set reset_domains_port 1 x:*
yosys flatten -noscopeinfo
yosys opt_clean
yosys stat
yosys write_json $::env(RESETS_JSON)

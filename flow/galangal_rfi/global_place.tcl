source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan
read_mode_constraints $func_sdc
load_wire_model
set_routing_layers -signal $signal_layers
pad_dense_cells $padding_sites $padding_min_signal_pins

# timing-driven where it converges, else by wire length alone
proc place_globally {args} {
  global place_density
  if {[catch {global_placement -timing_driven -density $place_density {*}$args} message]} {
    puts "timing-driven global placement failed ($message), placing by wire length"
    global_placement -density $place_density {*}$args
  }
}

# a first placement orders the chains, which then move with their cells
place_globally
source [file join $flow_dir scan_stitch.tcl]

# reset trees by location, as the repairs would string buffers along the widest resets
set resets {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set driver [net_driver $net]
  while {[string match *dbITerm* $driver] && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $net]
  }
  if {![string match *dbITerm* $driver] || ![string match *tie* [[[$driver getInst] getMaster] getName]]} {
    dict incr resets $net
  }
}
set index 0
dict for {net loads} $resets {
  if {$loads >= $tree_minimum_loads} {
    flatten_buffers $net
    build_buffer_tree $net $tree_buffers $tree_fanout reset_tree_[incr index]
  }
}

place_globally -incremental

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_cell_figures global_placement
save_stage 2_gplace

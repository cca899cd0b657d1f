source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closing.tcl]

proc build_clock_tree {} {
  global clock_buffers clock_leaf_fanout
  clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_leaf_fanout
}

proc repair_tree_timing {} {
  global setup_margin hold_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

source_hooks

load_stage 3_place
load_wire_model
load_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
pad_dense_cells $padding_sites $padding_min_signal_pins

# a buffer between every port that switches and the logic
buffer_ports

# tree
build_clock_tree

# clock ports within the fanout limit
# The tree builder can leave clock gates on the port itself. Past the cells' fanout limit those go
# behind buffers of their own, which the later repairs balance against.
foreach port $clock_pins {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set gates {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[is_clock_gate [$iterm getInst]]} {
        lappend gates [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {$loads > $clock_leaf_fanout && [llength $gates] > 1} {
    set groups [expr {int(ceil(double([llength $gates]) / $clock_leaf_fanout))}]
    set size [expr {int(ceil(double([llength $gates]) / $groups))}]
    for {set first 0} {$first < [llength $gates]} {incr first $size} {
      insert_buffer -buffer_cell $clock_branch_buffer -load_pins [lrange $gates $first [expr {$first + $size - 1}]] \
        -buffer_name ${port}_gates -net_name ${port}_gates
    }
    puts "clock port $port: [llength $gates] clock gates of $loads loads behind $groups buffers"
  }
}
assign_clock_layers
load_modes_after_tree
estimate_parasitics -placement

# macro clock lead
tune_macro_leads -placement $macro_clock_lead {*}$macro_clock_lead_range
estimate_parasitics -placement

# a buffer on each long capture register output
buffer_capture_outputs $capture_output_load $capture_output_buffer
estimate_parasitics -placement
report_clock_arrivals
report_scene_timing tree

# macro outputs within their load limit
# A macro output whose estimated load passes three quarters of the limit gets a buffer at its pin,
# since estimates run high here and the repairs do not know the limit.
set buffered 0
foreach inst [block_macros] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[get_property [get_nets [$net getName]] capacitance] > 0.75 * $macro_output_limit} {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell $macro_output_buffer -net [get_nets [$net getName]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_output -net_name macro_output
      incr buffered
    }
  }
}
puts "macro outputs: $buffered buffered at the pin"
estimate_parasitics -placement
puts "read nets: [read_nets_dont_touch 1] kept from the timing repairs"

# timing repair in both modes at both corners, then legal places again with the padding
repair_tree_timing
pad_dense_cells $padding_sites $padding_min_signal_pins
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_cell_figures cts
report_clock_arrivals
report_scene_timing cts
report_worst_paths
save_stage 4_cts

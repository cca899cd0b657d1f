# The tree builder takes a skew limit, which would otherwise be spent on timing.
proc build_clock_tree {} {
  global clock_buffers clock_leaf_fanout clock_tree_skew clock_leaf_buffer
  clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_size $clock_leaf_fanout -max_skew $clock_tree_skew \
    -sink_clustering_buffer $clock_leaf_buffer
}

# each chosen clock net gets the clock layers, whatever its loads
proc route_on_clock_layers {nets} {
  global clock_layers
  set_net_routing -layers $clock_layers [get_nets [lmap net $nets {$net getName}]]
  return [llength $nets]
}

# The repairs weigh area against period. The core has more than twice the cells' area free, and the setup
# bar for a later metal-only change (0.10 ns at slow) is worth more than the area, so a step is taken while
# 1 % of the period costs at most 10 % of the area (the default stops near 2.8 %).
proc repair_tree_timing {} {
  global setup_margin hold_margin
  set_opt_config -area_per_period 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

proc repair_global_route_timing {} {
  global setup_margin hold_margin
  set_opt_config -area_per_period 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
}

# repair on extracted wires, routing and extracting again after each round, then mend the wires
# that the rounds left as rings
proc repair_routed_design {} {
  global platform_dir extraction_rules setup_margin hold_margin
  set_opt_config -area_per_period 10
  set rules [file join $platform_dir $extraction_rules]
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
  finish_route
  for {set round 0} {$round < 2} {incr round} {
    set looped [wiring_faults Loop]
    if {[llength $looped] == 0} {
      break
    }
    foreach name [lsort -unique $looped] {
      odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
    }
    detailed_route -verbose 0
  }
  extract_for_timing
}

# Extraction goes to the timer through a SPEF file for each corner, because -for_timing hands it one set of
# wires for every scene.
proc extract_for_timing {} {
  global layout_dir
  read_corner_parasitics $layout_dir
}

# nets with wiring faults of one kind, by check_wiring's listing
proc wiring_faults {kind} {
  with_output_to_variable text {check_wiring -verbose}
  set nets {}
  foreach {match name} [regexp -all -inline -line "^$kind (\\S+) " $text] {
    lappend nets [string map {\\ {}} $name]
  }
  return $nets
}

# the router's own rule check
proc count_route_violations {report} {
  drt::check_drc -output_file $report
  set stream [open $report]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  return $count
}

# Rings of wire are listed, but not counted as faults, because they leave no net open or shorted.
proc count_wiring_faults {} {
  set faults [check_wiring -verbose]
  set rings [wiring_faults Loop]
  puts "wiring: [llength $rings] rings of wire[expr {[llength $rings] ? ", on [join [lsort -unique $rings] {, }]" : ""}]"
  return [expr {$faults - [llength $rings]}]
}

# the tree evened out again on the global routes, where gated branches come out late
proc balance_clock_tree {} {
  global clock_tree_skew
  repair_clock_tree -max_skew $clock_tree_skew -judge_by skew
}

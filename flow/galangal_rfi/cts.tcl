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
# The tree gives each macro a branch of single-load buffers. The macro is hung instead on one buffer
# behind the net of its branch or above it, and of the size, that brings it nearest the lead on the mean
# register arrival, and the branch buffers below that net are taken out. The buffer stands at that net's
# pin nearest the macro pin, so that the other loads of the net keep their timing. The macro read path
# and the hold at the macro inputs both gain by the lead.
proc clock_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text match clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

proc macro_lead {inst} {
  global macro_clock_pin timing_corner mean
  return [expr {$mean - [lindex [clock_arrival $timing_corner [get_pins [$inst getName]/$macro_clock_pin]] 1]}]
}

proc mean_register_arrival {scene clock} {
  global macro_clock_pin
  set arrivals {}
  dict for {pin times} [dict get [sink_latencies $scene [clock_sinks]] $clock] {
    if {![string match */$macro_clock_pin $pin]} {
      lappend arrivals [expr {[tcl::mathop::+ {*}$times] / 2.0}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 && [llength [$net getBTerms]] == 0}]
}

proc buffer_driven {net} {
  set driver [net_driver $net]
  return [expr {[string match *dbITerm* $driver] && [is_buffer [$driver getInst]]}]
}

proc tap_macro {inst net master} {
  global macro_clock_pin
  set block [ord::get_db_block]
  set macro_pin [$inst findITerm $macro_clock_pin]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  set distance 1e18
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < $distance} {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      set place [list $x $y]
    }
  }
  # the buffer and its net are named apart, as a shared name confuses readers of parasitics
  set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_clock_buffer_$name]
  set branch [odb::dbNet_create $block macro_clock_$name]
  $branch setSigType CLOCK
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $macro_pin connect $branch
  return $buffer
}

proc try_tap {inst net master} {
  global macro_clock_pin
  set buffer [tap_macro $inst $net $master]
  estimate_parasitics -placement
  set lead [macro_lead $inst]
  puts [format "macro lead: try %s on a %s behind %s, %.3f ns" [$inst getName] $master [$net getName] $lead]
  [$inst findITerm $macro_clock_pin] disconnect
  odb::dbNet_destroy [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  return $lead
}

# the nets above each macro pin, each with the branch buffers below it, all found before any change
lassign $macro_clock_lead_range lead_low lead_high
set macro_clock [lindex [clock_arrival $timing_corner [get_pins [[lindex [block_macros] 0] getName]/$macro_clock_pin]] 0]
set mean [mean_register_arrival $timing_corner $macro_clock]
set paths {}
foreach inst [block_macros] {
  set lead [macro_lead $inst]
  if {$lead >= $lead_low && $lead <= $lead_high} {
    puts [format "macro lead: %s %.3f ns, kept" [$inst getName] $lead]
    continue
  }
  set net [[$inst findITerm $macro_clock_pin] getNet]
  set branch {}
  set path {}
  while {[buffer_driven $net]} {
    set buffer [[net_driver $net] getInst]
    if {[llength $branch] == [llength $path] && [single_load $net]} {
      lappend branch $buffer
    }
    set net [[$buffer findITerm A] getNet]
    lappend path [list $net [lrange $branch 0 end]]
  }
  dict set paths $inst $path
  puts [format "macro lead: %s %.3f ns, %d branch buffers" [$inst getName] $lead [llength $branch]]
}

# each net in turn from the macro up until the lead is passed, then each size behind the last two
dict for {inst path} $paths {
  [$inst findITerm $macro_clock_pin] disconnect
  set best {}
  set tried {}
  foreach step $path {
    lassign $step net below
    lappend tried $step
    set lead [try_tap $inst $net $clock_branch_buffer]
    if {$best eq "" || abs($lead - $macro_clock_lead) < abs([lindex $best 3] - $macro_clock_lead)} {
      set best [list $net $below $clock_branch_buffer $lead]
    }
    if {$lead > $macro_clock_lead} {
      break
    }
  }
  foreach step [lrange $tried end-1 end] {
    lassign $step net below
    foreach master $clock_buffers {
      set lead [try_tap $inst $net $master]
      if {abs($lead - $macro_clock_lead) < abs([lindex $best 3] - $macro_clock_lead)} {
        set best [list $net $below $master $lead]
      }
    }
  }
  lassign $best net below master lead
  set above [expr {[llength $below] ? [[[lindex $below end] findITerm A] getNet] : "NULL"}]
  foreach buffer $below {
    odb::dbNet_destroy [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
  }
  tap_macro $inst $net $master

  # tree buffers left with no load go too, as when two macros shared the net above their branches
  while {$above ne "NULL" && [lsearch [lmap iterm [$above getITerms] {$iterm isInputSignal}] 1] < 0
      && [buffer_driven $above]} {
    set buffer [[net_driver $above] getInst]
    set next [[$buffer findITerm A] getNet]
    odb::dbNet_destroy $above
    odb::dbInst_destroy $buffer
    set above $next
  }
  puts [format "macro lead: %s on a %s behind %s in place of %d branch buffers, %.3f ns" \
    [$inst getName] $master [$net getName] [llength $below] $lead]
}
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

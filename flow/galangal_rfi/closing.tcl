# both modes at both corners, four scenes
# define_corners gives the corners of the functional mode; the shift mode gets scenes of its own.
proc load_modes {} {
  global func_sdc shift_sdc corners macro_masters
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  dict for {corner suffixes} $corners {
    lassign $suffixes cell_suffix macro_suffix
    set libraries [list sg13g2_stdcell_$cell_suffix]
    foreach master $macro_masters {
      lappend libraries ${master}_$macro_suffix
    }
    if {[sta::find_scene shift_$corner] eq "NULL"} {
      define_scene shift_$corner -mode shift -liberty $libraries
    }
  }
  set_mode func
}

# the same constraints again once the tree is built, so that clocks propagate and port delays follow the tree
proc load_modes_after_tree {} {
  set ::clock_tree_built 1
  load_modes
}

# {mode corner scene} for every scene
proc timing_scenes {} {
  global corners
  set scenes {}
  foreach corner [dict keys $corners] {
    lappend scenes [list func $corner $corner]
  }
  foreach corner [dict keys $corners] {
    lappend scenes [list shift $corner shift_$corner]
  }
  return $scenes
}

proc report_scene_timing {stage} {
  foreach entry [timing_scenes] {
    lassign $entry mode corner name
    set scene [sta::find_scene $name]
    puts [format "timing %s %s at %s: setup slack %.3f ns, TNS %.3f ns; hold slack %.3f ns, TNS %.3f ns" $stage $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
}

proc report_worst_paths {} {
  foreach entry [timing_scenes] {
    set name [lindex $entry 2]
    report_checks -path_delay max -scenes $name -group_path_count 3 -digits 3
    report_checks -path_delay min -scenes $name -group_path_count 3 -digits 3
  }
}

# clock gates are tree cells, not sinks
proc is_clock_gate {inst} {
  return [regexp {lgcp} [[$inst getMaster] getName]]
}

# clock pins of registers and macros
proc clock_sinks {} {
  global macro_clock_pin
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![is_clock_gate $inst]} {
      lappend sinks $pin
    }
  }
  foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $macro_clock_pin} {
        lappend sinks [get_pins [$inst getName]/$macro_clock_pin]
      }
    }
  }
  return $sinks
}

# {clock {pin {early late}}} of the rising edge at one scene
proc sink_latencies {scene sinks} {
  set found {}
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $scene -digits 5 $pin}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict set found $clock [get_full_name $pin] [list $early $late]
    }
  }
  return $found
}

# Skew and insertion over registers and macros, each pin at the middle of its early and late arrival,
# and the lead of each macro on the mean register arrival. Returns the worst skew and insertion, and
# the range of leads at the timing corner.
proc report_clock_arrivals {} {
  global corners timing_corner macro_clock_pin
  set sinks [clock_sinks]
  set worst [dict create skew 0.0 insertion 0.0 lead_min 1e9 lead_max -1e9]
  foreach corner [dict keys $corners] {
    dict for {clock pins} [sink_latencies $corner $sinks] {
      set registers {}
      set macros {}
      set latest 0.0
      dict for {pin times} $pins {
        lassign $times early late
        set latest [expr {max($latest, $late)}]
        set middle [expr {($early + $late) / 2.0}]
        if {[string match */$macro_clock_pin $pin]} {
          dict set macros $pin $middle
        } else {
          lappend registers $middle
        }
      }
      set all [concat $registers [dict values $macros]]
      set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
      set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
      puts [format "clock %s at %s: %d registers %.3f to %.3f ns, mean %.3f; %d macros; skew %.3f ns, insertion %.3f ns" \
        $clock $corner [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $mean \
        [dict size $macros] $skew $latest]
      dict for {pin middle} $macros {
        set lead [expr {$mean - $middle}]
        puts [format "  macro %s at %.3f ns, %.3f ns ahead of the registers" $pin $middle $lead]
        if {$corner eq $timing_corner} {
          dict set worst lead_min [expr {min([dict get $worst lead_min], $lead)}]
          dict set worst lead_max [expr {max([dict get $worst lead_max], $lead)}]
        }
      }
      dict set worst skew [expr {max([dict get $worst skew], $skew)}]
      dict set worst insertion [expr {max([dict get $worst insertion], $latest)}]
    }
  }
  return $worst
}

# Without a layer range for each net, the clock range of set_routing_layers covers the trunks alone.
proc route_on_clock_layers {nets} {
  return 0
}

proc assign_clock_layers {} {
  global clock_layers
  set nets [clock_trunks]
  puts "clock layers: [route_on_clock_layers $nets] of [llength $nets] clock nets given $clock_layers"
}

proc extract_for_timing {} {
  global layout_dir
  read_corner_parasitics $layout_dir
}

# Steps that the layout tool does in its own way come from the file that LAYOUT_HOOKS names, which
# replaces the plain procedures of the stage script.
proc source_hooks {} {
  if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)]
    puts "hooks: $::env(LAYOUT_HOOKS)"
  }
}

# Every net of the clock trees, from the clock ports through buffers, inverters and clock gates, as
# {net leaf}. A net is a leaf net only when every load is a register or macro clock pin.
proc clock_tree_nets {} {
  global clock_pins macro_clock_pin
  set block [ord::get_db_block]
  set pending [lmap port $clock_pins {[$block findBTerm $port] getNet}]
  set nets {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $nets $net]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[is_clock_gate $inst] || [regexp {^sg13g2_(buf|inv)_} $master]} {
        set leaf 0
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {$pin ne ([[$inst getMaster] isBlock] ? $macro_clock_pin : "CLK")} {
        set leaf 0
      }
    }
    dict set nets $net $leaf
  }
  return $nets
}

proc clock_trunks {} {
  set trunks {}
  dict for {net leaf} [clock_tree_nets] {
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# routed shapes of a net as {layer xMin yMin xMax yMax via}
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL"} {
      lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$shape isViaBox]]
    }
  }
  return $shapes
}

# Wire of the clock trunks below the clock layers, as {trunks access stray nets}: the trunks counted, the
# length of such wire in the ways into pins (dbu), and the shapes that lie farther than the reach outside
# the outline of every cell on the net (or the box of its port), with the nets that hold them. This is the
# measure of manufacturability rule 1 in the rule report.
proc stray_clock_wire {} {
  global clock_layers clock_access_reach
  lassign [split $clock_layers -] clock_bottom
  set tech [[ord::get_db] getTech]
  set bottom_level [[$tech findLayer $clock_bottom] getRoutingLevel]
  set reach [ord::microns_to_dbu $clock_access_reach]
  set trunks [clock_trunks]
  set stray 0
  set stray_nets {}
  set access 0
  foreach net $trunks {
    set pins {}
    set boxes [lmap term [$net getITerms] {[$term getInst] getBBox}]
    foreach term [$net getBTerms] {
      lappend boxes [$term getBBox]
    }
    foreach box $boxes {
      lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach shape [net_shapes $net] {
      lassign $shape layer_name x0 y0 x1 y1 via
      set layer [$tech findLayer $layer_name]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $bottom_level} {
        continue
      }
      if {!$via} {
        set access [expr {$access + max($x1 - $x0, $y1 - $y0)}]
      }
      set near 0
      foreach pin $pins {
        lassign $pin px0 py0 px1 py1
        if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
          set near 1
          break
        }
      }
      if {!$near} {
        incr stray
        dict set stray_nets [$net getName] 1
      }
    }
  }
  return [list [llength $trunks] $access $stray [dict keys $stray_nets]]
}

# The detailed router cures an antenna violation on a clock trunk by routing the net again below the clock
# layers (trial L2, clknet_3_0__f_clk), and its way into a pin can run on Metal3 beyond the pin access that
# rule 1 allows (runs F15 and F16, _00627_ and clknet_2_1__f__00629_). Such a net is routed again on its
# layers without the antenna cure, and the antenna repair then gives it diodes, before a last route that
# connects them.
proc mend_clock_layers {} {
  global antenna_cell
  set nets [lindex [stray_clock_wire] 3]
  puts "clock layers: [llength $nets] clock nets below the clock layers[expr {[llength $nets] ? ", [join $nets {, }]" : ""}]"
  if {[llength $nets] == 0} {
    return
  }
  set block [ord::get_db_block]
  assign_clock_layers
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -skip_antennas -verbose 0
  set diodes [repair_antennas $antenna_cell -diode_only]
  puts "clock layers: [llength $diodes] diodes after the route on the clock layers"
  detailed_route -verbose 0
  set left [lindex [stray_clock_wire] 3]
  if {[llength $left] > 0} {
    error "clock layers: still below the clock layers after the mend: [join $left {, }]"
  }
}

# rising clock arrival at a pin, the middle of its early and late arrival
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


# macro clock lead
# The tree gives each macro a branch of single-load buffers. The macro is hung instead on one buffer
# behind the net of its branch or above it, and of the size, that brings it nearest the lead on the mean
# register arrival, and the branch buffers below that net are taken out. The buffer stands at that net's
# pin nearest the macro pin, so that the other loads of the net keep their timing. The macro read path
# and the hold at the macro inputs both gain by the lead.
proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads == 1 && [llength [$net getBTerms]] == 0}]
}

# a clock net driven by a buffer, or by a delay cell that drives a macro clock pin
proc buffer_driven {net} {
  set driver [net_driver $net]
  return [expr {[string match *dbITerm* $driver] && ([is_buffer [$driver getInst]]
    || [regexp {^sg13g2_dlygate} [[[$driver getInst] getMaster] getName]])}]
}

# A tap is a buffer beside the tree net that it taps, which keeps the long wire off that net, and a driver in
# the first row past the halo at the macro's clock pin, because the read's clock-to-output grows with the
# slew at the pin.
proc tap_macro {inst net master {driver_master ""}} {
  global macro_clock_pin macro_clock_driver macro_halo row_height
  if {$driver_master eq ""} {
    set driver_master $macro_clock_driver
  }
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
  set box [$inst getBBox]
  if {$pin_y - [$box yMin] < [$box yMax] - $pin_y} {
    set pin_place [list $pin_x [expr {[$box yMin] - [ord::microns_to_dbu [expr {$macro_halo + $row_height}]]}]]
  } else {
    set pin_place [list $pin_x [expr {[$box yMax] + [ord::microns_to_dbu $macro_halo]}]]
  }

  # the buffers and their nets are named apart, as a shared name confuses readers of parasitics
  set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] macro_clock_buffer_$name]
  set branch [odb::dbNet_create $block macro_clock_$name]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $driver_master] macro_clock_driver_$name]
  set pin_net [odb::dbNet_create $block macro_clock_pin_$name]
  foreach item [list $branch $pin_net] {
    $item setSigType CLOCK
  }
  $buffer setLocation {*}$place
  $driver setLocation {*}$pin_place
  foreach item [list $buffer $driver] {
    $item setPlacementStatus PLACED
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  [$driver findITerm A] connect $branch
  [$driver findITerm X] connect $pin_net
  $macro_pin connect $pin_net
  return [list $buffer $driver]
}

proc try_tap {inst net master {driver_master ""}} {
  global macro_clock_pin
  global lead_parasitics
  set tap [tap_macro $inst $net $master $driver_master]
  estimate_parasitics $lead_parasitics
  set lead [macro_lead $inst]
  puts [format "macro lead: try %s on a %s%s behind %s, %.3f ns" [$inst getName] $master \
    [expr {$driver_master eq "" ? "" : " and a $driver_master at the pin"}] [$net getName] $lead]
  [$inst findITerm $macro_clock_pin] disconnect
  foreach buffer $tap {
    odb::dbNet_destroy [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
  }
  return $lead
}

# The ungated clock nets above the first capture register of a macro, from the clock gate's input (or the
# net above the register's leaf) up to the port, leaving out nets that a further load would take past the
# fanout limit.
proc capture_clock_nets {inst fanout} {
  set registers [lindex [capture_registers $inst] 0]
  if {[llength $registers] == 0} {
    return {}
  }
  set net [[[lindex $registers 0 0] findITerm CLK] getNet]
  set nets {}
  set own 1
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {![string match *dbITerm* $driver]} {
      break
    }
    set cell [$driver getInst]
    if {[is_clock_gate $cell]} {
      # every net below a gate is gated
      set nets {}
      set own 0
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {![is_buffer $cell]} {
      break
    }
    set loads [llength [lsearch -all [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]]
    if {!$own && $loads < $fanout} {
      lappend nets $net
    }
    set own 0
    set net [[$cell findITerm A] getNet]
  }
  return $nets
}

# the nets above each macro pin, each with the branch buffers below it, all found before any change
proc tune_macro_leads {parasitics aim lead_low lead_high} {
  global lead_parasitics macro_clock_lead timing_corner macro_clock_pin macro_clock_buffers clock_branch_buffer mean \
    macro_clock_driver macro_clock_pin_drivers clock_leaf_fanout
  set lead_parasitics $parasitics
  set macro_clock_lead $aim
  set block [ord::get_db_block]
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

    # a buffer of an earlier tuning gives way under another name
    set name [regsub -all {[^A-Za-z0-9]} [$inst getName] _]
    foreach {kind net_kind} {buffer {} driver pin_} {
      set earlier [$block findInst macro_clock_${kind}_$name]
      if {$earlier ne "NULL"} {
        $earlier rename macro_clock_earlier_${kind}_$name
        [[$earlier findITerm X] getNet] rename macro_clock_earlier_${net_kind}$name
      }
    }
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
    # Taps on the ungated nets above the capture registers' own clock share that part of the tree with the
    # reads, whose common path then escapes the derates.
    set shared [capture_clock_nets $inst $clock_leaf_fanout]
    if {[llength $shared] > 0} {
      set path [lmap net $shared {list $net $branch}]
    }
    dict set paths $inst $path
    puts [format "macro lead: %s %.3f ns, %d branch buffers, %d nets above its capture registers" [$inst getName] $lead \
      [llength $branch] [llength $shared]]
  }

  # each net in turn from the macro up until the lead is passed, then each size behind the last two
  dict for {inst path} $paths {
    if {[llength $path] == 0} {
      puts "macro lead: [$inst getName] has no buffer above its clock pin, left as it is"
      continue
    }
    [$inst findITerm $macro_clock_pin] disconnect
    set best {}
    set tried {}
    foreach step $path {
      lassign $step net below
      lappend tried $step
      set lead [try_tap $inst $net $clock_branch_buffer]
      if {$best eq "" || abs($lead - $macro_clock_lead) < abs([lindex $best 3] - $macro_clock_lead)} {
        set best [list $net $below $clock_branch_buffer $lead $macro_clock_driver]
      }
      if {$lead > $macro_clock_lead} {
        break
      }
    }
    # a slower driver at the pin fills the steps between two tree levels
    foreach step [lrange $tried end-1 end] {
      lassign $step net below
      foreach master $macro_clock_buffers {
        foreach driver_master $macro_clock_pin_drivers {
          set lead [try_tap $inst $net $master $driver_master]
          if {abs($lead - $macro_clock_lead) < abs([lindex $best 3] - $macro_clock_lead)} {
            set best [list $net $below $master $lead $driver_master]
          }
        }
      }
    }
    lassign $best net below master lead driver_master
    set above [expr {[llength $below] ? [[[lindex $below end] findITerm A] getNet] : "NULL"}]
    foreach buffer $below {
      odb::dbNet_destroy [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
    }
    tap_macro $inst $net $master $driver_master

    # tree buffers left with no load go too, as when two macros shared the net above their branches
    while {$above ne "NULL" && [lsearch [lmap iterm [$above getITerms] {$iterm isInputSignal}] 1] < 0
        && [buffer_driven $above]} {
      set buffer [[net_driver $above] getInst]
      set next [[$buffer findITerm A] getNet]
      odb::dbNet_destroy $above
      odb::dbInst_destroy $buffer
      set above $next
    }
    puts [format "macro lead: %s on a %s behind %s with a %s at the pin, in place of %d branch buffers, %.3f ns" \
      [$inst getName] $master [$net getName] $driver_master [llength $below] $lead]
  }
}

# capture register outputs
# A capture register stands at its macro's pins, often far from the logic that it feeds, and an x1 flop
# driving that wire was the slowest launch of release 2.0's first layouts (the weight register into
# beamformer stage 6: 186 fF, 1.15 ns from clock to output at slow). A capture register whose output load
# passes the given capacitance gets a buffer at its output pin, which drives the wire instead.
proc buffer_capture_outputs {load master} {
  set buffered 0
  set seen {}
  foreach inst [block_macros] {
    foreach item [lindex [capture_registers $inst] 0] {
      set register [lindex $item 0]
      if {[dict exists $seen $register]} {
        continue
      }
      dict set seen $register 1
      set output [$register findITerm Q]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [get_nets [[$output getNet] getName]]
      if {[get_property $net capacitance] <= $load} {
        continue
      }
      lassign [$output getAvgXY] found x y
      insert_buffer -buffer_cell $master -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name capture_output -net_name capture_output
      incr buffered
    }
  }
  puts "capture outputs: $buffered buffered at the register"
  return $buffered
}

# later clocks for the capture registers
# The skew with the macros runs from the earliest macro clock pin to the latest register, and the macro
# leads are set on the mean register arrival, so a capture register on an early leaf gives its read less
# lead than the skew limit allows. In release 2.0's first layouts the applied store's capture registers
# were 0.10 to 0.16 ns ahead of the latest register, and their reads set the setup margin. Each clock net
# that clocks capture registers with a read under the target gets a delay cell at its driver's input,
# the slowest of the given cells that keeps every register on the net at least the skew margin ahead of
# the latest register and leaves the paths that those registers launch the launch margin of slack.
proc capture_read_slack {registers} {
  set pins {}
  foreach register $registers {
    lappend pins [get_pins [$register getName]/D]
  }
  set worst 1e9
  foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc launch_slack {clock_pins} {
  set worst 1e9
  foreach path [find_timing_paths -from $clock_pins -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc latest_arrival {scene pins} {
  set latest -1e9
  dict for {clock arrivals} [sink_latencies $scene $pins] {
    dict for {pin times} $arrivals {
      set latest [expr {max($latest, [tcl::mathop::+ {*}$times] / 2.0)}]
    }
  }
  return $latest
}

proc delay_capture_clocks {parasitics read_target launch_margin skew_margin masters} {
  global timing_corner macro_clock_pin
  set block [ord::get_db_block]
  set nets {}
  foreach inst [block_macros] {
    foreach item [lindex [capture_registers $inst] 0] {
      set register [lindex $item 0]
      set net [[$register findITerm CLK] getNet]
      if {![dict exists $nets $net] || [lsearch -exact [dict get $nets $net] $register] < 0} {
        dict lappend nets $net $register
      }
    }
  }
  set registers {}
  foreach pin [clock_sinks] {
    if {![string match */$macro_clock_pin [get_full_name $pin]]} {
      lappend registers $pin
    }
  }
  set latest [latest_arrival $timing_corner $registers]
  set delayed 0
  dict for {net captures} $nets {
    set driver [net_driver $net]
    if {![string match *dbITerm* $driver]} {
      continue
    }
    set driver_inst [$driver getInst]
    set input [$driver_inst findITerm [expr {[is_clock_gate $driver_inst] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL" || !([is_buffer $driver_inst] || [is_clock_gate $driver_inst])} {
      continue
    }
    set read [capture_read_slack $captures]
    if {$read >= $read_target} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    set before [latest_arrival $timing_corner $sinks]
    set launch [launch_slack $sinks]
    set room [expr {min($latest - $skew_margin - $before, $launch - $launch_margin, $read_target - $read)}]
    if {$room <= 0.0} {
      puts [format "capture clock: %s read %.3f ns, no room (latest %.3f, net %.3f, launch %.3f)" [$net getName] $read \
        $latest $before $launch]
      continue
    }
    set above [$input getNet]
    set name [regsub -all {[^A-Za-z0-9]} [$net getName] _]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] capture_clock_delay_$name]
    set between [odb::dbNet_create $block capture_clock_$name]
    $between setSigType CLOCK
    $cell setLocation {*}[$driver_inst getLocation]
    $cell setPlacementStatus PLACED
    $input disconnect
    [$cell findITerm A] connect $above
    [$cell findITerm X] connect $between
    $input connect $between
    set kept ""
    foreach master $masters {
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics $parasitics
      set after [latest_arrival $timing_corner $sinks]
      if {$after - $before <= $room} {
        set kept $master
        break
      }
    }
    if {$kept eq ""} {
      $input disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $between
      $input connect $above
      estimate_parasitics $parasitics
      puts [format "capture clock: %s read %.3f ns, room %.3f ns, no cell fits" [$net getName] $read $room]
      continue
    }
    incr delayed
    puts [format "capture clock: %s read %.3f ns, %d capture registers, a %s moves them %.3f ns later (room %.3f, launch %.3f)" \
      [$net getName] $read [llength $captures] $kept [expr {$after - $before}] $room $launch]
  }
  puts "capture clock: $delayed of [dict size $nets] capture clock nets delayed"
  return $delayed
}

# late gated branches on the detailed routes
# The detailed routes can leave the gated branch of a macro's capture registers later than the skew limit
# allows from the earliest macro clock pin (0.682 ns in run F15, the nominal store's branch driven from a
# gate 76 um away from its root buffer). The root buffer of such a branch is placed at its gate. Then, for
# as long as the latest register of these branches lies past the bound, the first buffer above it that
# has not been made larger is made one size larger. Only the late leaves speed up, because the capture
# registers that stay late keep the macro reads' slack. Returns the number of cells changed.
proc clock_path_buffers {pin} {
  set found {}
  set inst [sta::sta_to_db_inst [$pin instance]]
  set term [$inst findITerm CLK]
  while {$term ne "NULL" && [$term getNet] ne "NULL"} {
    set driver [net_driver [$term getNet]]
    if {![string match *dbITerm* $driver]} {
      break
    }
    set cell [$driver getInst]
    if {[is_clock_gate $cell]} {
      return [list $cell $found]
    }
    if {![is_buffer $cell]} {
      break
    }
    lappend found $cell
    set term [$cell findITerm A]
  }
  return [list "" $found]
}

proc mend_late_gated_branches {limit margin sizes} {
  global timing_corner macro_clock_pin
  set earliest 1e9
  set late {}
  dict for {clock pins} [sink_latencies $timing_corner [clock_sinks]] {
    dict for {name times} $pins {
      set arrival [expr {[tcl::mathop::+ {*}$times] / 2.0}]
      if {[string match */$macro_clock_pin $name]} {
        set earliest [expr {min($earliest, $arrival)}]
      } else {
        lappend late [list $name $arrival]
      }
    }
  }
  set bound [expr {$earliest + $limit - $margin}]
  set gates {}
  foreach item $late {
    lassign $item name arrival
    if {$arrival > $bound} {
      set gate [lindex [clock_path_buffers [get_pins $name]] 0]
      if {$gate ne ""} {
        dict set gates [$gate getName] $gate
      }
    }
  }

  # root buffers at their gates
  set moved 0
  set nets {}
  dict for {name gate} $gates {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    lassign [$gate getLocation] x y
    lassign [$buffer getLocation] bx by
    if {abs($bx - $x) + abs($by - $y) > [ord::microns_to_dbu 10.0]} {
      $buffer setLocation $x $y
      lappend nets [[$gate findITerm GCLK] getNet] [[$buffer findITerm X] getNet]
      incr moved
    }
  }
  if {$moved > 0} {
    route_changed_cells $nets
  }

  # the registers behind those gates, and larger buffers above the latest while it is past the bound
  set branch {}
  foreach pin [clock_sinks] {
    if {[string match */$macro_clock_pin [get_full_name $pin]]} {
      continue
    }
    lassign [clock_path_buffers $pin] gate buffers
    if {$gate ne "" && [dict exists $gates [$gate getName]]} {
      lappend branch [list $pin $buffers]
    }
  }
  set larger {}
  set latest $bound
  for {set step 0} {$step < 60} {incr step} {
    set latest -1e9
    foreach item $branch {
      lassign $item pin buffers
      set arrival [lindex [clock_arrival $timing_corner $pin] 1]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_item $item
      }
    }
    if {$latest <= $bound} {
      break
    }
    set grown 0
    foreach buffer [lindex $latest_item 1] {
      set master [[$buffer getMaster] getName]
      if {![dict exists $larger [$buffer getName]] && [dict exists $sizes $master]} {
        $buffer swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
        dict set larger [$buffer getName] $master
        set grown 1
        break
      }
    }
    if {!$grown} {
      break
    }
  }
  puts [format "late gated branches: bound %.3f ns from the earliest macro at %.3f ns, %d gates, %d root buffers placed at the gate, %d buffers made larger, latest register %.3f ns" \
    $bound $earliest [dict size $gates] $moved [dict size $larger] $latest]
  if {[dict size $larger] > 0} {
    route_changed_cells {}
  }
  return [expr {$moved + [dict size $larger]}]
}

# legal places for moved or resized cells, their nets routed again and the wires extracted
proc route_changed_cells {nets} {
  global padding_sites padding_min_signal_pins
  pad_dense_cells $padding_sites $padding_min_signal_pins
  detailed_placement
  assign_clock_layers
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -verbose 0
  extract_for_timing
}

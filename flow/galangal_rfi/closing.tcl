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
  global platform_dir extraction_rules layout_dir
  set spef [file join $layout_dir extracted.spef]
  extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
  write_spef $spef
  read_spef $spef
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

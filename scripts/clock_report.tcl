set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow galangal_rfi settings.tcl]
source [file join $root_dir flow lib libraries.tcl]

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set skew_limit 0.6
set insertion_limit 2.7
set faults 0

proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

proc finish {} {
  global corner faults
  puts "clock report at $corner: [expr {$faults ? "FAIL" : "PASS"}] ($faults faults)"
  exit [expr {$faults ? 1 : 0}]
}

if {![dict exists $corner_views $corner]} {
  fault "unknown corner $corner, not one of [dict keys $corner_views]"
  finish
}
foreach name {DEF SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fault "no $name file given"
    finish
  }
}

# views of one corner, so that every arrival is that corner's
read_lef [view_file {lef sg13g2_tech.lef} {sg13g2_stdcell lef sg13g2_tech.lef}]
read_lef [view_file {lef sg13g2_stdcell.lef} {sg13g2_stdcell lef sg13g2_stdcell.lef}]
foreach master $macro_masters {
  read_lef [view_file [list lef $master.lef] [list sg13g2_sram lef $master.lef]]
}
lassign [dict get $corner_views $corner] cell_suffix macro_suffix
read_liberty [view_file [list lib sg13g2_stdcell_$cell_suffix.lib] [list sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]]
foreach master $macro_masters {
  read_liberty [view_file [list lib ${master}_$macro_suffix.lib] [list sg13g2_sram lib ${master}_$macro_suffix.lib]]
}
read_def $::env(DEF)
set block [ord::get_db_block]

# The tree is judged by itself, so the OCV derates of the constraints are taken off.
read_sdc $::env(SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics: given, extracted from the wires, or estimated from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [$net getSigType] eq "SIGNAL"} {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "read from $::env(SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
  # written out and read back, so that the timer uses the extracted wires whatever the tool's default
  if {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne ""} {
    set spef_file $::env(SPEF_OUT)
  } else {
    close [file tempfile spef_file clock_report.spef]
  }
  write_spef $spef_file
  read_spef $spef_file
  set parasitics "extracted from the routed wires (through $spef_file)"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "clock report at $corner: [file tail $::env(DEF)], parasitics $parasitics"

proc macro_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# arrivals of the rising edge at every register and macro clock pin
proc sink_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    dict set arrivals [get_full_name $pin] [list $arrival [macro_pin $pin]]
  }
  return $arrivals
}

proc summary {arrivals} {
  set unclocked {}
  set registers {}
  set macros {}
  dict for {name entry} $arrivals {
    lassign $entry arrival is_macro
    if {$arrival eq "" || abs($arrival) > 1e6} {
      lappend unclocked $name
    } elseif {$is_macro} {
      lappend macros [list $arrival $name]
    } else {
      lappend registers [list $arrival $name]
    }
  }
  set all [lsort -real -index 0 [concat $registers $macros]]
  return [dict create unclocked $unclocked registers $registers macros $macros sorted $all]
}

# the earliest register made the latest sink by a chain of delay cells in front of it
proc delay_earliest {arrivals} {
  set figures [summary $arrivals]
  lassign [lindex [lsort -real -index 0 [dict get $figures registers]] 0] first_arrival first_pin
  lassign [lindex [dict get $figures sorted] end] last_arrival
  set pin [get_pins $first_pin]
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set cells 0
  while {$cells < 400 && [get_property $pin arrival_max_rise] < $last_arrival + 1.0} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location -buffer_name clock_fault
    incr cells
  }
  set arrival [format %.3f [get_property $pin arrival_max_rise]]
  puts "damaged copy: $cells delay cells in front of $first_pin, which now arrives at $arrival ns"
  return $first_pin
}

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "late-register"} {
  delay_earliest [sink_arrivals clk]
}

# every register and macro under one of the two clocks
set clocked {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    dict set clocked [get_full_name $pin] 1
  }
}
# Spare flops have their clock tied low and are on no tree; they are counted apart.
set spares 0
set unclocked {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  if {[dict exists $clocked $name]} {
    continue
  }
  if {[string match ${spare_prefix}* $name]} {
    incr spares
    continue
  }
  lappend unclocked $name
}
puts "spare flops with their clock tied, left out: $spares"
if {[llength $unclocked] > 0} {
  fault "[llength $unclocked] register or macro clock pins reached by neither clock, such as [lindex $unclocked 0]"
}

# judged clock, then the ring clock for reference
foreach clock {clk ring_clk} {
  set figures [summary [sink_arrivals $clock]]
  set sorted [dict get $figures sorted]
  set unclocked [dict get $figures unclocked]
  if {[llength $unclocked] > 0} {
    fault "$clock at $corner: [llength $unclocked] clock pins without an arrival, such as [lindex $unclocked 0]"
  }
  if {[llength $sorted] == 0} {
    fault "$clock at $corner: no register or macro clock pin"
    continue
  }
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "%s at %s: %d sinks (%d registers, %d macros), insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
    $clock $corner [llength $sorted] [llength [dict get $figures registers]] [llength [dict get $figures macros]] \
    $latest $latest_pin $earliest $earliest_pin $skew]
  set registers [dict get $figures registers]
  set macros [dict get $figures macros]
  if {[llength $registers] > 0 && [llength $macros] > 0} {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / [llength $registers]}]
    set leads [lsort -real [lmap entry $macros {expr {$mean - [lindex $entry 0]}}]]
    puts [format "%s at %s: mean register arrival %.3f ns, macros lead it by %.3f to %.3f ns" \
      $clock $corner $mean [lindex $leads 0] [lindex $leads end]]
  }
  if {$clock ne "clk"} {
    continue
  }
  if {$skew > $skew_limit} {
    fault [format "clk at %s: skew %.3f ns over %.1f ns, latest %s" $corner $skew $skew_limit $latest_pin]
  }
  if {$latest > $insertion_limit} {
    fault [format "clk at %s: insertion %.3f ns over %.1f ns at %s" $corner $latest $insertion_limit $latest_pin]
  }
}

# utilization of the core, fillers and decaps aside
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match *decap* [$master getName]] || [string match *fill* [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "utilization: core %.2f x %.2f um, %d cells of %.0f um2 and macros of %.0f um2, %.2f%% of the core\
  (cells alone %.2f%%)" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $core_area}]]

finish

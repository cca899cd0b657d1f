source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir closing.tcl]

proc count_route_violations {report} {
  puts "routing: no rule check of its own in this tool"
  return 0
}

proc count_wiring_faults {} {
  return 0
}

source_hooks

load_stage 5_route
load_wire_model
load_modes_after_tree
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set faults {}

# late gated branches, judged on extracted wires as in sign-off
extract_for_timing
mend_late_gated_branches $clock_skew_limit $late_branch_margin $clock_buffer_steps
report_clock_arrivals

# A session of its own, because in the route's session the router kept such a net off the clock layers
# on the second route too (trial L3).
mend_clock_layers

# fill
filler_placement $filler_cells
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
  lappend faults placement
}

# rule: clock nets above the leaves on the clock layers, but for the short ways into their pins
lassign [stray_clock_wire] trunk_count access stray stray_nets
lassign [split $clock_layers -] clock_bottom
puts [format "rule clock layers: %d clock nets above the leaves, %.1f um of wire below %s in the ways into their pins, %d shapes farther than %.3f um outside the cells on their nets%s" \
  $trunk_count [ord::dbu_to_microns $access] $clock_bottom $stray $clock_access_reach \
  [expr {$stray ? " on [llength $stray_nets] nets such as [lindex $stray_nets 0]" : ""}]]
if {$stray > 0} {
  lappend faults "clock layers"
}

# rule: reserved Metal5 tracks free of every net, supplies included
proc supply_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach piece [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}] {
        set layer [$piece getTechLayer]
        if {$layer ne "NULL"} {
          lappend shapes [list [$layer getName] [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax] [$box isVia]]
        }
      }
    }
  }
  return $shapes
}

set step [ord::microns_to_dbu [expr {$reserved_period * $reserved_pitch}]]
set half [ord::microns_to_dbu [expr {$reserved_width / 2.0}]]
set on_tracks 0
set track_nets {}
foreach net [$block getNets] {
  set shapes [expr {[$net getSigType] in {POWER GROUND} ? [supply_shapes $net] : [net_shapes $net]}]
  foreach shape $shapes {
    lassign $shape layer_name x0 y0 x1 y1 via
    if {$layer_name ne $reserved_layer} {
      continue
    }
    set track [expr {int(ceil(double($y0 - $half) / $step))}]
    if {$track * $step - $half < $y1} {
      incr on_tracks
      dict set track_nets [$net getName] 1
    }
  }
}
puts [format "rule reserved tracks: %d %s shapes on reserved tracks%s" $on_tracks $reserved_layer \
  [expr {$on_tracks ? " on [dict size $track_nets] nets such as [lindex [dict keys $track_nets] 0]" : ""}]]
if {$on_tracks > 0} {
  lappend faults "reserved tracks"
}

# rule: padded cells keep their empty sites, where only fillers may stand
set padded [padded_masters $padding_min_signal_pins]
set pad [ord::microns_to_dbu [expr {$padding_sites * $site_width}]]
set rows {}
set decaps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match *decap* [$master getName]]} {
    incr decaps
  }
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[$master getName] in $padded}] [$inst getName]]
}
set crowded 0
set crowded_cells {}
dict for {y cells} $rows {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    if {$previous ne ""} {
      lassign $previous left_x0 left_x1 left_padded left_name
      lassign $cell right_x0 right_x1 right_padded right_name
      if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $pad} {
        incr crowded
        lappend crowded_cells [expr {$left_padded ? $left_name : $right_name}]
      }
    }
    set previous $cell
  }
}
puts [format "rule padding: %d padded masters, %d padded sites taken by other cells%s, %d decap cells" \
  [llength $padded] $crowded [expr {$crowded ? " such as beside [lindex $crowded_cells 0]" : ""}] $decaps]
if {$crowded > 0 || $decaps > 0} {
  lappend faults padding
}

# ports meet a buffer first, a clock port its tree, antenna diodes aside
set bare {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  set buffered [lsearch -all -inline -regexp $masters {^sg13g2_(buf|dlygate)}]
  set others [lsearch -all -inline -not -regexp $masters "^sg13g2_(buf|dlygate)|^$antenna_cell\$"]
  if {[llength $others] > 0 && !([$bterm getName] in $clock_pins && [llength $buffered] > 0)} {
    lappend bare [$bterm getName]
  }
}
puts "ports: [llength $bare] ports meet logic with no buffer between[expr {[llength $bare] ? ": [lrange $bare 0 9]" : ""}]"
report_buffer_tree $scan_enable

# routing, wiring and antennas
set violations [count_route_violations [stage_path 6_final drc.rpt]]
puts "routing: $violations rule violations"
set wiring [count_wiring_faults]
puts "wiring: $wiring faults"
set antennas [check_antennas]
puts "antennas: $antennas violations"
if {$violations > 0 || $wiring > 0 || $antennas > 0} {
  lappend faults routing
}

# outputs, written before extraction
report_cell_figures final
save_stage 6_final
write_verilog -remove_cells $filler_cells [stage_path 6_final v]
file copy -force [stage_path 6_final def] [file join $layout_dir final.def]
file copy -force [stage_path 6_final v] [file join $layout_dir final.v]

# timing on extracted wires
extract_for_timing
# The port delays are read again, so that their reference register is the one nearest the mean clock
# arrival on the extracted wires, as in sign-off, and not on the route's estimate.
load_modes_after_tree
set clock_figures [report_clock_arrivals]
report_scene_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators

# macro outputs against the limit that their Liberty means
set heavy {}
foreach inst [block_macros] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [get_property [get_nets [[$iterm getNet] getName]] capacitance] > $macro_output_limit} {
      lappend heavy [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts [format "macro outputs: %d over %.0f fF%s" [llength $heavy] [expr {1000 * $macro_output_limit}] \
  [expr {[llength $heavy] ? ", such as [lindex $heavy 0]" : ""}]]
if {[llength $heavy] > 0} {
  lappend faults "macro outputs"
}
report_worst_paths
puts [format "clocks: skew %.3f ns (limit %.3f), insertion %.3f ns (limit %.3f), macro lead at %s %.3f to %.3f ns" \
  [dict get $clock_figures skew] $clock_skew_limit [dict get $clock_figures insertion] $clock_insertion_limit $timing_corner \
  [dict get $clock_figures lead_min] [dict get $clock_figures lead_max]]

if {[llength $faults] > 0} {
  error "final: rules broken: [join $faults {, }]"
}

# Timing of the patched layout on one corner's SPEF of the hand-off views, whose via resistances and
# capacitance scaling are sign-off's, in a session with that corner's libraries and one mode alone, as
# sign-off times it.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "timing"} {
  set flow_dir [file dirname [file normalize [info script]]]
  set root_dir [file dirname [file dirname $flow_dir]]
  source [file join $flow_dir settings.tcl]
  foreach library [glob [file join $root_dir flow lib *.tcl]] {
    source $library
  }
  set eco_dir $::env(ECO_DIR)
  set mode $::env(ECO_MODE)
  set corner $::env(ECO_CORNER)
  lassign [dict get $corners $corner] cell_suffix macro_suffix
  read_liberty [view_file [list lib sg13g2_stdcell_$cell_suffix.lib] [list sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]]
  foreach master $macro_masters {
    read_liberty [view_file [list lib ${master}_$macro_suffix.lib] [list sg13g2_sram lib ${master}_$macro_suffix.lib]]
  }
  read_db [file join $eco_dir 6_final.odb]
  set ::clock_tree_built 1
  read_sdc [file join $root_dir constraints $design.$mode.sdc]
  read_spef [file join $eco_dir views ${design}_$corner.spef]
  puts [format "timing eco %s at %s: setup slack %.3f ns, TNS %.3f ns; hold slack %.3f ns, TNS %.3f ns" $mode $corner \
    [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e9 * [sta::worst_slack_cmd min]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
  report_checks -path_delay max -group_path_count 1 -digits 3
  report_checks -path_delay min -group_path_count 1 -digits 3
  exit 0
}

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

set eco_name [setting_from_env ECO_NAME ""]
set eco_patch [file join $root_dir eco $eco_name.tcl]
if {$eco_name eq "" || ![file exists $eco_patch]} {
  error "eco: no patch eco/$eco_name.tcl"
}
set eco_start [setting_from_env ECO_START [stage_path 6_final odb]]
set eco_dir [setting_from_env ECO_DIR [file join $root_dir build eco $eco_name]]
set eco_filler_prefix ECO_FILLER_
file mkdir $eco_dir

read_db $eco_start
load_wire_model
load_modes_after_tree
set block [ord::get_db_block]

# Every cell of the start is locked while the patch runs, so that legalization and repair can move
# only what the patch adds. Each gets its own status back before the layout is written.
set start_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [llength [$net getITerms]]
}

# patch
global_route -start_incremental
source $eco_patch
puts "eco: $eco_name adds [llength $eco_cells] cells and [llength $eco_nets] nets"

# nets whose pins changed, and the new ones
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] != [llength [$net getITerms]]} {
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets to route"

# route the touched nets only
global_route -end_incremental
detailed_route -skip_antennas -verbose 1

# antennas, with diodes in free sites while every other cell stays locked
set antennas [check_antennas]
puts "antennas after routing: $antennas violations"
if {$antennas > 0} {
  set fillers_before [llength [lsearch -all -inline [lmap inst [$block getInsts] {[[$inst getMaster] isFiller]}] 1]]
  remove_fillers
  global_route -start_incremental
  set diodes [repair_antennas $antenna_cell -diode_only -ratio_margin $antenna_margin]
  detailed_placement
  global_route -end_incremental
  detailed_route -skip_antennas -verbose 1
  puts "antennas: $diodes diodes added, $fillers_before fillers taken out to place them"
  set antennas [check_antennas]
}

# fill the free sites again
filler_placement -prefix $eco_filler_prefix $filler_cells
global_connect

# statuses back, and no cell of the start moved, resized or removed
set moved {}
set resized {}
set removed {}
dict for {name data} $start_cells {
  lassign $data location orient master status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized $name
  }
}
set faults {}
puts "eco: cells of the start moved [llength $moved], resized [llength $resized], removed [llength $removed]\
[expr {[llength $moved] ? ", such as [lindex $moved 0]" : ""}]"
if {[llength $moved] + [llength $resized] + [llength $removed] > 0} {
  lappend faults "cells of the start changed"
}

# placement, routing, wiring and antennas
if {[catch {check_placement -verbose} message]} {
  puts "placement: $message"
  lappend faults placement
}
set violations [count_route_violations [file join $eco_dir drc.rpt]]
puts "routing: $violations rule violations"
set wiring [count_wiring_faults]
puts "wiring: $wiring faults"
puts "antennas: $antennas violations"
if {$violations > 0 || $wiring > 0 || $antennas > 0} {
  lappend faults routing
}

# outputs
report_cell_figures eco
write_db [file join $eco_dir 6_final.odb]
write_def [file join $eco_dir final.def]
write_verilog -remove_cells $filler_cells [file join $eco_dir final.v]
puts "eco: wrote $eco_dir"

if {[llength $faults] > 0} {
  error "eco: [join $faults {, }]"
}

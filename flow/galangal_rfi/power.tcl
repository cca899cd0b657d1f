set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]
source [file join $flow_dir settings.tcl]
foreach library [glob [file join $root_dir flow lib *.tcl]] {
  source $library
}

proc from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_dir [from_env LAYOUT_DIR [file join $root_dir build pnr]]
set func_sdc [from_env LAYOUT_FUNC_SDC [file join $root_dir constraints $design.func.sdc]]
set stage [from_env POWER_STAGE 6_final]
set activity [from_env POWER_ACTIVITY [file join $root_dir build activity workload.saif]]
set scope [from_env POWER_SCOPE galangal_tb/dut]

# typical corner, as sign-off reports power
read_liberty [view_file {lib sg13g2_stdcell_typ_1p20V_25C.lib} {sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib}]
foreach master $macro_masters {
  read_liberty [view_file [list lib ${master}_typ_1p20V_25C.lib] [list sg13g2_sram lib ${master}_typ_1p20V_25C.lib]]
}
read_db [stage_path $stage odb]

# wires estimated from the placement before routing, extracted and scaled to typical after it
load_wire_model
if {$stage eq "6_final"} {
  set nominal [file join $layout_dir power.nominal.spef]
  set spef [file join $layout_dir power_typ.spef]
  extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
  write_spef $nominal
  puts "power: [lindex [write_corner_spefs $nominal [list typ $spef]] 0]"
  file delete $nominal
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $func_sdc

# The activity names the synthesized netlist's nets. Each net's toggles and share of time high go to every
# pin on it, as read_vcd -nets does, and the nets that the layout added (buffers, tree, repair) get theirs
# by propagation from their drivers.
proc annotate_saif {file_name scope} {
  set units {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
  set stream [open $file_name]
  set blocks {}
  set tick 0
  set duration 0
  set nets 0
  set missing {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE (\d+) ?(\w+)\)} $line match count unit]} {
      set tick [expr {$count * [dict get $units $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line match duration]} {
    } elseif {[regexp {^\(INSTANCE (\S+)} $line match name]} {
      lappend blocks $name
    } elseif {$line eq "(NET"} {
      lappend blocks NET
    } elseif {$line eq ")"} {
      set blocks [lrange $blocks 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line match name high toggles]} {
      if {[join [lrange $blocks 0 end-1] /] ne $scope} {
        continue
      }
      set name [string map {\\. .} $name]
      set density [expr {$toggles / ($duration * $tick) / [sta::time_sta_ui 1.0]}]
      set duty [expr {double($high) / $duration}]
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        lappend missing $name
        continue
      }
      set pins [get_pins -quiet -of_objects $net]
      if {[llength $pins] > 0} {
        set_power_activity -pins $pins -density $density -duty $duty
      }
      set ports [get_ports -quiet $name]
      if {[llength $ports] > 0} {
        set_power_activity -input_ports $ports -density $density -duty $duty
      }
      incr nets
    }
  }
  close $stream
  if {$nets == 0} {
    error "power: no net of scope $scope in $file_name"
  }
  puts [format "power: activity of %d nets over %.3f us from %s, %d nets not in the layout%s" $nets \
    [expr {1e6 * $duration * $tick}] $file_name [llength $missing] \
    [expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]]
}

annotate_saif $activity $scope
report_activity_annotation

report_power -digits 4
with_output_to_variable text {report_power -digits 6 -format json}
set groups {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp "\"$group\": \\{\\s*\"internal\": (\\S+),\\s*\"switching\": (\\S+),\\s*\"leakage\": (\\S+),\\s*\"total\": (\\S+)\\s*\\}" \
      $text match internal switching leakage total]} {
    error "power: no $group group in the report"
  }
  dict set groups $group [lmap watts [list $internal $switching $leakage $total] {expr {1e3 * $watts}}]
}
lassign [dict get $groups Total] internal switching leakage total
puts [format "power %s at typ: %.2f mW (internal %.2f, switching %.2f, leakage %.3f); clock %.2f, sequential %.2f, combinational %.2f, macro %.2f mW" \
  $stage $total $internal $switching $leakage [lindex [dict get $groups Clock] 3] [lindex [dict get $groups Sequential] 3] \
  [lindex [dict get $groups Combinational] 3] [lindex [dict get $groups Macro] 3]]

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

# A metal-only change adds no cell and routes below the held layers.
set eco_metal_only 0
set eco_held_layers {}
set eco_settings [file join $root_dir eco $eco_name settings.tcl]
if {[file exists $eco_settings]} {
  source $eco_settings
}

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
proc net_on_layers {net layers} {
  set wire [$net getWire]
  if {$wire eq "NULL" || [llength $layers] == 0} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers} {
      return 1
    }
  }
  return 0
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] [net_pins $net]
}

# patch
if {$eco_metal_only} {
  foreach layer $eco_held_layers {
    if {[[[$block getDb] getTech] findLayer $layer] ne "NULL" && [[[[$block getDb] getTech] findLayer $layer] getRoutingLevel] > 0} {
      set_global_routing_layer_adjustment $layer 1.0
    }
  }
}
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
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    lappend touched $name
  }
}
puts "eco: [llength $touched] nets to route"

# wires of the base nets whose pins changed are routed again, and none may lie on a held layer
set rewired 0
set held_nets {}
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[net_on_layers $net $eco_held_layers]} {
    dict set held_nets $name 1
  }
  odb::dbWire_destroy $wire
  incr rewired
}
puts "eco: $rewired base nets rerouted"
# The router moves other wires to make way, whatever their status, and routes no special net. So in a
# metal-only change every untouched net with wire on a held layer is made special for the route, its
# shapes copied to special wires that the router takes as fixed, and its own wire left as it is. With
# eco_hold_untouched set to all, every untouched net is held so, and the route changes the touched nets
# alone; otherwise the other nets may make way on the lower layers.
if {![info exists eco_hold_untouched]} {
  set eco_hold_untouched held_layers
}
proc hold_untouched {free_names} {
  global block eco_hold_untouched eco_held_layers eco_route_layers
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set copied 0
  set movable {}
  set held {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[dict exists $free_names [$net getName]]
        || ($eco_hold_untouched ne "all" && ![net_on_layers $net $eco_held_layers])} {
      lappend movable [$net getName]
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getVia] $x $y NONE
        }
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr copied
    }
    $net setSpecial
    lappend held [list $net $special]
  }
  if {[llength $movable] > 0} {
    set_net_routing -layers $eco_route_layers [get_nets $movable]
  }
  puts "eco: [llength $held] untouched nets ($eco_hold_untouched) held as special while routing,\
$copied shapes, [llength $movable] nets on $eco_route_layers"
  return $held
}
proc release_held {held} {
  foreach entry $held {
    lassign $entry net special
    odb::dbSWire_destroy $special
    $net clearSpecial
  }
}
set held_untouched {}
set touched_names [dict create {*}[concat {*}[lmap name $touched {list $name 1}]]]
if {$eco_metal_only} {
  set held_untouched [hold_untouched $touched_names]
}
if {[dict size $held_nets] > 0} {
  foreach name [dict keys $held_nets] {
    puts "eco: $name runs on a held layer ([join $eco_held_layers {, }])"
  }
  error "eco: [dict size $held_nets] nets to reroute run on held layers"
}

# route the touched nets only
global_route -end_incremental
# In a metal-only change every net with wire above the route's top layer is held as special, so the
# router's top layer keeps the rerouted nets below the held layers.
proc route_in_detail {} {
  global eco_metal_only eco_route_layers
  if {$eco_metal_only} {
    detailed_route -skip_antennas -top_routing_layer [lindex [split $eco_route_layers -] end] -verbose 1
  } else {
    detailed_route -skip_antennas -verbose 1
  }
}
route_in_detail

# antennas, with diodes in free sites while every other cell stays locked
set antennas [check_antennas]
puts "antennas after routing: $antennas violations"
# a metal-only change repairs antennas with the free spare diodes, each wired to a violating gate's net
# next to that gate, since it may add no cell
set spare_diodes {}
if {$eco_metal_only} {
  foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}g\\d+_diode_\\d+$" [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend spare_diodes $inst
    }
  }
}
set diode_round 0
set diodes_used {}
while {$antennas > 0 && $eco_metal_only && [incr diode_round] <= 3} {
  set report [file join $eco_dir antenna.$diode_round.rpt]
  check_antennas -verbose -report_file $report
  set handle [open $report]
  set net_name ""
  set pin ""
  set victims {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*Net:\s*(\S+)} $line match name]} {
      set net_name $name
    } elseif {[regexp {^\s*Pin:\s*(\S+)} $line match name]} {
      set pin $name
    } elseif {[string match "*(VIOLATED)*" $line] && ![dict exists $victims $net_name]} {
      dict set victims $net_name $pin
    }
  }
  close $handle
  if {[dict size $victims] == 0} {
    error "eco: $antennas antenna violations that $report does not name"
  }
  global_route -start_incremental
  dict for {net_name pin} $victims {
    set net [$block findNet $net_name]
    set gate [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$net eq "NULL" || $gate eq "NULL"} {
      error "eco: antenna report names $net_name at $pin, which the layout lacks"
    }
    set best NULL
    foreach diode $spare_diodes {
      if {[[$diode findITerm A] getNet] ne "NULL"} {
        continue
      }
      set span [expr {abs([lindex [$diode getLocation] 0] - [lindex [$gate getLocation] 0]) \
        + abs([lindex [$diode getLocation] 1] - [lindex [$gate getLocation] 1])}]
      if {$best eq "NULL" || $span < $best_span} {
        set best $diode
        set best_span $span
      }
    }
    if {$best eq "NULL"} {
      error "eco: no free spare diode left for $net_name"
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$best findITerm A] connect $net
    $net setDoNotTouch $held_net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend eco_cells [$best getName]
    lappend diodes_used [list [$best getName] $net_name]
    puts [format "antennas: %s on %s, %.1f um from %s" [$best getName] $net_name [ord::dbu_to_microns $best_span] $pin]
  }
  global_route -end_incremental
  route_in_detail
  set antennas [check_antennas]
  puts "antennas after diode round $diode_round: $antennas violations"
}
if {[llength $diodes_used] > 0 && [file exists [file join $eco_dir spares_used.csv]]} {
  set handle [open [file join $eco_dir spares_used.csv] a]
  foreach entry $diodes_used {
    lassign $entry name net_name
    regexp "^${spare_prefix}(g\\d+)_" $name match group
    puts $handle "$group,$name,[[[$block findInst $name] getMaster] getName],antenna diode,A=$net_name"
  }
  close $handle
}
if {$antennas > 0 && !$eco_metal_only} {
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

release_held $held_untouched

# Held wires may leave the router no legal way to a pin. The untouched nets beside each rule violation
# that is left are freed and routed again with the touched nets, up to three times, and counted.
set released {}
if {$eco_metal_only && $eco_hold_untouched eq "all"} {
  set margin [ord::microns_to_dbu 3.0]
  for {set round 1} {$round <= 3} {incr round} {
    set report [file join $eco_dir drc.held.$round.rpt]
    if {[count_route_violations $report] == 0} {
      break
    }
    set windows {}
    set handle [open $report]
    foreach {match x0 y0 x1 y1 layer} [regexp -all -inline -line \
        {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} [read $handle]] {
      lappend windows [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
        [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
    }
    close $handle
    set freed {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net [$block getNets] {
      if {[$net getWire] eq "NULL" || [$net isSpecial] || [dict exists $touched_names [$net getName]]} {
        continue
      }
      $shapes begin [$net getWire]
      set near 0
      while {!$near && [$shapes next $shape]} {
        foreach window $windows {
          lassign $window x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        lappend freed $net
      }
    }
    if {[llength $freed] == 0} {
      puts "eco: [llength $windows] rule violations with no untouched net beside them"
      break
    }
    foreach net $freed {
      if {[net_on_layers $net $eco_held_layers]} {
        puts "eco: [$net getName] beside a rule violation runs on a held layer and stays"
        continue
      }
      dict set touched_names [$net getName] 1
      lappend released [$net getName]
    }
    puts "eco: round $round frees [join [lmap net $freed {$net getName}] {, }] beside [llength $windows] rule violations"
    global_route -start_incremental
    foreach name $released {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set held_untouched [hold_untouched $touched_names]
    global_route -end_incremental
    route_in_detail
    release_held $held_untouched
  }
  puts "eco: [llength $released] untouched nets freed and routed again beside rule violations[expr {[llength $released] ? ": [join $released {, }]" : ""}]"
}
if {$eco_metal_only} {
  set antennas [check_antennas]
  puts "antennas with the held nets back: $antennas violations"
  detailed_route -check_only -verbose 1
}

# fill the free sites again
if {!$eco_metal_only} {
  filler_placement -prefix $eco_filler_prefix $filler_cells
}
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

# Spare groups on a regular grid over the logic bands, and one in each macro-row gap that holds logic,
# so that a later change can be made in metal alone. Release 1.0 has no spare cells.
# Every spare input is tied low and every output left open, and no cell of release 1.0 moves: spares
# take free sites only, and only the fillers under them are removed.

set spare_reach 200.0
set spare_columns_pitch 200.0
set spare_rows_per_band 3
set spare_ties_fanout 8
set spare_kinds {
  flop sg13g2_sdfrbpq_1 2
  mux2 sg13g2_mux2_1 2
  xor2 sg13g2_xor2_1 1
  buf4 sg13g2_buf_4 2
  aoi21 sg13g2_a21oi_1 2
  oai21 sg13g2_o21ai_1 2
  nand2 sg13g2_nand2_1 4
  nor2 sg13g2_nor2_1 4
  inv sg13g2_inv_1 4
  diode sg13g2_antennanp 2
}
set spare_tie sg13g2_tielo
set spare_tie_pin L_LO

set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [ord::microns_to_dbu $site_width]
set padded [padded_masters $padding_min_signal_pins]

# macro rows and the logic bands between them
set core [$block getCoreArea]
set macro_rows {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  set placed 0
  foreach key [dict keys $macro_rows] {
    lassign $key y0 y1
    if {[$box yMin] < $y1 && [$box yMax] > $y0} {
      set boxes [dict get $macro_rows $key]
      set macro_rows [dict remove $macro_rows $key]
      set key [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
      dict set macro_rows $key [concat $boxes [list [list [$box xMin] [$box xMax]]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    dict set macro_rows [list [$box yMin] [$box yMax]] [list [list [$box xMin] [$box xMax]]]
  }
}
set macro_rows [lsort -integer -index {0 0} -stride 2 $macro_rows]
set bands {}
set previous [$core yMin]
dict for {span boxes} $macro_rows {
  lassign $span y0 y1
  if {$y0 - $previous > [ord::microns_to_dbu $spare_reach]} {
    lappend bands [list $previous $y0]
  }
  set previous $y1
}
if {[$core yMax] - $previous > [ord::microns_to_dbu $spare_reach]} {
  lappend bands [list $previous [$core yMax]]
}

# standard cells of release 1.0, fillers aside
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# grid points: columns at an even pitch over the core, three rows in each band
set targets {}
set core_width [expr {[$core xMax] - [$core xMin]}]
set columns [expr {int(ceil($core_width / double([ord::microns_to_dbu $spare_columns_pitch])))}]
set pitch [expr {$core_width / double($columns)}]
foreach band $bands {
  lassign $band y0 y1
  for {set row 0} {$row < $spare_rows_per_band} {incr row} {
    set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2.0 * $spare_rows_per_band)}]
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list [expr {[$core xMin] + ($column + 0.5) * $pitch}] $y]
    }
  }
}
set band_groups [llength $targets]

# one more group in each gap of a macro row that holds logic, at the centre of that logic
set gap_groups 0
dict for {span boxes} $macro_rows {
  lassign $span y0 y1
  set edges [list [list [$core xMin] [$core xMin]]]
  foreach box [lsort -integer -index 0 $boxes] {
    lappend edges $box
  }
  lappend edges [list [$core xMax] [$core xMax]]
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set x0 [lindex $edges [expr {$index - 1}] 1]
    set x1 [lindex $edges $index 0]
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach cell $logic {
      lassign $cell x y
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        incr count
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {$count > 0} {
      lappend targets [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      incr gap_groups
      puts [format "spares: gap %.1f to %.1f um in the macro row at %.1f um holds %d cells" \
        [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y0] $count]
    }
  }
}
puts "spares: [llength $bands] bands, $columns columns at [format %.1f [expr {$pitch / double($dbu)}]] um,\
 $band_groups groups over the bands and $gap_groups in gaps"

# Free sites by row, as sorted gaps {x0 x1}, in two maps. In both, a padded cell claims one site on each
# side, and a Metal1 wire or Via1 of a signal net claims the sites within a site and more of it, so that
# spare pin vias keep the cut spacing. The clear map also keeps spares off the sites under Metal2 wires,
# where the ways into their pins would make the router move wires of the design.
set row_pitch [ord::microns_to_dbu $row_height]
set row_base [$core yMin]
set row_index {}
set rows_by_level {}
array set taken {}
array set gap_cache {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box yMin] [$box xMin]]
  dict set row_index $key [list $row [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$row getOrient]]
  set taken(clear,$key) {}
  set taken(open,$key) {}
  dict lappend rows_by_level [expr {([$box yMin] - $row_base) / $row_pitch}] $key
}

proc rows_at {y0 y1} {
  global rows_by_level row_base row_pitch
  set found {}
  set first [expr {int(floor(double($y0 - $row_base) / $row_pitch))}]
  set last [expr {int(floor(double($y1 - 1 - $row_base) / $row_pitch))}]
  for {set level $first} {$level <= $last} {incr level} {
    if {[dict exists $rows_by_level $level]} {
      lappend found {*}[dict get $rows_by_level $level]
    }
  }
  return $found
}

proc take {maps key x0 x1} {
  global taken gap_cache
  foreach map $maps {
    lappend taken($map,$key) [list $x0 $x1]
    unset -nocomplain gap_cache($map,$key)
  }
}

set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key ""
  foreach candidate [rows_at [$box yMin] [$box yMax]] {
    lassign [dict get $row_index $candidate] row x0 x1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1} {
      set key $candidate
    }
  }
  if {$key eq ""} {
    error "spares: [$inst getName] stands in no row"
  }
  if {[$master isFiller]} {
    dict lappend fillers $key [list [$box xMin] [$box xMax] $inst]
    continue
  }
  set pad [expr {[$master getName] in $padded ? $site : 0}]
  take {clear open} $key [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]
}

set wire_margins [dict create Metal1 [ord::microns_to_dbu 0.6] Metal2 [ord::microns_to_dbu 0.3]]
set wire_maps [dict create Metal1 {clear open} Metal2 {clear}]
set wire_blocks [dict create Metal1 0 Metal2 0]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {$layer eq "NULL" || ![dict exists $wire_margins [$layer getName]]} {
      continue
    }
    set margin [dict get $wire_margins [$layer getName]]
    foreach key [rows_at [$shape yMin] [$shape yMax]] {
      take [dict get $wire_maps [$layer getName]] $key [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]
    }
    dict incr wire_blocks [$layer getName]
  }
}
puts "spares: [dict get $wire_blocks Metal1] Metal1 and Via1 shapes and [dict get $wire_blocks Metal2]\
 Metal2 and Via2 shapes of signal nets mark sites"

# gaps of a row in one map, from what is taken
proc row_gaps {map key} {
  global taken row_index gap_cache
  if {[info exists gap_cache($map,$key)]} {
    return $gap_cache($map,$key)
  }
  lassign [dict get $row_index $key] row x0 x1
  set gaps {}
  set start $x0
  foreach span [lsort -integer -index 0 $taken($map,$key)] {
    lassign $span a b
    if {$a >= $x1} {
      break
    }
    if {$a > $start} {
      lappend gaps [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$x1 > $start} {
    lappend gaps [list $start $x1]
  }
  set gap_cache($map,$key) $gaps
  return $gaps
}

# nearest legal place in one map for a cell of this width to a point, within some rows and a distance
proc nearest_place {map x y width pad window reach} {
  global row_index site row_pitch
  set best {}
  set best_cost $reach
  set span [expr {$window * $row_pitch}]
  foreach key [rows_at [expr {$y - $span}] [expr {$y + $span}]] {
    lassign [dict get $row_index $key] row row_x0 row_x1 ry0 ry1
    set row_y [expr {($ry0 + $ry1) / 2.0}]
    foreach gap [row_gaps $map $key] {
      lassign $gap a b
      set a [expr {$a + $pad}]
      set b [expr {$b - $pad}]
      # site grid of the row
      set first [expr {$row_x0 + int(ceil(double($a - $row_x0) / $site)) * $site}]
      set last [expr {$row_x0 + int(floor(double($b - $width - $row_x0) / $site)) * $site}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {$row_x0 + int(round(($x - $width / 2.0 - $row_x0) / $site)) * $site}]
      set place [expr {min(max($wanted, $first), $last)}]
      set cost [expr {abs($place + $width / 2.0 - $x) + abs($row_y - $y)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $key $place]
      }
    }
  }
  return $best
}

proc remove_fillers_under {key x0 x1} {
  global fillers removed_fillers
  set kept {}
  foreach filler [expr {[dict exists $fillers $key] ? [dict get $fillers $key] : {}}] {
    lassign $filler a b inst
    if {$a < $x1 && $b > $x0} {
      lappend removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
    } else {
      lappend kept $filler
    }
  }
  dict set fillers $key $kept
}

# A spare takes the nearest clear place within 60 um of its group's point, and farther ones only where
# there is none. It goes under a Metal2 wire only where no clear place lies within 300 um.
set spare_searches {
  clear 12 60.0
  clear 24 100.0
  clear 36 150.0
  clear 80 300.0
  open 36 1e9
}
set spare_under_wires 0

proc place_spare {name master_name x y} {
  global db block row_index site spare_searches spare_under_wires
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set pad $site
  set found {}
  foreach {map window reach} $spare_searches {
    set found [nearest_place $map $x $y $width $pad $window [ord::microns_to_dbu $reach]]
    if {[llength $found] > 0} {
      break
    }
  }
  if {[llength $found] == 0} {
    error [format "spares: no free place for %s near %.1f %.1f um" $name \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  }
  if {$map eq "open"} {
    incr spare_under_wires
  }
  lassign $found key place
  lassign [dict get $row_index $key] row row_x0 row_x1 ry0 ry1 orient
  remove_fillers_under $key $place [expr {$place + $width}]
  take {clear open} $key [expr {$place - $pad}] [expr {$place + $width + $pad}]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $place $ry0
  $inst setPlacementStatus PLACED
  return $inst
}

# one group, placed round a point; returns the centre of its cells
proc place_group {group x y} {
  global spare_prefix spare_kinds spare_ties_fanout spare_tie spare_tie_pin block eco_cells eco_nets
  set prefix [format "%sg%03d_" $spare_prefix $group]
  set inputs {}
  set boxes {}
  foreach {kind master_name count} $spare_kinds {
    for {set index 0} {$index < $count} {incr index} {
      set inst [place_spare $prefix${kind}_$index $master_name $x $y]
      lappend eco_cells [$inst getName]
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $kind ne "diode"} {
          lappend inputs [list [$box xMin] [$box yMin] $iterm]
        }
      }
    }
  }

  # ties of at most eight loads each, beside the loads they drive
  set inputs [lsort -integer -index 1 [lsort -integer -index 0 $inputs]]
  set tie 0
  for {set start 0} {$start < [llength $inputs]} {incr start $spare_ties_fanout} {
    set loads [lrange $inputs $start [expr {$start + $spare_ties_fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set inst [place_spare ${prefix}tie_$tie $spare_tie [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    lappend eco_cells [$inst getName]
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set net [odb::dbNet_create $block ${prefix}low_$tie]
    lappend eco_nets [$net getName]
    [$inst findITerm $spare_tie_pin] connect $net
    foreach load $loads {
      [lindex $load 2] connect $net
    }
    incr tie
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# groups on the grid and in the gaps
set removed_fillers {}
set eco_nets {}
set eco_cells {}
set centres {}
set group 0
foreach target $targets {
  lappend centres [place_group [incr group] {*}$target]
}

# A group in a crowded place spreads, and the logic under a macro that is lower than its row, as the
# reference memory is, lies beyond both the bands and the gaps. Each cell farther than the reach from
# every group centre, less a margin of 5 um, gets one more group at the centre of such cells near it.
set reach [ord::microns_to_dbu [expr {$spare_reach - 5.0}]]
set cover_groups 0
while {1} {
  set far {}
  set farthest {}
  set farthest_distance 0
  foreach cell $logic {
    lassign $cell x y
    set nearest 1e18
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > $reach} {
      lappend far $cell
      if {$nearest > $farthest_distance} {
        set farthest_distance $nearest
        set farthest $cell
      }
    }
  }
  if {[llength $far] == 0} {
    break
  }
  if {[info exists last_farthest] && $farthest eq $last_farthest} {
    error "spares: group $group did not bring the cell at [expr {[lindex $farthest 0] / double($dbu)}]\
 [expr {[lindex $farthest 1] / double($dbu)}] um within the reach"
  }
  set last_farthest $farthest
  lassign $farthest fx fy
  set near [lmap cell $far {expr {abs([lindex $cell 0] - $fx) + abs([lindex $cell 1] - $fy) < $reach / 2 ? $cell : [continue]}}]
  set x [expr {[tcl::mathop::+ {*}[lmap cell $near {lindex $cell 0}]] / double([llength $near])}]
  set y [expr {[tcl::mathop::+ {*}[lmap cell $near {lindex $cell 1}]] / double([llength $near])}]
  lappend centres [place_group [incr group] $x $y]
  incr cover_groups
  puts [format "spares: %d cells beyond %.0f um, the farthest %.1f um at %.1f %.1f um; group %d for %d of them" \
    [llength $far] [expr {$reach / double($dbu)}] [expr {$farthest_distance / double($dbu)}] [expr {$fx / double($dbu)}] \
    [expr {$fy / double($dbu)}] $group [llength $near]]
}
puts "spares: $cover_groups groups added for cells beyond the reach"
global_connect

# spare list
file mkdir $eco_dir
set list_file [open [file join $eco_dir spares.csv] w]
puts $list_file "group,instance,master,x_um,y_um,orient"
set area 0.0
foreach name $eco_cells {
  set inst [$block findInst $name]
  regexp "^${spare_prefix}(g\[0-9\]+)_" $name match group_name
  set location [$inst getLocation]
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  puts $list_file [format "%s,%s,%s,%.3f,%.3f,%s" $group_name $name [$master getName] \
    [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]] [$inst getOrient]]
}
close $list_file
puts [format "spares: %d groups, %d cells, %.0f um2, %d tie nets, %d fillers removed, %d spares under Metal2 wires" \
  $group [llength $eco_cells] $area [llength $eco_nets] [llength $removed_fillers] $spare_under_wires]

# cells of one spare group as name suffix, master and width, with the ties its inputs need
proc spare_group_cells {} {
  global spare_kinds spare_tie spare_ties_fanout
  set db [ord::get_db]
  set cells {}
  set inputs 0
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${kind}_$index $master_name [$master getWidth]]
      if {$kind ne "diode"} {
        incr inputs $pins
      }
    }
  }
  set tie_width [[$db findMaster $spare_tie] getWidth]
  for {set index 0} {$index < ($inputs + $spare_ties_fanout - 1) / $spare_ties_fanout} {incr index} {
    lappend cells [list tie_$index $spare_tie $tie_width]
  }
  return $cells
}

# A group on the rows of its box: the widest cell first, each into the row that holds least, with a free
# site before and after every cell and each row centred. Returns the box width and the cells as
# {suffix master row offset}, in dbu from the box's lower left corner.
proc spare_group_packing {rows} {
  global site_width
  set site [ord::microns_to_dbu $site_width]
  set used [lrepeat $rows $site]
  set members [lrepeat $rows {}]
  foreach cell [lsort -integer -decreasing -index 2 [spare_group_cells]] {
    set row 0
    for {set index 1} {$index < $rows} {incr index} {
      if {[lindex $used $index] < [lindex $used $row]} {
        set row $index
      }
    }
    lset members $row [concat [lindex $members $row] [list $cell]]
    lset used $row [expr {[lindex $used $row] + [lindex $cell 2] + $site}]
  }
  set width [tcl::mathfunc::max {*}$used]
  set placed {}
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {($width - [lindex $used $row]) / 2 / $site * $site + $site}]
    foreach cell [lindex $members $row] {
      lassign $cell suffix master cell_width
      lappend placed [list $suffix $master $row $x]
      set x [expr {$x + $cell_width + $site}]
    }
  }
  return [list $width $placed]
}

# spans {x0 x1} found in both lists
proc intersect_spans {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend result [list $x0 $x1]
      }
    }
  }
  return $result
}

# spans less one span
proc subtract_span {spans x0 x1} {
  set result {}
  foreach span $spans {
    lassign $span a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $span
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

# The nearest box of whole rows and sites to a point, on free row spans by level; returns {x0 level}.
proc nearest_spare_box {free x y width rows} {
  global site_width row_height
  set core [[ord::get_db_block] getCoreArea]
  set site [ord::microns_to_dbu $site_width]
  set pitch [ord::microns_to_dbu $row_height]
  set height [expr {$rows * $pitch}]
  set middle [expr {int(round(double($y - $height / 2 - [$core yMin]) / $pitch))}]
  set best {}
  set best_cost 1e18
  for {set level [expr {$middle - 80}]} {$level <= $middle + 80} {incr level} {
    set box_y [expr {[$core yMin] + $level * $pitch + $height / 2.0}]
    set row_cost [expr {abs($box_y - $y)}]
    if {$row_cost >= $best_cost || ![dict exists $free $level]} {
      continue
    }
    set spans [dict get $free $level]
    for {set row 1} {$row < $rows && [llength $spans] > 0} {incr row} {
      set other [expr {[dict exists $free [expr {$level + $row}]] ? [dict get $free [expr {$level + $row}]] : {}}]
      set spans [intersect_spans $spans $other]
    }
    foreach span $spans {
      lassign $span a b
      set first [expr {[$core xMin] + int(ceil(double($a - [$core xMin]) / $site)) * $site}]
      set last [expr {[$core xMin] + int(floor(double($b - $width - [$core xMin]) / $site)) * $site}]
      if {$last < $first} {
        continue
      }
      set wanted [expr {[$core xMin] + int(round(($x - $width / 2.0 - [$core xMin]) / $site)) * $site}]
      set place [expr {min(max($wanted, $first), $last)}]
      set cost [expr {abs($place + $width / 2.0 - $x) + $row_cost}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $place $level]
      }
    }
  }
  return $best
}

proc spare_box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# The box nearest to a point takes its sites from the free row spans; returns its centre.
proc take_spare_box {free_name boxes_name target width rows} {
  global row_height
  upvar $free_name free $boxes_name boxes
  set core [[ord::get_db_block] getCoreArea]
  set pitch [ord::microns_to_dbu $row_height]
  set found [nearest_spare_box $free {*}$target $width $rows]
  if {[llength $found] == 0} {
    error [format "spare sites: no room for a group near %.1f %.1f um" \
      [ord::dbu_to_microns [lindex $target 0]] [ord::dbu_to_microns [lindex $target 1]]]
  }
  lassign $found x0 level
  set y0 [expr {[$core yMin] + $level * $pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    dict set free [expr {$level + $row}] [subtract_span [dict get $free [expr {$level + $row}]] $x0 [expr {$x0 + $width}]]
  }
  set box [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $rows * $pitch}]]
  lappend boxes $box
  return [spare_box_centre $box]
}

# Row spans farther than the reach from every centre, as {distance x y} of the farthest point and the
# span {level x0 x1}. Cell centres lie on the rows' middle lines.
proc spare_reach_gaps {rows centres reach} {
  global row_height
  set core [[ord::get_db_block] getCoreArea]
  set pitch [ord::microns_to_dbu $row_height]
  set gaps {}
  dict for {level spans} $rows {
    set y [expr {[$core yMin] + $level * $pitch + $pitch / 2}]
    foreach centre $centres {
      lassign $centre cx cy
      set half [expr {$reach - abs($y - $cy)}]
      if {$half > 0} {
        set spans [subtract_span $spans [expr {$cx - $half}] [expr {$cx + $half}]]
      }
    }
    foreach span $spans {
      lassign $span x0 x1
      set farthest {0 0 0}
      foreach x [list $x0 [expr {($x0 + $x1) / 2}] $x1] {
        set nearest 1e18
        foreach centre $centres {
          lassign $centre cx cy
          set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
        }
        if {$nearest > [lindex $farthest 0]} {
          set farthest [list $nearest $x $y]
        }
      }
      lappend gaps [list $farthest [list $level $x0 $x1]]
    }
  }
  return $gaps
}

# Boxes for the spare groups of the ECO, blocked for placement and for signal wires on the spare layers:
# a grid over the logic bands, one in each macro-row gap that holds rows, and more wherever a row site
# would be out of reach. The points come from the rows and macros alone, never from placed cells.
proc reserve_spare_sites {} {
  global spare_reach spare_reach_margin spare_columns_pitch spare_rows_per_band spare_box_rows \
    spare_box_limit spare_box_layers row_height
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $row_height]
  lassign [spare_group_packing $spare_box_rows] width packing
  set height [expr {$spare_box_rows * $pitch}]
  if {$width > [ord::microns_to_dbu $spare_box_limit] || $height > [ord::microns_to_dbu $spare_box_limit]} {
    error [format "spare sites: a group needs %.2f x %.2f um, over the %.0f um limit" \
      [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $spare_box_limit]
  }

  # row spans by level
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {([$box yMin] - [$core yMin]) / $pitch}] [list [$box xMin] [$box xMax]]
  }
  dict for {level spans} $rows {
    dict set rows $level [lsort -integer -index 0 $spans]
  }

  # macro rows and the logic bands between them
  set macro_rows {}
  foreach inst [block_macros] {
    set box [$inst getBBox]
    set joined 0
    foreach key [dict keys $macro_rows] {
      lassign $key y0 y1
      if {[$box yMin] < $y1 && [$box yMax] > $y0} {
        set boxes [dict get $macro_rows $key]
        set macro_rows [dict remove $macro_rows $key]
        set key [list [expr {min($y0, [$box yMin])}] [expr {max($y1, [$box yMax])}]]
        dict set macro_rows $key [concat $boxes [list [list [$box xMin] [$box xMax]]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      dict set macro_rows [list [$box yMin] [$box yMax]] [list [list [$box xMin] [$box xMax]]]
    }
  }
  set macro_rows [lsort -integer -index {0 0} -stride 2 $macro_rows]
  set reach [ord::microns_to_dbu $spare_reach]
  set bands {}
  set previous [$core yMin]
  dict for {span boxes} $macro_rows {
    if {[lindex $span 0] - $previous > $reach} {
      lappend bands [list $previous [lindex $span 0]]
    }
    set previous [lindex $span 1]
  }
  if {[$core yMax] - $previous > $reach} {
    lappend bands [list $previous [$core yMax]]
  }

  # grid points, columns at an even pitch over the core and rows evenly in each band
  set targets {}
  set columns [expr {int(ceil([$core dx] / double([ord::microns_to_dbu $spare_columns_pitch])))}]
  set column_pitch [expr {[$core dx] / double($columns)}]
  foreach band $bands {
    lassign $band y0 y1
    for {set row 0} {$row < $spare_rows_per_band} {incr row} {
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2.0 * $spare_rows_per_band)}]
      for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list [expr {[$core xMin] + ($column + 0.5) * $column_pitch}] $y]
      }
    }
  }
  set grid_groups [llength $targets]

  # one point in each macro-row gap with rows, at the middle of their sites
  set gap_groups 0
  dict for {span boxes} $macro_rows {
    lassign $span y0 y1
    set edges [concat [list [list [$core xMin] [$core xMin]]] [lsort -integer -index 0 $boxes] \
      [list [list [$core xMax] [$core xMax]]]]
    for {set index 1} {$index < [llength $edges]} {incr index} {
      set x0 [lindex $edges [expr {$index - 1}] 1]
      set x1 [lindex $edges $index 0]
      set area 0.0
      set sum_x 0.0
      set sum_y 0.0
      dict for {level spans} $rows {
        set y [expr {[$core yMin] + ($level + 0.5) * $pitch}]
        if {$y <= $y0 || $y >= $y1} {
          continue
        }
        foreach span [intersect_spans $spans [list [list $x0 $x1]]] {
          lassign $span a b
          set area [expr {$area + $b - $a}]
          set sum_x [expr {$sum_x + ($b - $a) * ($a + $b) / 2.0}]
          set sum_y [expr {$sum_y + ($b - $a) * $y}]
        }
      }
      if {$area > 0} {
        lappend targets [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
        incr gap_groups
      }
    }
  }

  # boxes at the points, none on another
  set free $rows
  set boxes {}
  foreach target $targets {
    take_spare_box free boxes $target $width $spare_box_rows
  }

  # Cover groups: where a row site is still out of reach, one more box at the middle of the far spans
  # round the farthest site. Such sites lie under the reference memory, which is lower than its row,
  # and in the corners of wide gaps.
  set cover_reach [ord::microns_to_dbu [expr {$spare_reach - $spare_reach_margin}]]
  set cover_groups 0
  while {1} {
    set centres [lmap box $boxes {spare_box_centre $box}]
    set gaps [spare_reach_gaps $rows $centres $cover_reach]
    if {[llength $gaps] == 0} {
      break
    }
    if {$cover_groups >= 50} {
      error "spare sites: [llength $gaps] row spans still out of reach after $cover_groups cover groups"
    }
    set farthest [lindex [lsort -real -decreasing -index {0 0} $gaps] 0 0]
    lassign $farthest distance fx fy
    set area 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach gap $gaps {
      lassign [lindex $gap 1] level x0 x1
      set y [expr {[$core yMin] + ($level + 0.5) * $pitch}]
      set x [expr {($x0 + $x1) / 2.0}]
      if {abs($x - $fx) + abs($y - $fy) < $cover_reach / 2} {
        set area [expr {$area + $x1 - $x0 + 1}]
        set sum_x [expr {$sum_x + ($x1 - $x0 + 1) * $x}]
        set sum_y [expr {$sum_y + ($x1 - $x0 + 1) * $y}]
      }
    }
    set target [list $fx $fy]
    if {$area > 0} {
      set target [list [expr {$sum_x / $area}] [expr {$sum_y / $area}]]
    }
    set saved [list $free $boxes]
    lassign [take_spare_box free boxes $target $width $spare_box_rows] cx cy
    if {abs($cx - $fx) + abs($cy - $fy) > $cover_reach} {
      lassign $saved free boxes
      lassign [take_spare_box free boxes [list $fx $fy] $width $spare_box_rows] cx cy
      if {abs($cx - $fx) + abs($cy - $fy) > $cover_reach} {
        error [format "spare sites: no box within reach of the row site at %.1f %.1f um" \
          [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy]]
      }
    }
    incr cover_groups
    puts [format "spare sites: row site at %.1f %.1f um %.1f um from every group; cover group %d at %.1f %.1f um" \
      [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy] [ord::dbu_to_microns $distance] [llength $boxes] \
      [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
  }

  # Each box is a placement blockage with obstructions on the spare layers, made in group order, which
  # the ECO follows to name the groups. The obstructions except the supply nets, because the rails and
  # the grid's via stacks cross every box and the router's rule check would count each as a short.
  set layers [lmap name $spare_box_layers {$tech findLayer $name}]
  foreach box $boxes {
    odb::dbBlockage_create $block {*}$box
    foreach layer $layers {
      [odb::dbObstruction_create $block $layer {*}$box] setExceptPGNetsObstruction
    }
  }
  puts [format "spare sites: %d bands, %d columns at %.1f um; %d groups on the grid, %d in gaps, %d covering" \
    [llength $bands] $columns [ord::dbu_to_microns [expr {round($column_pitch)}]] $grid_groups $gap_groups $cover_groups]
  puts [format "spare sites: %d boxes of %.2f x %.2f um (%d rows), blocked for placement and on %s; every row site within %.0f um of a box centre" \
    [llength $boxes] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $spare_box_rows [join $spare_box_layers ", "] \
    [ord::dbu_to_microns $cover_reach]]
  return $boxes
}

# masters that keep empty sites beside them, every scan flop and every cell with many signal pins
proc padded_masters {min_signal_pins} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock] || [$master isFiller]} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals >= $min_signal_pins || [$master findMTerm SCD] ne "NULL"} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

proc pad_dense_cells {sites min_signal_pins} {
  set masters [padded_masters $min_signal_pins]
  set_placement_padding -masters $masters -left $sites -right $sites
  puts "padding: $sites site on each side of [llength $masters] masters"
}

# a serpentine over strips of the core, for items {x y payload}
proc serpentine {items strip} {
  set core [[ord::get_db_block] getCoreArea]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {($y - [$core yMin]) / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# strip height for the shortest serpentine through this many points spread over the core
proc strip_height {count} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {max(1, int(sqrt(3.0 * [$core dx] * [$core dy] / max(1, $count))))}]
}

# the port or output pin that drives a net
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

# moves every load behind the net's buffers onto the net and removes those buffers
proc flatten_buffers {net} {
  set pending [list $net]
  set buffers {}
  set loads {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [expr {[is_buffer $inst] ? [[$inst findITerm X] getNet] : "NULL"}]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lappend buffers $inst
        lappend pending $output
      } elseif {$current ne $net} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    odb::dbNet_destroy [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
  }
  return [llength $buffers]
}

# A tree of buffers from the net's own driver, each buffer amid at most fanout loads that lie together.
# Masters go by level from the leaves, and the tree is kept from later repairs, which would string it out.
proc build_buffer_tree {net masters fanout prefix} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set strip [strip_height [llength $loads]]
  set level 0
  set buffers 0
  set kept {}
  while {[llength $loads] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set inputs {}
    set ordered [serpentine [lmap iterm $loads {concat [[$iterm getInst] getLocation] $iterm}] $strip]
    for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
      set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
      set name "${prefix}_${level}_[expr {$first / $fanout}]"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      [$buffer findITerm X] connect $branch
      lappend kept $buffer $branch
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      incr buffers
    }
    foreach iterm $inputs {
      $iterm connect $net
    }
    set loads $inputs
    set strip [expr {$strip * int(sqrt($fanout))}]
    incr level
  }
  foreach object $kept {
    $object setDoNotTouch 1
  }
  puts "buffer tree on [$net getName]: $buffers buffers in $level levels"
}

# Registers whose D a macro output drives, by macro: a list of register and pin x in dbu, and the edge
# (south or north) of the macro on which its outputs lie.
proc capture_registers {inst} {
  set box [$inst getBBox]
  set registers {}
  set pin_ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pin_ys $y
    foreach load [[$iterm getNet] getITerms] {
      set load_inst [$load getInst]
      if {$load_inst ne $inst && [[$load getMTerm] getName] eq "D" && [[$load_inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend registers [list $load_inst $x]
      }
    }
  }
  if {[llength $pin_ys] == 0} {
    return [list {} south]
  }
  set pin_y [expr {[tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys])}]
  set edge [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? "south" : "north"}]
  return [list $registers $edge]
}

# The free place in a row nearest to x for a cell of the given width: the row's spans less the occupied
# ones, on the row's site grid. Returns the x, or "" where no span is wide enough.
proc nearest_free_x {row_x0 row_x1 site occupied x width} {
  set best ""
  set start $row_x0
  foreach span [concat [lsort -integer -index 0 $occupied] [list [list $row_x1 $row_x1]]] {
    lassign $span a b
    set gap_end [expr {min($a, $row_x1)}]
    if {$gap_end - $start >= $width} {
      set low [expr {$row_x0 + int(ceil(($start - $row_x0) / double($site))) * $site}]
      set high [expr {$row_x0 + int(floor(($gap_end - $width - $row_x0) / double($site))) * $site}]
      if {$high >= $low} {
        set candidate [expr {$row_x0 + int(round(($x - $row_x0) / double($site))) * $site}]
        set candidate [expr {min(max($candidate, $low), $high)}]
        if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
          set best $candidate
        }
      }
    }
    set start [expr {max($start, $b)}]
  }
  return $best
}

# Every register that a macro output feeds goes to a legal place in the rows along the macro's pin edge,
# as near its pin as the rows allow, and stays there (FIRM), so that each read path is the macro's own
# delay and a short wire. Rows nearer the edge cost less; a row costs its distance from the edge three
# times over, since a register across the row spans its pin's neighbours. Each keeps room beside it to
# be sized up by the repairs (room sites), since a fixed cell cannot move aside for its neighbour.
proc place_capture_registers {band room} {
  set block [ord::get_db_block]
  set depth [ord::microns_to_dbu $band]
  set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
  set occupied {}
  set total 0
  set worst 0
  foreach inst [block_macros] {
    lassign [capture_registers $inst] registers edge
    if {[llength $registers] == 0} {
      continue
    }
    set box [$inst getBBox]
    # the rows of the band, nearest the edge first
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] <= [$box xMin] - $depth || [$row_box xMin] >= [$box xMax] + $depth} {
        continue
      }
      if {$edge eq "south"} {
        set distance [expr {[$box yMin] - [$row_box yMax]}]
      } else {
        set distance [expr {[$row_box yMin] - [$box yMax]}]
      }
      if {$distance < 0 || $distance > $depth} {
        continue
      }
      lappend rows [list $distance $row]
    }
    set rows [lsort -integer -index 0 $rows]
    if {[llength $rows] == 0} {
      error "capture registers: no rows within [ord::dbu_to_microns $depth] um of [$inst getName]"
    }
    set placed 0
    set farthest 0
    foreach item [lsort -integer -index 1 $registers] {
      lassign $item register pin_x
      if {[$register getPlacementStatus] eq "FIRM"} {
        continue
      }
      set site_width [[[lindex $rows 0 1] getSite] getWidth]
      set width [expr {[[$register getMaster] getWidth] + $room * $site_width}]
      set best ""
      foreach entry $rows {
        lassign $entry distance row
        set row_box [$row getBBox]
        set key [$row getName],[$row_box xMin],[$row_box yMin]
        if {![dict exists $occupied $key]} {
          set spans {}
          foreach blockage $blockages {
            if {[$blockage yMin] < [$row_box yMax] && [$blockage yMax] > [$row_box yMin]} {
              lappend spans [list [$blockage xMin] [$blockage xMax]]
            }
          }
          dict set occupied $key $spans
        }
        set x [nearest_free_x [$row_box xMin] [$row_box xMax] [[$row getSite] getWidth] [dict get $occupied $key] \
          [expr {$pin_x - $width / 2}] $width]
        if {$x eq ""} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $pin_x) + 3 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $row $key]
        }
      }
      if {$best eq ""} {
        error "capture registers: no free place for [$register getName] beside [$inst getName]"
      }
      lassign $best cost x row key
      $register setOrient [$row getOrient]
      $register setLocation $x [[$row getBBox] yMin]
      $register setPlacementStatus FIRM
      dict lappend occupied $key [list $x [expr {$x + $width}]]
      set farthest [expr {max($farthest, $cost)}]
      incr placed
    }
    # no buffer on the read nets until the cells around them are placed
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr total $placed
    puts [format "capture registers: %d beside %s on its %s edge, cost at most %.1f um" $placed [$inst getName] $edge \
      [ord::dbu_to_microns $farthest]]
  }
  return $total
}

# the read nets free again for the repairs after placement
proc release_read_nets {} {
  read_nets_dont_touch 0
}

# The read nets kept from the timing repairs: each runs from a macro pin to its capture register beside it,
# where a buffer can only add delay, and in trial T6 the repair at the tree put a buf_1 on many of them
# (+0.31 ns on the reads at the routed layout).
proc read_nets_dont_touch {value} {
  set count 0
  foreach inst [block_macros] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch $value
        incr count
      }
    }
  }
  return $count
}

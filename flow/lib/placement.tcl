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

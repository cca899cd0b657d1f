proc cell_figures {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  set registers 0
  set buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master isFiller] || [string match *decap* [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *df* [$master getName]]} {
      incr registers
    }
    if {[string match *buf* [$master getName]] || [string match *dlygate* [$master getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [dict create cells $cells registers $registers buffers $buffers \
    cell_area $cell_area macro_area $macro_area core_area $core_area \
    utilization [expr {$core_area > 0 ? 100.0 * ($cell_area + $macro_area) / $core_area : 0.0}]]
}

proc report_cell_figures {stage} {
  set figures [cell_figures]
  puts [format "%s: %d cells (%d registers, %d buffers), cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.2f%%" \
    $stage [dict get $figures cells] [dict get $figures registers] [dict get $figures buffers] \
    [dict get $figures cell_area] [dict get $figures macro_area] [dict get $figures core_area] \
    [dict get $figures utilization]]
  return $figures
}

proc report_mode_timing {mode} {
  global corners timing_corner
  foreach corner [dict keys $corners] {
    set scene [sta::find_scene $corner]
    puts [format "timing %s at %s: setup WNS %.3f ns, TNS %.3f ns; hold WNS %.3f ns, TNS %.3f ns" $mode $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  report_checks -path_delay max -scenes $timing_corner -group_path_count 5 -digits 3
  report_checks -path_delay min -scenes $timing_corner -group_path_count 5 -digits 3
}

proc report_buffer_tree {port} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set depth 0
  set loads 0
  set widest 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        if {[regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } else {
          incr loads
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    set nets $next
    incr depth
  }
  puts "$port: $loads loads behind $buffers buffers and inverters in [expr {$depth - 1}] levels, largest fanout $widest"
}

# static drop with feed points where the parent's straps cross the supply pins, one every feed_pitch
proc report_ir_drop {nets feed_pitch corner} {
  global layout_dir
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach {net_name voltage} $nets {
    set file_name [file join $layout_dir feed_points.$net_name.csv]
    set stream [open $file_name w]
    foreach bpin [[$block findBTerm $net_name] getBPins] {
      foreach box [$bpin getBoxes] {
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set size [ord::dbu_to_microns [$box getDX]]
        for {set y [expr {[ord::dbu_to_microns [$core yMin]] + $feed_pitch / 2.0}]} {$y < [ord::dbu_to_microns [$core yMax]]} \
            {set y [expr {$y + $feed_pitch}]} {
          puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $voltage]
        }
      }
    }
    close $stream
    analyze_power_grid -net $net_name -corner $corner -vsrc $file_name
  }
}

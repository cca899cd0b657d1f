set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reserved_step [expr {$reserved_period * $reserved_pitch}]
set band_half [expr {$reserved_width / 2.0 + $reserved_spacing}]
# half the height of a rail stack's Metal5 pad, the TopVia1 cut and its enclosure
set stack_half 0.31

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap centres lie midway between reserved tracks, and core straps keep clear of the rails' via stacks.
proc clear_centres {lower_edge count rail_clearance} {
  global reserved_step row_height core_margin_y
  set centres {}
  set centre [expr {(ceil(($lower_edge - $reserved_step / 2.0) / $reserved_step) + 0.5) * $reserved_step}]
  while {[llength $centres] < $count} {
    set phase [expr {fmod($centre - $core_margin_y, $row_height)}]
    if {min($phase, $row_height - $phase) >= $rail_clearance} {
      lappend centres [expr {$centre - $lower_edge}]
    }
    set centre [expr {$centre + $reserved_step}]
  }
  return $centres
}

# standard cells
set rail_clearance [expr {$strap_width / 2.0 + $reserved_spacing + $stack_half}]
lassign [clear_centres $core_margin_y 2 $rail_clearance] first second
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing [expr {$second - $first - $strap_width}] \
  -pitch $core_strap_pitch -offset $first
add_pdn_stripe -grid core -layer $supply_layer -width $supply_width -spacing [expr {$supply_pitch / 2.0 - $supply_width}] \
  -pitch $supply_pitch -offset $supply_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]
add_pdn_connect -grid core -layers [list $strap_layer $supply_layer]

# macro straps across their Metal4 supply pins
foreach inst [block_macros] {
  set grid macro_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  lassign [clear_centres [ord::dbu_to_microns [[$inst getBBox] yMin]] 1 0.0] first
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName]
  add_pdn_stripe -grid $grid -layer $strap_layer -width $strap_width -spacing [expr {$reserved_step - $strap_width}] \
    -pitch $macro_strap_pitch -offset $first
  add_pdn_connect -grid $grid -layers [list Metal4 $strap_layer]
  add_pdn_connect -grid $grid -layers [list $strap_layer $supply_layer]
}

pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# offset landings
# A rail's via stack whose Metal5 pad would touch a reserved track lands up to three tracks away,
# joined to the rail by a Metal4 jog. Where every landing meets the other net, the stack is removed
# and the rail keeps its other stacks.
set step [ord::microns_to_dbu $reserved_step]
set band [ord::microns_to_dbu $band_half]
set spacing [ord::microns_to_dbu $reserved_spacing]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer $reserved_layer]

proc touches_band {y_low y_high} {
  global step band
  set track [expr {int(ceil(double($y_low - $band) / $step))}]
  return [expr {$track * $step - $band < $y_high && $track * $step + $band > $y_low}]
}

proc via_extent {via layer} {
  set extent {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $extent
}

proc sbox_via {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return $via
}

set moved 0
set dropped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]

  # the other net's Metal5 straps, by 10 um buckets of y
  set foreign {}
  foreach swire [$other getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $metal5} {
        for {set bucket [expr {[$sbox yMin] / 10000}]} {$bucket <= [$sbox yMax] / 10000} {incr bucket} {
          dict lappend foreign $bucket [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
  }

  foreach swire [$net getSWires] {
    set stacks {}
    set patches {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict lappend stacks [$sbox getViaXY] $sbox
      } elseif {[$sbox getTechLayer] eq $metal5 && [$sbox getWireShapeType] eq "DRCFILL"} {
        dict lappend patches [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $sbox
      }
    }
    dict for {xy sboxes} $stacks {
      lassign $xy x y
      set upper {}
      set left 0
      set right 0
      set low 0
      set high 0
      foreach sbox $sboxes {
        set extent [via_extent [sbox_via $sbox] $metal5]
        if {$extent ne ""} {
          lappend upper $sbox
          lassign $extent extent_left extent_low extent_right extent_high
          set left [expr {min($left, $extent_left)}]
          set right [expr {max($right, $extent_right)}]
          set low [expr {min($low, $extent_low)}]
          set high [expr {max($high, $extent_high)}]
        }
      }
      if {$upper eq "" || ![touches_band [expr {$y + $low}] [expr {$y + $high}]]} {
        continue
      }
      set via4 ""
      foreach sbox $upper {
        if {[[[sbox_via $sbox] getBottomLayer] getName] eq "Metal4"} {
          set via4 [sbox_via $sbox]
        }
      }
      set target ""
      foreach shift {1 -1 2 -2 3 -3} {
        set candidate [expr {$y + $shift * [ord::microns_to_dbu $reserved_pitch]}]
        if {[touches_band [expr {$candidate + $low}] [expr {$candidate + $high}]]} {
          continue
        }
        set x_low [expr {$x + $left - $spacing}]
        set x_high [expr {$x + $right + $spacing}]
        set y_low [expr {$candidate + $low - $spacing}]
        set y_high [expr {$candidate + $high + $spacing}]
        set clash 0
        foreach rect [concat {*}[lmap bucket [list [expr {$y_low / 10000}] [expr {$y_high / 10000}]] {
            expr {[dict exists $foreign $bucket] ? [dict get $foreign $bucket] : {}}}]] {
          lassign $rect rx0 ry0 rx1 ry1
          if {$rx0 < $x_high && $rx1 > $x_low && $ry0 < $y_high && $ry1 > $y_low} {
            set clash 1
            break
          }
        }
        if {!$clash} {
          set target $candidate
          break
        }
      }
      if {$target eq "" || $via4 eq ""} {
        foreach sbox [concat $sboxes [expr {[dict exists $patches $xy] ? [dict get $patches $xy] : {}}]] {
          odb::dbSBox_destroy $sbox
        }
        incr dropped
        continue
      }
      foreach sbox $upper {
        set via [sbox_via $sbox]
        set shape [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        odb::dbSBox_create $swire $via $x $target $shape
      }

      # the grid's own Metal5 patch for the stack's least area goes along
      if {[dict exists $patches $xy]} {
        foreach patch [dict get $patches $xy] {
          set box [list [$patch xMin] [expr {[$patch yMin] + $target - $y}] [$patch xMax] [expr {[$patch yMax] + $target - $y}]]
          odb::dbSBox_destroy $patch
          odb::dbSBox_create $swire $metal5 {*}$box DRCFILL
        }
      }
      lassign [via_extent $via4 $metal4] mx0 my0 mx1 my1
      odb::dbSBox_create $swire $metal4 [expr {$x + $mx0}] [expr {min($y, $target) + $my0}] \
        [expr {$x + $mx1}] [expr {max($y, $target) + $my1}] STRIPE
      incr moved
    }
  }
}
puts "offset landings: $moved rail stacks landed off the reserved tracks, $dropped dropped"

# reserved tracks blocked for routing
set die [$block getDieArea]
set half_width [ord::microns_to_dbu [expr {$reserved_width / 2.0}]]
set reserved 0
for {set track 0} {$track <= [$die yMax]} {incr track $step} {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {max($track - $half_width, [$die yMin])}] \
    [$die xMax] [expr {min($track + $half_width, [$die yMax])}]
  incr reserved
}
puts "reserved tracks: $reserved Metal5 tracks blocked, every [format %.2f $reserved_step] um from the die origin"

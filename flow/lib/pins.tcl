# Every block signal pin takes the shape of the same pin in a released abstract LEF, so that a new layout
# keeps the pins of the slot it replaces. A pin that the LEF lacks, or a LEF signal pin that the block
# lacks, stops the floorplan. The supply pins come from the power grid.
proc place_pins_from_lef {lef} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set shapes {}
  set supplies {}
  set pin ""
  set layer ""
  set stream [open $lef]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      PIN {
        set pin [lindex $words 1]
        set layer ""
      }
      LAYER {
        set layer [lindex $words 1]
      }
      USE {
        if {[lindex $words 1] in {POWER GROUND}} {
          lappend supplies $pin
        }
      }
      RECT {
        if {$pin ne "" && $layer ne ""} {
          dict lappend shapes $pin [list $layer {*}[lrange $words 1 4]]
        }
      }
      END {
        if {[lindex $words 1] eq $pin} {
          set pin ""
        }
      }
    }
  }
  close $stream

  foreach supply $supplies {
    dict unset shapes $supply
  }
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $shapes $name]} {
      error "pins: $name is not a pin of $lef"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $name] {
      lassign $shape layer_name x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer_name] {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    }
    $bpin setPlacementStatus PLACED
    dict unset shapes $name
    incr placed
  }
  if {[dict size $shapes] > 0} {
    error "pins: [dict size $shapes] pins of $lef are not in the block, such as [lindex [dict keys $shapes] 0]"
  }
  puts "pins: $placed pins placed as in [file tail $lef]"
}

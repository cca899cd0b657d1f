# Spare groups in the sites that the floorplan reserved for them, so that a later change can be made in
# metal alone. Every spare input is tied low and every output left open. No cell of the base moves: a
# site holds only fillers, and its Metal1 and Metal2 carry no signal wire of the base.

set db [ord::get_db]
set row_pitch [ord::microns_to_dbu $row_height]
lassign [spare_group_packing $spare_box_rows] box_width packing
set box_height [expr {$spare_box_rows * $row_pitch}]

# reservations, each a placement blockage with an obstruction of the same box on every spare layer
set layers [lmap name $spare_box_layers {[$db getTech] findLayer $name}]
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] in $layers} {
    dict lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $obstruction
  }
}
set sites {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $obstructions $key] || [llength [dict get $obstructions $key]] != [llength $layers]} {
    error "spares: the blockage at [lmap value $key {ord::dbu_to_microns $value}] lacks its obstructions"
  }
  if {[$box dx] != $box_width || [$box dy] != $box_height} {
    error [format "spares: the site at %.2f %.2f um is %.2f x %.2f um, a group needs %.2f x %.2f um" \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box dx]] \
      [ord::dbu_to_microns [$box dy]] [ord::dbu_to_microns $box_width] [ord::dbu_to_microns $box_height]]
  }
  lappend sites [list $key $blockage [dict get $obstructions $key]]
}
if {[llength $sites] == 0} {
  error "spares: the start layout reserves no spare site"
}

# row orientations, and the fillers in each site
set orients {}
foreach row [$block getRows] {
  dict set orients [[$row getBBox] yMin] [$row getOrient]
}
set sites_by_row {}
foreach site $sites {
  lassign [lindex $site 0] x0 y0 x1 y1
  for {set y $y0} {$y < $y1} {incr y $row_pitch} {
    dict lappend sites_by_row $y [list $x0 $x1]
  }
}
set removed_fillers {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $sites_by_row [$box yMin]]} {
    continue
  }
  foreach span [dict get $sites_by_row [$box yMin]] {
    lassign $span x0 x1
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      if {![[$inst getMaster] isFiller]} {
        error "spares: [$inst getName] stands in the site at [ord::dbu_to_microns $x0] [ord::dbu_to_microns [$box yMin]] um"
      }
      lappend removed_fillers [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}

# groups in site order, which is the order in which the floorplan made them
set eco_cells {}
set eco_nets {}
set group 0
foreach site $sites {
  lassign $site key blockage site_obstructions
  lassign $key x0 y0
  odb::dbBlockage_destroy $blockage
  foreach obstruction $site_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set prefix [format "%sg%03d_" $spare_prefix [incr group]]
  set inputs {}
  set ties {}
  foreach cell $packing {
    lassign $cell suffix master_name row offset
    set y [expr {$y0 + $row * $row_pitch}]
    if {![dict exists $orients $y]} {
      error "spares: no row at [ord::dbu_to_microns $y] um under the site of ${prefix}$suffix"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $prefix$suffix]
    $inst setOrient [dict get $orients $y]
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setPlacementStatus PLACED
    lappend eco_cells [$inst getName]
    if {$master_name eq $spare_tie} {
      lappend ties [list $row $offset $inst]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match diode_* $suffix]} {
        lappend inputs [list $row $offset $iterm]
      }
    }
  }

  # ties and their loads both in row order, at most eight loads a tie
  set inputs [lsort -integer -index 0 [lsort -integer -index 1 $inputs]]
  set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]
  set start 0
  set index 0
  foreach tie $ties {
    set net [odb::dbNet_create $block ${prefix}low_$index]
    incr index
    lappend eco_nets [$net getName]
    [[lindex $tie 2] findITerm $spare_tie_pin] connect $net
    foreach load [lrange $inputs $start [expr {$start + $spare_ties_fanout - 1}]] {
      [lindex $load 2] connect $net
    }
    incr start $spare_ties_fanout
  }
  if {$start < [llength $inputs]} {
    error "spares: group $group has [llength $inputs] inputs for [llength $ties] ties"
  }
}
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
puts [format "spares: %d groups in their reserved sites of %.2f x %.2f um, %d cells, %.0f um2, %d tie nets, %d fillers removed" \
  $group [ord::dbu_to_microns $box_width] [ord::dbu_to_microns $box_height] [llength $eco_cells] $area \
  [llength $eco_nets] [llength $removed_fillers]]

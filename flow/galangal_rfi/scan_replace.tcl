set block [ord::get_db_block]
set db [ord::get_db]

# scan twins by query
# The twin of sg13g2_X is sg13g2_sX, which must have every pin of sg13g2_X and also SCD and SCE.
set twins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name] || [$master isBlock]} {
    continue
  }
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [$master findMTerm SCD] ne "NULL"} {
    continue
  }
  set twin_name [regsub {^sg13g2_} $name sg13g2_s]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  foreach pin [concat [lmap mterm [$master getMTerms] {$mterm getName}] SCD SCE] {
    if {[$twin findMTerm $pin] eq "NULL"} {
      error "$twin_name has no pin $pin"
    }
  }
  foreach pin {SCD SCE} {
    if {[llength [get_lib_pins -quiet */$twin_name/$pin]] == 0} {
      error "the Liberty of $twin_name has no pin $pin"
    }
  }
  dict set twins $name $twin
}

# swap by rebuilding each flop, since the masters differ in pins
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $twin setOrigin {*}$origin
    $twin setOrient $orient
    $twin setPlacementStatus $status
  }
  incr swapped
}
puts "scan replace: $swapped flops swapped ([join [lmap {from to} $twins {format "%s to %s" $from [$to getName]}] {, }])"

# the views that sign-off reads the layout with, the flow platform's before the kit's
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  if {[file exists $platform/lef/$macro.lef]} {
    read_lef $platform/lef/$macro.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins, without the supply wires and track blockages that would hide them
set options {
  {Nets/Power false}
  {Nets/Ground false}
  {Layers/TopMetal1 false}
  {Layers/TopMetal2 false}
  {Misc/Instances/Blockages false}
  {Misc/Instances/Pins false}
  {Misc/Instances/Names true}
  {{Misc/Scale bar} true}
  {Blockages/Placement false}
  {Blockages/Routing false}
}
# cells to mark, such as the spare groups, in the first highlight colour, which needs the viewer
if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
  set marked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(PICTURE_MARK) [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
      incr marked
    }
  }
  puts "picture: $marked cells marked"
  # the spares that an ECO used (second column of its used list) in the second highlight colour
  if {[info exists ::env(PICTURE_USED)] && $::env(PICTURE_USED) ne ""} {
    set used 0
    set file [open $::env(PICTURE_USED)]
    gets $file
    while {[gets $file line] >= 0} {
      set name [lindex [split $line ,] 1]
      if {[[ord::get_db_block] findInst $name] eq "NULL"} {
        error "picture: used spare $name is not in the layout"
      }
      gui::highlight_inst $name 1
      incr used
    }
    close $file
    puts "picture: $used used spares marked"
  }
  # the wires would hide the marked cells
  foreach option {Nets/Signal Nets/Clock} {
    lappend options [list $option false]
  }
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(PICTURE_WIDTH) {*}$arguments $::env(PICTURE_FILE)

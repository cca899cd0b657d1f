set block [ord::get_db_block]

# the clock port behind a register, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# drivers left without loads once a port is taken over, back to the constant that fed them
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# scan flops by clock
set domains {}
set flops {}
set spares 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  # spare flops have clock, reset and inputs tied low, so they stay out of the chains
  if {[string first $spare_prefix [$inst getName]] == 0} {
    incr spares
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  dict set domains [$inst getName] $root
  lappend flops $inst
}
puts "scan chains: $spares spare flops skipped"

# synchronizer first stages, by name or by a register of the other clock at D
set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  set driver [net_driver [[$inst findITerm D] getNet]]
  set crossing 0
  if {$driver ne "" && [string match *dbITerm* $driver]} {
    set source [[$driver getInst] getName]
    set crossing [expr {[dict exists $domains $source] && [dict get $domains $source] ne [dict get $domains $name]}]
  }
  if {$crossing || [regexp $sync_first_stage [string map {\\ {}} $name]]} {
    dict set first_stages $name 1
  }
}

# a first stage travels just ahead of the register that its output feeds, so no chain ends on it
set followers {}
foreach name [dict keys $first_stages] {
  set inst [$block findInst $name]
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $domains $load] && ![dict exists $followers $load]
        && [dict get $domains $load] eq [dict get $domains $name] && $load ne $name} {
      dict set followers $load $name
      dict set first_stages $name $load
      break
    }
  }
}

# chains by location, cut to equal lengths
set chain_lists {}
dict for {clock count} $scan_chains {
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict get $domains $name] ne $clock || ([dict exists $first_stages $name] && [dict get $first_stages $name] ne 1)} {
      continue
    }
    set group [list $name]
    if {[dict exists $followers $name]} {
      set group [list [dict get $followers $name] $name]
    }
    lassign [$inst getLocation] x y
    lappend units [list $x $y $group]
  }
  set total [llength [concat {*}[lmap unit $units {lindex $unit 2}]]]
  set ordered [serpentine $units [strip_height $total]]

  # a synchronizer pair is never cut apart
  set chains {}
  set chain {}
  set done 0
  foreach group $ordered {
    set target [expr {round(double($total) * ([llength $chains] + 1) / $count)}]
    if {[llength $chain] > 0 && [llength $chains] < $count - 1 && $done + [llength $group] / 2.0 > $target} {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$group
    incr done [llength $group]
  }
  lappend chains $chain
  foreach chain $chains {
    if {[dict exists $first_stages [lindex $chain end]]} {
      error "chain on $clock ends on the synchronizer stage [lindex $chain end]"
    }
    lappend chain_lists [list $clock $chain]
  }
}

# scan enable tree
set enable_net [port_net $scan_enable]
foreach inst $flops {
  [$inst findITerm SCE] connect $enable_net
}
flatten_buffers $enable_net
build_buffer_tree $enable_net $tree_buffers $tree_fanout scan_enable

# stitch, and list each chain from its scan input
set stream [open [file join $layout_dir scan_chains.txt] w]
set index 0
set summary {}
foreach entry $chain_lists {
  lassign $entry clock chain
  set scan_in "$scan_inputs\[$index\]"
  set scan_out "$scan_outputs\[$index\]"
  set previous [port_net $scan_in]
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set out_port [$block findBTerm $scan_out]
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    remove_dead_drivers $old
  }
  $out_port connect $previous
  puts $stream "chain $index $clock $scan_in $scan_out [llength $chain]"
  foreach name $chain {
    puts $stream [string map {\\ {}} $name]
  }
  puts $stream "end"
  lappend summary "$index:$clock:[llength $chain]"
  incr index
}
close $stream
puts "scan chains: [llength $flops] flops, [dict size $first_stages] synchronizer first stages kept ahead of their second stage; $summary"

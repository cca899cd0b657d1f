# Release 1.3 in metal alone: the difference that synthesis mapped onto the spare kinds
# (eco/status_counters/delta.sv) is built from the free spares nearest to where it connects, and wired to the
# base at the pins that the change cuts. No cell of the base or of the spare groups moves.

set eco_metal_only 1
set delta_file [setting_from_env ECO_DELTA [file join $eco_dir delta delta.v]]
set chains_start [setting_from_env ECO_CHAINS [file join $root_dir build pnr scan_chains.txt]]
set net_prefix eco_status_
set fanout_limit 8

# base signals, each a register or cell pin whose net the difference reads
set taps {}
foreach {port register} {
  cmd_valid u_regs.cmd_valid
  cmd_read u_regs.cmd_read
  sel_short_bursts u_regs.sel_short_bursts
  sel_update_drops u_regs.sel_update_drops
  short_end u_snap.short_end
  sum_bypass u_engine.sum_bypass
  upd_valid u_engine.upd_valid
  buffer_full u_app.buffer_full
} {
  dict set taps $port [list register $register Q]
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set taps cmd_addr\[$bit\] [list register u_regs.cmd_addr\[$bit\] Q]
}
for {set bit 0} {$bit < 4} {incr bit} {
  dict set taps rsp_wr_gray\[$bit\] [list register u_cdc.u_rsp_fifo.wr_gray\[$bit\] Q]
  dict set taps rsp_rd_gray_sync\[$bit\] [list register u_cdc.u_rsp_fifo.u_rd_gray_sync.stage2\[$bit\] Q]
}
# the Q net of sums_done runs on Metal5, so the difference reads an inverted copy
dict set taps sums_done_n [list inverted register u_engine.sums_done Q]
dict set taps drops_scan_enable [list cell u_app.u_drops_gate.u_cell SCE]

# cut pins, each leaving its net for an output of the difference, whose old net the difference reads
set cuts {}
dict set cuts short_gate_enable [list [list cell u_snap.u_short_gate.u_cell GATE]]
# The enable net of the drops gate runs on Metal5, so the clear joins its test enable, which the gate ORs
# with the enable.
dict set cuts drops_gate_test [list [list cell u_app.u_drops_gate.u_cell SCE]]
for {set bit 0} {$bit < 16} {incr bit} {
  dict set taps short_bursts_next\[$bit\] [list register u_snap.short_bursts\[$bit\] D]
  dict set cuts short_bursts_d\[$bit\] [list [list register u_snap.short_bursts\[$bit\] D]]
  dict set taps update_drops_next\[$bit\] [list register u_app.update_drops\[$bit\] D]
  dict set cuts update_drops_d\[$bit\] [list [list register u_app.update_drops\[$bit\] D]]
  # the response bit reaches the FIFO words through buffers, so the difference takes the root of that tree
  dict set taps rsp_data_base\[$bit\] [list root register u_cdc.u_rsp_fifo.g_word\[0\].word\[$bit\] D]
  dict set cuts rsp_data\[$bit\] [list [list root register u_cdc.u_rsp_fifo.g_word\[0\].word\[$bit\] D]]
}
set clock_port clk
set reset_port rst_n
# the reset, scan enable and clock trees that the new flops join, by a register of the same domain
set reference_register u_snap.short_bursts\[0\]

# spare kind of each cell kind that the difference uses
set spare_kind_of {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_mux2_1 sg13g2_mux2_1
  sg13g2_xor2_1 sg13g2_xor2_1
  sg13g2_buf_4 sg13g2_buf_4
  sg13g2_a21oi_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_o21ai_1
  sg13g2_nand2_1 sg13g2_nand2_1
  sg13g2_nor2_1 sg13g2_nor2_1
  sg13g2_inv_1 sg13g2_inv_1
}

# Groups of cells that delta.sv draws in spare kinds, each kept inside one spare group: the counter's
# slices in a ring of eight groups two rows high (slice 7 beside slice 0, whose count enable returns to
# slices 0 to 3), with slice 3 a row above the ring in g082, since no ungated clk leaf free of Metal5
# and with room lies within 350 um of g054, where a buf_2 leaf left its flops at 165 ps of clock slew
# at typ in trial E9, the address decode beside the command address, its select buffers and the FIFO room
# beside the pointers, the clearing read beside the selects, the clears' buffers between their
# counters, the burst end and drop beside their registers, and each counter bit's clear in a group near
# its counter that still has the kinds of its form (the upper bits, which the carry makes late, nearest).
set pinned_groups {
  {^g_slice\[0\]\.} g051
  {^g_slice\[1\]\.} g052
  {^g_slice\[2\]\.} g053
  {^g_slice\[3\]\.} g082
  {^g_slice\[4\]\.} g068
  {^g_slice\[5\]\.} g067
  {^g_slice\[6\]\.} g066
  {^g_slice\[7\]\.} g065
  {^u_dec_} g080
  {^u_sel} g081
  {^u_cmp_} g081
  {^u_ctl_} g079
  {^u_short_b\d$} g078
  {^u_drops_b1$} g080
  {^g_short\[1[0-5]\]\.} g064
  {^g_short\[[4-9]\]\.} g078
  {^g_short\[[1-3]\]\.} g050
  {^g_drops\[1[3-5]\]\.} g065
  {^g_drops\[1[12]\]\.} g079
  {^g_drops\[(9|10)\]\.} g066
  {^g_drops\[[78]\]\.} g080
  {^g_drops\[[3-6]\]\.} g051
  {^g_drops\[[12]\]\.} g052
  {^u_(drop_nand|drop_inv|far_short|far_drop)$} g061
}
# The base's worst setup path (the engine's divider into the lane products, +0.371 ns at slow in release
# 1.2) runs through the column of groups at x 1260 um, between y 1130 and 1345 um. The free cells take no
# spare of the two groups there, so that no new wire couples into it.
set avoided_groups {g063 g077}
proc avoided {inst} {
  global avoided_groups spare_prefix
  foreach group $avoided_groups {
    if {[string match ${spare_prefix}${group}_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc pinned_group {name} {
  global pinned_groups
  foreach {pattern group} $pinned_groups {
    if {[regexp $pattern $name]} {
      return $group
    }
  }
  return ""
}

# difference netlist
proc delta_name {text} {
  return [string trim [string trimleft [string trim $text] "\\"]]
}

set handle [open $delta_file]
set text [read $handle]
close $handle
set delta_ports {}
foreach {match direction range name} [regexp -all -inline {\n\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text] {
  if {$range eq ""} {
    dict set delta_ports $name $direction
  } else {
    regexp {\[(\d+):(\d+)\]} $range match high low
    for {set bit $low} {$bit <= $high} {incr bit} {
      dict set delta_ports $name\[$bit\] $direction
    }
  }
}
set delta_cells {}
foreach {match master name body} [regexp -all -inline {\n\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\(([^;]*)\);} $text] {
  set pins {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
    lappend pins $pin [delta_name $net]
  }
  dict set delta_cells [delta_name $name] [list $master $pins]
}
if {[dict size $delta_cells] == 0} {
  error "eco: no cell in $delta_file"
}
foreach port [dict keys $delta_ports] {
  if {[dict get $delta_ports $port] eq "input" && $port ni [list $clock_port $reset_port] && ![dict exists $taps $port]} {
    error "eco: the difference reads $port, which names no base net"
  }
  if {[dict get $delta_ports $port] eq "output" && ![dict exists $cuts $port]} {
    error "eco: the difference drives $port, which names no base pin"
  }
}

# base registers by their name in the RTL
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set mark [string first "\$" $name]
  if {$mark > 0} {
    dict set registers [string range $name 0 [expr {$mark - 1}]] $inst
  }
}

proc base_iterm {spec} {
  global block registers
  lassign $spec kind name pin
  if {$kind eq "register"} {
    if {![dict exists $registers $name]} {
      error "eco: no register $name in the base"
    }
    set inst [dict get $registers $name]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name in the base"
    }
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is on no net"
  }
  return $iterm
}

proc iterm_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]] * 0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]
}

# nets that carry the same value as a net, through buffers
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

# the net of a tree nearest to a point with room for more loads
set added_loads {}
proc net_with_room {nets point count what} {
  global fanout_limit added_loads
  set best NULL
  set best_distance 0
  global eco_held_layers
  foreach net $nets {
    if {[net_on_layers $net $eco_held_layers]} {
      continue
    }
    set extra [expr {[dict exists $added_loads [$net getName]] ? [dict get $added_loads [$net getName]] : 0}]
    if {[net_loads $net] + $extra + $count > $fanout_limit} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set span [distance [iterm_point $driver] $point]
    if {$best eq "NULL" || $span < $best_distance} {
      set best $net
      set best_distance $span
    }
  }
  if {$best eq "NULL"} {
    set fullest [lsort -integer [lmap net $nets {net_loads $net}]]
    error "eco: no net of $what ([llength $nets] nets, loads [lrange $fullest 0 5]) has room for $count more loads"
  }
  dict incr added_loads [$best getName] $count
  return $best
}

proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
}

# base nets and pins, all read before any pin is cut
set tap_nets {}
set fixed_points {}
dict for {port spec} $taps {
  if {[lindex $spec 0] eq "inverted"} {
    set source [[base_iterm [lrange $spec 1 end]] getNet]
    set copies {}
    foreach iterm [$source getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend copies [[$inst findITerm Y] getNet]
      }
    }
    set net [net_with_room $copies [iterm_point [net_driver $source]] 0 "the inverted copies of [$source getName]"]
    dict set tap_nets $port $net
    dict set fixed_points $port [iterm_point [net_driver $net]]
    continue
  }
  if {[lindex $spec 0] eq "root"} {
    set net [tree_root [[base_iterm [lrange $spec 1 end]] getNet]]
    dict set tap_nets $port $net
    dict set fixed_points $port [iterm_point [net_driver $net]]
    continue
  }
  set iterm [base_iterm $spec]
  dict set tap_nets $port [$iterm getNet]
  dict set fixed_points $port [iterm_point $iterm]
}
set cut_iterms {}
dict for {port specs} $cuts {
  set iterms {}
  foreach spec $specs {
    if {[lindex $spec 0] eq "root"} {
      set net [tree_root [[base_iterm [lrange $spec 1 end]] getNet]]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend iterms $iterm
        }
      }
    } else {
      lappend iterms [base_iterm $spec]
    }
  }
  dict set cut_iterms $port $iterms
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_point $iterm] px py
    incr x $px
    incr y $py
  }
  dict set fixed_points $port [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
# every sink of a response bit's tree is that bit of a FIFO word
for {set bit 0} {$bit < 16} {incr bit} {
  set sinks {}
  foreach net [buffer_tree [dict get $tap_nets rsp_data_base\[$bit\]]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
      }
    }
  }
  set expected {}
  for {set word 0} {$word < 8} {incr word} {
    lappend expected "u_cdc.u_rsp_fifo.g_word\[$word\].word\[$bit\]\$_DFF_PN0_/D"
  }
  if {[lsort $sinks] ne [lsort $expected]} {
    error "eco: response bit $bit reaches [lsort $sinks], not the eight FIFO words alone"
  }
}

# ideal places: each cell at the mean of the nets it joins, the base pins held
set cell_nets {}
set net_cells {}
dict for {name cell} $delta_cells {
  lassign $cell master pins
  foreach {pin net} $pins {
    if {$net in [list $clock_port $reset_port]} {
      continue
    }
    dict lappend cell_nets $name $net
    dict lappend net_cells $net $name
  }
}
set sum_x 0
set sum_y 0
dict for {port point} $fixed_points {
  incr sum_x [lindex $point 0]
  incr sum_y [lindex $point 1]
}
set centre [list [expr {$sum_x / [dict size $fixed_points]}] [expr {$sum_y / [dict size $fixed_points]}]]
set places {}
foreach name [dict keys $delta_cells] {
  dict set places $name $centre
}
proc net_centre {net skip} {
  global fixed_points net_cells places
  set points {}
  if {[dict exists $fixed_points $net]} {
    lappend points [dict get $fixed_points $net]
  }
  foreach other [dict get $net_cells $net] {
    if {$other ne $skip} {
      lappend points [dict get $places $other]
    }
  }
  return $points
}
proc settle_places {rounds} {
  global places cell_nets
  for {set round 0} {$round < $rounds} {incr round} {
    foreach name [dict keys $places] {
      set x 0.0
      set y 0.0
      set count 0
      foreach net [dict get $cell_nets $name] {
        foreach point [net_centre $net $name] {
          set x [expr {$x + [lindex $point 0]}]
          set y [expr {$y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count > 0} {
        dict set places $name [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
      }
    }
  }
}
settle_places 40

# free spares by kind
set free {}
foreach inst [$block getInsts] {
  if {[regexp "^${spare_prefix}(g\\d+)_" [$inst getName]]} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# each cell on the nearest free spare of its kind, cells with base pins first, then twice with the places
# that the first choice gives
proc fixed_pins {name} {
  global cell_nets fixed_points
  set count 0
  foreach net [dict get $cell_nets $name] {
    if {[dict exists $fixed_points $net]} {
      incr count
    }
  }
  return $count
}
set order [lsort -command {apply {{a b} {expr {[fixed_pins $b] - [fixed_pins $a]}}}} [dict keys $delta_cells]]
proc assign_spares {} {
  global order delta_cells spare_kind_of free places spare_prefix
  set taken {}
  set choice {}
  set pinned [lmap name $order {expr {[pinned_group $name] ne "" ? $name : [continue]}}]
  set loose [lmap name $order {expr {[pinned_group $name] eq "" ? $name : [continue]}}]
  foreach name [concat $pinned $loose] {
    set group [pinned_group $name]
    set master [lindex [dict get $delta_cells $name] 0]
    if {![dict exists $spare_kind_of $master]} {
      error "eco: the difference uses $master, which no spare group holds"
    }
    set kind [dict get $spare_kind_of $master]
    set best NULL
    set best_distance 0
    foreach inst [dict get $free $kind] {
      if {[dict exists $taken [$inst getName]]} {
        continue
      }
      if {$group ne "" && ![string match ${spare_prefix}${group}_* [$inst getName]]} {
        continue
      }
      if {$group eq "" && [avoided $inst]} {
        continue
      }
      set location [$inst getLocation]
      set span [distance $location [dict get $places $name]]
      if {$best eq "NULL" || $span < $best_distance} {
        set best $inst
        set best_distance $span
      }
    }
    if {$best eq "NULL"} {
      error "eco: no free $kind left for $name[expr {$group ne "" ? " in group $group" : ""}]"
    }
    dict set taken [$best getName] 1
    dict set choice $name $best
  }
  return $choice
}
set choice [assign_spares]
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {name inst} $choice {
    dict set places $name [$inst getLocation]
  }
  set held $places
  foreach name [dict keys $places] {
    set x 0.0
    set y 0.0
    set count 0
    foreach net [dict get $cell_nets $name] {
      foreach point [net_centre $net $name] {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
        incr count
      }
    }
    if {$count > 0} {
      dict set held $name [list [expr {int($x / $count)}] [expr {int($y / $count)}]]
    }
  }
  set places $held
  set choice [assign_spares]
}

# Each gate again, at the mean of the flops and base pins that its output reaches, so that a flop's own
# logic shares its group and only shared signals cross between groups. Gates that reach fewer sinks
# choose first.
set readers {}
set driven_by {}
dict for {name cell} $delta_cells {
  lassign $cell master pins
  foreach {pin net} $pins {
    if {$pin in {X Y Q}} {
      dict set driven_by $name $net
    } else {
      dict lappend readers $net $name
    }
  }
}
proc cone_sinks {name} {
  global delta_cells readers driven_by fixed_points choice
  set sinks {}
  set seen [dict create $name 1]
  set queue [list $name]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set net [dict get $driven_by $current]
    if {[dict exists $fixed_points $net]} {
      lappend sinks [dict get $fixed_points $net]
    }
    if {![dict exists $readers $net]} {
      continue
    }
    foreach reader [dict get $readers $net] {
      if {[dict exists $seen $reader]} {
        continue
      }
      dict set seen $reader 1
      if {[lindex [dict get $delta_cells $reader] 0] eq "sg13g2_dfrbpq_1"} {
        lappend sinks [[dict get $choice $reader] getLocation]
      } else {
        lappend queue $reader
      }
    }
  }
  return $sinks
}
set gate_order {}
dict for {name cell} $delta_cells {
  if {[lindex $cell 0] eq "sg13g2_dfrbpq_1"} {
    continue
  }
  set sinks [cone_sinks $name]
  if {[llength $sinks] > 0} {
    set x 0
    set y 0
    foreach point $sinks {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set places $name [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
  }
  lappend gate_order [list $name [llength $sinks]]
}
set flop_names [lmap name [dict keys $delta_cells] {
  expr {[lindex [dict get $delta_cells $name] 0] eq "sg13g2_dfrbpq_1" ? $name : [continue]}
}]
set order [concat $flop_names [lmap entry [lsort -integer -index 1 $gate_order] {lindex $entry 0}]]
set choice [assign_spares]

set repeaters {}
proc take_spare {kind point} {
  global free choice repeaters
  set taken [concat [dict values $choice] $repeaters]
  set best NULL
  foreach inst [dict get $free $kind] {
    if {$inst in $taken || [avoided $inst]} {
      continue
    }
    if {$best eq "NULL" || [distance [$inst getLocation] $point] < [distance [$best getLocation] $point]} {
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free $kind left"
  }
  lappend repeaters $best
  return $best
}

# long nets of the difference through a spare buf_4 next to their driver
# The spare groups stand about 200 um apart, and a x1 spare gate on such a wire gives slews of 2 to 3 ns
# at the slow corner, so every net whose pins span more than the limit is driven through a buf_4.
set repeat_span [ord::microns_to_dbu 120.0]
set repeat_reach [ord::microns_to_dbu 40.0]
set repeated 0
set net_points {}
dict for {name inst} $choice {
  lassign [dict get $delta_cells $name] master pins
  foreach {pin net} $pins {
    if {$net ni [list $clock_port $reset_port]} {
      dict lappend net_points $net [list $name $pin [$inst getLocation]]
    }
  }
}
set candidates {}
dict for {net points} $net_points {
  set xs [lmap point $points {lindex $point 2 0}]
  set ys [lmap point $points {lindex $point 2 1}]
  set driver ""
  foreach point $points {
    lassign $point name pin location
    set master [lindex [dict get $delta_cells $name] 0]
    if {$pin in {X Y Q}} {
      set driver $point
    }
  }
  if {[dict exists $fixed_points $net]} {
    lappend xs [lindex [dict get $fixed_points $net] 0]
    lappend ys [lindex [dict get $fixed_points $net] 1]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= $repeat_span || [llength $points] + [dict exists $fixed_points $net] < 2} {
    continue
  }
  if {$driver ne "" && [lindex [dict get $delta_cells [lindex $driver 0]] 0] eq "sg13g2_buf_4"} {
    continue
  }
  # the drawn groups carry their own buffers
  if {$driver ne "" && [pinned_group [lindex $driver 0]] ne ""} {
    continue
  }
  if {$driver eq "" && ![dict exists $fixed_points $net]} {
    continue
  }
  # a base signal without room for its readers goes through a repeater wherever one is free
  if {$driver eq "" && [dict exists $tap_nets $net]} {
    # loads that the cuts take off a net make room on it
    set room 0
    foreach tree_net [buffer_tree [dict get $tap_nets $net]] {
      set leaving 0
      foreach iterm [concat {*}[dict values $cut_iterms]] {
        if {[$iterm getNet] eq $tree_net} {
          incr leaving
        }
      }
      set room [expr {max($room, $fanout_limit - [net_loads $tree_net] + $leaving)}]
    }
    if {$room < [llength [dict get $net_cells $net]]} {
      set span 1000000000
    }
  }
  lappend candidates [list $net $span $driver]
}

# the longest first, while the buf_4 last; eight stay for the reset and scan enable repeaters
set buffers_left [expr {[llength [dict get $free sg13g2_buf_4]] - [llength [lsearch -all [lmap {name inst} $choice {[$inst getMaster] getName}] sg13g2_buf_4]] - 8}]
foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
  if {$repeated >= $buffers_left} {
    break
  }
  lassign $candidate net span driver
  if {$driver eq ""} {
    set origin [dict get $fixed_points $net]
  } else {
    set origin [lindex $driver 2]
  }

  # the repeater takes the net's name, its driver a new one; only a buf_4 beside the driver helps
  set buffer [take_spare sg13g2_buf_4 $origin]
  if {$span < 1000000000 && [distance [$buffer getLocation] $origin] > $repeat_reach} {
    set repeaters [lsearch -all -inline -not -exact $repeaters $buffer]
    continue
  }
  set source "${net}_source"
  if {$driver ne ""} {
    lassign $driver name pin
    lassign [dict get $delta_cells $name] master pins
    set index [lsearch -exact $pins $pin]
    lset pins [expr {$index + 1}] $source
    dict set delta_cells $name [list $master $pins]
  } else {
    # a base signal: the repeater reads the tap, and the difference reads the repeater
    dict set taps $source [dict get $taps $net]
    dict set tap_nets $source [dict get $tap_nets $net]
    dict set fixed_points $source [dict get $fixed_points $net]
    dict set net_cells $source [list repeat_$repeated]
    dict unset taps $net
  }
  set repeater_name repeat_$repeated
  dict set delta_cells $repeater_name [list sg13g2_buf_4 [list A $source X $net]]
  dict set choice $repeater_name $buffer
  set repeaters [lsearch -all -inline -not -exact $repeaters $buffer]
  incr repeated
}
puts "eco: $repeated of [llength $candidates] nets of the difference longer than [ord::dbu_to_microns $repeat_span] um driven through spare buf_4"

# nets of the difference: base nets for its inputs, new nets for the rest
set eco_cells {}
set eco_nets {}
set nets {}
proc delta_net {name} {
  global nets block net_prefix eco_nets
  if {![dict exists $nets $name]} {
    set net [odb::dbNet_create $block $net_prefix[regsub -all {[^A-Za-z0-9_]} [string trim $name _] _]]
    if {$net eq "NULL"} {
      error "eco: net name for $name taken"
    }
    lappend eco_nets [$net getName]
    dict set nets $name $net
  }
  return [dict get $nets $name]
}

# a pin onto a net, the nets' dont_touch held around the edit, since the reset and scan enable trees carry it
proc move_pin {iterm net} {
  set old [$iterm getNet]
  set held {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      $other setDoNotTouch 0
      lappend held $other
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach other $held {
    $other setDoNotTouch 1
  }
}

# cut pins onto the outputs
dict for {port iterms} $cut_iterms {
  set net [delta_net $port]
  foreach iterm $iterms {
    move_pin $iterm $net
  }
}

# spare pins off their ties, onto the difference

set used {}
set flops {}
set tap_choice {}
set trees {}
set reference [dict get $registers $reference_register]
foreach {role pin} {reset RESET_B scan SCE} {
  dict set trees $role [buffer_tree [tree_root [[$reference findITerm $pin] getNet]]]
}
dict for {name inst} $choice {
  lassign [dict get $delta_cells $name] master pins
  set point [$inst getLocation]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    if {$net_name eq $clock_port} {
      continue
    }
    if {$net_name eq $reset_port} {
      continue
    } elseif {[dict exists $taps $net_name]} {
      set net [dict get $tap_nets $net_name]
      if {![dict exists $tap_choice $net_name]} {
        dict set tap_choice $net_name [net_with_room [buffer_tree $net] [dict get $fixed_points $net_name] \
          [llength [dict get $net_cells $net_name]] "the base signal $net_name"]
      }
      set net [dict get $tap_choice $net_name]
    } else {
      set net [delta_net $net_name]
    }
    move_pin $iterm $net
  }
  lappend eco_cells [$inst getName]
  dict set used [$inst getName] [list $name $master]
  if {$master eq "sg13g2_dfrbpq_1"} {
    lappend flops $name
  }
}

# clock of each new flop: an ungated leaf of the core clock with room, nearest to it
# Leaves are found from the clock port through buffers alone, so no leaf behind a clock gate is taken.
# A leaf that clocks a macro or a clock gate is left too: the tree builder balanced it for the macro's
# lead or for the gate's own tree, so a flop on it arrives early (in run F7 a flop on the leaf of the
# n_sum gate came 0.44 ns before the mean register and set the skew to 0.607 ns).
set clock_net [[$block findBTerm $clock_port] getNet]
set leaves {}
foreach net [buffer_tree $clock_net] {
  set sinks 0
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {gcp} [$master getName]]} {
      set other 1
    } elseif {![is_buffer [$master getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0 && !$other} {
    lappend leaves $net
  }
}
puts "eco: [llength $leaves] ungated leaves of $clock_port"
# The flops of one spare group share a leaf, so that the scan link between them sees no skew.
set group_flops {}
foreach name $flops {
  regexp "^${spare_prefix}(g\\d+)_" [[dict get $choice $name] getName] match group
  dict lappend group_flops $group $name
}
dict for {group names} $group_flops {
  set inst [dict get $choice [lindex $names 0]]
  set net [net_with_room $leaves [$inst getLocation] [llength $names] "the ungated $clock_port leaves"]
  foreach name $names {
    move_pin [[dict get $choice $name] findITerm CLK] $net
    dict set flop_leaf $name [$net getName]
  }
}

proc def_name {name} {
  return [string map {\[ \\[ \] \\]} $name]
}

# reset and scan enable of the new flops, eight a repeater
# Both trees are full at the flops' fanout limit, so each group of eight new flops gets a spare buf_4
# fed from the nearest tree net with room.
set flop_order [lsort -command {apply {{a b} {
  global choice
  lassign [[dict get $choice $a] getLocation] ax ay
  lassign [[dict get $choice $b] getLocation] bx by
  expr {$ax == $bx ? $ay - $by : $ax - $bx}
}}} $flops]
foreach {role pin tree} {reset RESET_B reset scan SCE scan} {
  for {set start 0} {$start < [llength $flop_order]} {incr start $fanout_limit} {
    set group [lrange $flop_order $start [expr {$start + $fanout_limit - 1}]]
    set x 0
    set y 0
    foreach name $group {
      lassign [[dict get $choice $name] getLocation] px py
      incr x $px
      incr y $py
    }
    set point [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
    set buffer [take_spare sg13g2_buf_4 $point]
    set source [net_with_room [dict get $trees $tree] [$buffer getLocation] 1 "the $role tree"]
    move_pin [$buffer findITerm A] $source
    set net [delta_net "${role}_repeater_[expr {$start / $fanout_limit}]"]
    move_pin [$buffer findITerm X] $net
    foreach name $group {
      move_pin [[dict get $choice $name] findITerm $pin] $net
    }
    lappend eco_cells [$buffer getName]
    dict set used [$buffer getName] [list "$role repeater" sg13g2_buf_4]
  }
}

# scan: the new flops, in a path by nearest neighbour, between two flops of the nearest core clock chain
set handle [open $chains_start]
set chain_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set chains {}
set chain_heads {}
set current -1
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\S+) (\d+)$} $line match index clock scan_in scan_out length]} {
    set current $index
    dict set chain_heads $index [list $clock $scan_in $scan_out]
    dict set chains $index {}
  } elseif {$line ne "end"} {
    dict lappend chains $current $line
  }
}
set flop_centre {0 0}
set x 0
set y 0
foreach name $flops {
  lassign [[dict get $choice $name] getLocation] px py
  incr x $px
  incr y $py
}
set flop_centre [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
set best_link {}
set best_distance 0
dict for {index members} $chains {
  if {[lindex [dict get $chain_heads $index] 0] ne $clock_port} {
    continue
  }
  for {set position 1} {$position < [llength $members]} {incr position} {
    set inst [$block findInst [def_name [lindex $members $position]]]
    # the link that the new flops break into is rerouted, so it may not run on a held layer
    if {[net_on_layers [[$inst findITerm SCD] getNet] $eco_held_layers]} {
      continue
    }
    set span [distance [$inst getLocation] $flop_centre]
    if {$best_link eq "" || $span < $best_distance} {
      set best_link [list $index $position]
      set best_distance $span
    }
  }
}
lassign $best_link chain position
set members [dict get $chains $chain]
set after [$block findInst [def_name [lindex $members $position]]]
set before [$block findInst [def_name [lindex $members [expr {$position - 1}]]]]
set path {}
set left $flops
set point [$before getLocation]
while {[llength $left] > 0} {
  set nearest [lindex $left 0]
  foreach name $left {
    if {[distance [[dict get $choice $name] getLocation] $point] < [distance [[dict get $choice $nearest] getLocation] $point]} {
      set nearest $name
    }
  }
  lappend path $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set point [[dict get $choice $nearest] getLocation]
}
set scan_in_net [[$after findITerm SCD] getNet]
[$after findITerm SCD] disconnect
set previous $scan_in_net
foreach name $path {
  set inst [dict get $choice $name]
  move_pin [$inst findITerm SCD] $previous
  set previous [[$inst findITerm Q] getNet]
}
move_pin [$after findITerm SCD] $previous
set inserted [lmap name $path {[dict get $choice $name] getName}]
dict set chains $chain [linsert $members $position {*}$inserted]
puts "eco: [llength $path] flops into chain $chain between [$before getName] and [$after getName]"

file mkdir $eco_dir
set handle [open [file join $eco_dir scan_chains.txt] w]
dict for {index members} $chains {
  lassign [dict get $chain_heads $index] clock scan_in scan_out
  puts $handle "chain $index $clock $scan_in $scan_out [llength $members]"
  foreach member $members {
    puts $handle $member
  }
  puts $handle end
}
close $handle

# tie nets that lost every load keep their tie cell, which sign-off would count as removed without a net
set emptied 0
foreach net [$block getNets] {
  if {[regexp "^${spare_prefix}g\\d+_low_\\d+$" [$net getName]] && [net_loads $net] == 0} {
    incr emptied
  }
}

# used spares with their function and pins
set handle [open [file join $eco_dir spares_used.csv] w]
puts $handle "group,instance,master,function,pins"
dict for {inst_name entry} $used {
  lassign $entry name master
  set inst [$block findInst $inst_name]
  regexp "^${spare_prefix}(g\\d+)_" $inst_name match group
  if {$master eq "sg13g2_dfrbpq_1" && [regexp {^g_slice\[(\d+)\]\.u_q([01])$} $name match slice bit]} {
    set function "bypassed_updates\[[expr {2 * $slice + $bit}]\]"
  } elseif {$master eq "sg13g2_dfrbpq_1"} {
    set function [regsub {\$.*$} $name ""]
  } elseif {[string match "* repeater" $name]} {
    set function $name
  } else {
    set function "logic $name ($master)"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $handle "$group,$inst_name,[[$inst getMaster] getName],$function,[join $pins { }]"
}
close $handle
puts [format "eco: %d spares used (%d flops), %d new nets, %d tie nets emptied" [dict size $used] [llength $flops] \
  [llength $eco_nets] $emptied]

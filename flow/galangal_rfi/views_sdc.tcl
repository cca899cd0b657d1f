set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname [file dirname $flow_dir]]
source [file join $flow_dir settings.tcl]
foreach library [glob [file join $root_dir flow lib *.tcl]] {
  source $library
}

proc from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set layout_dir [from_env LAYOUT_DIR [file join $root_dir build pnr]]
set view [from_env LAYOUT_VIEW sdc]
set mode [from_env LAYOUT_MODE func]
set corner [from_env LAYOUT_CORNER slow]
set mode_sdc [from_env LAYOUT_[string toupper $mode]_SDC [file join $root_dir constraints $design.$mode.sdc]]
set spef [from_env LAYOUT_SPEF [file join $layout_dir views $design.spef]]
set view_file [from_env LAYOUT_VIEW_FILE [file join $layout_dir views $design.$mode.sdc]]
set view_corners [dict merge $corners {typ {typ_1p20V_25C typ_1p20V_25C}}]
if {![dict exists $view_corners $corner]} {
  error "views: unknown corner $corner, not one of [dict keys $view_corners]"
}
if {![file exists $mode_sdc]} {
  error "views: no constraints $mode_sdc for mode $mode"
}
file mkdir [file dirname $view_file]

# one corner's cells and macros
lassign [dict get $view_corners $corner] cell_suffix macro_suffix
read_liberty [view_file [list lib sg13g2_stdcell_$cell_suffix.lib] [list sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]]
foreach master $macro_masters {
  read_liberty [view_file [list lib ${master}_$macro_suffix.lib] [list sg13g2_sram lib ${master}_$macro_suffix.lib]]
}
read_db [stage_path 6_final odb]
read_spef $spef

# the constraints' own file and line of the command that called a wrapper
proc caller_site {} {
  global mode_sdc
  set frame [info frame [expr {[info frame] - 2}]]
  set text [dict get $frame cmd]
  if {[dict exists $frame file]} {
    return [list [dict get $frame file] [dict get $frame line] $text]
  }
  set stream [open $mode_sdc]
  set lines [split [read $stream] \n]
  close $stream
  set number [lsearch -exact $lines [lindex [split $text \n] 0]]
  if {$number < 0} {
    error "views: no line of $mode_sdc reads $text"
  }
  return [list $mode_sdc [expr {$number + 1}] $text]
}

proc relative {path} {
  global root_dir
  set path [file normalize $path]
  if {[string first $root_dir/ $path] == 0} {
    return [string range $path [string length $root_dir/] end]
  }
  return $path
}

proc object_names {objects} {
  set flat $objects
  while {[set next [concat {*}$flat]] ne $flat} {
    set flat $next
  }
  set names {}
  foreach object $flat {
    if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
      set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
      lappend names $type:$name
    } else {
      lappend names "name:$object"
    }
  }
  return [lsort -unique $names]
}

# a command's flags, values and objects in one order, whatever the order of its words
proc command_key {command arguments} {
  set flags {}
  set values {}
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $word]} {
      lappend objects $word [object_names [lindex $arguments [incr index]]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } elseif {[string is double -strict $word]} {
      lappend values [format %.6g $word]
    } else {
      lappend objects target [object_names $word]
    }
  }
  return [list $command [lsort $flags] $values $objects]
}

# The comment lines right above a line of the constraints, and the label of its group. A paragraph's first
# comment labels the group unless it is the single line of reason of the command below it.
proc reason {file line} {
  global keyed_commands
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set comments {}
  set index [expr {$line - 2}]
  while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> text]} {
    set comments [linsert $comments 0 $text]
    incr index -1
  }
  set start $index
  while {$start >= 0 && [string trim [lindex $lines $start]] ne ""} {
    incr start -1
  }
  set first {}
  set after [expr {$start + 1}]
  while {[regexp {^\s*#\s?(.*)$} [lindex $lines $after] -> text]} {
    lappend first $text
    incr after
  }
  set label ""
  if {[llength $first] > 1 || [lindex [split [string trim [lindex $lines $after]]] 0] ni $keyed_commands} {
    set label [lindex $first 0]
  }
  if {$start == $index && $label ne ""} {
    set comments [lrange $comments 1 end]
  }
  return [list $label [join $comments " "]]
}

# Exceptions and case values are recorded with their place in the constraints, so that each written line
# can be given the reason that stands above its source.
set keyed_commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis}
set sources {}
set pairing 0
foreach command $keyed_commands {
  rename $command ::views_sdc::$command
  proc $command {args} [string map [list @command@ $command] {
    set key [command_key @command@ $args]
    if {$::pairing} {
      return $key
    }
    dict lappend ::sources $key [caller_site]
    ::views_sdc::@command@ {*}$args
  }]
}

# The writer joins exceptions that differ only in their -from objects into one line. Such a line stands for
# the commands whose -from objects together make up its own, each a part of it.
proc merged_sources {key} {
  global sources
  lassign $key command flags values objects
  set from [lsearch -exact $objects -from]
  if {$from < 0} {
    return {}
  }
  set rest [lreplace $objects $from+1 $from+1]
  set wanted [lindex $objects $from+1]
  set parts {}
  set covered {}
  foreach source [dict keys $sources] {
    lassign $source source_command source_flags source_values source_objects
    if {$source_command ne $command || $source_flags ne $flags || $source_values ne $values
        || [lsearch -exact $source_objects -from] != $from || [lreplace $source_objects $from+1 $from+1] ne $rest} {
      continue
    }
    set names [lindex $source_objects $from+1]
    set inside 1
    foreach name $names {
      if {$name ni $wanted} {
        set inside 0
        break
      }
    }
    if {$inside} {
      lappend parts $source
      lappend covered {*}$names
    }
  }
  if {[lsort -unique $covered] ne $wanted} {
    return {}
  }
  return $parts
}

# port delays
proc port_delay {direction arguments} {
  set options {}
  set values {}
  set sides {}
  set clock ""
  set reference ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-clock"} {
      set clock [get_name [get_clocks [lindex $arguments [incr index]]]]
      lappend options -clock $clock
    } elseif {$word eq "-reference_pin"} {
      set reference [lindex $arguments [incr index]]
    } elseif {$word in {-max -min}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend options $word
    } else {
      lappend values $word
    }
  }
  lassign $values budget ports
  return [list $direction $options $sides $clock $reference $budget $ports]
}

foreach direction {input output} {
  rename set_${direction}_delay ::views_sdc::set_${direction}_delay
  proc set_${direction}_delay {args} [string map [list @direction@ $direction] {
    set_port_delay @direction@ [caller_site] [port_delay @direction@ $args] $args
  }]
}

# reference pins that the constraints name, by clock
if {$view eq "arrival"} {
  set references {}
  proc set_port_delay {direction site parsed arguments} {
    lassign $parsed direction options sides clock reference
    if {$reference ne ""} {
      dict set ::references $clock [get_full_name $reference] $reference
    }
    ::views_sdc::set_${direction}_delay {*}$arguments
  }

  set ::clock_tree_built 1
  read_sdc $mode_sdc
  if {[dict size $references] == 0} {
    error "views: $mode_sdc names no reference pin, so there is no arrival to resolve"
  }

  set stream [open $view_file.new w]
  dict for {clock pins} $references {
    set mean [mean_clock_arrival $clock]
    dict for {name pin} $pins {
      with_output_to_variable text {report_arrival -digits 6 $pin}
      if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "views: no rising arrival of $clock at $name"
      }
      puts $stream [list $corner $clock $name $mean $early $late]
      puts [format "views: %s %s %s mean %.4f ns, reference %s at %.4f early, %.4f late" \
        $mode $corner $clock $mean $name $early $late]
    }
  }
  close $stream
  file rename -force $view_file.new $view_file
  exit 0
}

# constraints with port delays resolved against the clock
if {$view eq "sdc"} {
  # arrivals by clock, as {corner pin mean early late}
  set arrivals {}
  foreach file [from_env LAYOUT_ARRIVALS {}] {
    set stream [open $file]
    foreach line [split [string trim [read $stream]] \n] {
      lassign $line arrival_corner clock name mean early late
      dict lappend arrivals $clock [list $arrival_corner $name $mean $early $late]
    }
    close $stream
  }

  # The timer counts a reference pin's late arrival for input -max and output -min, its early arrival for
  # input -min and output -max. Each file is written for one corner from that corner's arrivals, so it gives
  # up only the reconvergence credit between an output's register and the reference pin.
  set rules {
    input {max {late max +} min {early min +}}
    output {max {early min -} min {late max -}}
  }
  set ports_notes {}
  proc set_port_delay {direction site parsed arguments} {
    global arrivals rules
    lassign $parsed direction options sides clock reference budget ports
    if {$reference eq ""} {
      return [::views_sdc::set_${direction}_delay {*}$arguments]
    }
    if {![dict exists $arrivals $clock]} {
      error "views: no arrival of $clock from any corner"
    }
    if {[llength $sides] == 0} {
      set sides {max min}
    }
    foreach side $sides {
      lassign [dict get $rules $direction $side] edge pick sign
      set column [expr {$edge eq "early" ? 3 : 4}]
      set chosen [lindex [lsort -real -index $column [dict get $arrivals $clock]] [expr {$pick eq "min" ? 0 : "end"}]]
      set arrival [lindex $chosen $column]
      set delay [expr {$sign eq "+" ? $budget + $arrival : $budget - $arrival}]
      ::views_sdc::set_${direction}_delay {*}$options -$side $delay $ports
      lassign $site file line text
      lappend ::ports_notes [format "%s:%d %s delay -%s on %d ports of %s: budget %.4f %s %.4f (%s arrival at %s, %s) = %.4f ns" \
        [relative $file] $line $direction $side [llength $ports] $clock $budget $sign $arrival $edge \
        [lindex $chosen 0] [lindex $chosen 1] $delay]
    }
  }

  set ::clock_tree_built 1
  read_sdc $mode_sdc
  write_sdc -digits 6 $view_file.new

  # each written exception and case value against the command of the constraints that made it
  set stream [open $view_file.new]
  set written [split [read $stream] \n]
  close $stream
  set pairing 1
  set exception_notes {}
  set paired {}
  for {set index 0} {$index < [llength $written]} {incr index} {
    set number [expr {$index + 1}]
    set text [lindex $written $index]
    while {[string index $text end] eq "\\" && $index + 1 < [llength $written]} {
      set text "[string range $text 0 end-1] [lindex $written [incr index]]"
    }
    if {[lindex [split [string trim $text]] 0] ni $keyed_commands} {
      continue
    }
    set key [uplevel #0 $text]
    if {[dict exists $sources $key]} {
      set keys [list $key]
    } else {
      set keys [merged_sources $key]
      if {[llength $keys] < 2} {
        error "views: line $number of the written constraints comes from no command of $mode_sdc"
      }
    }
    foreach key $keys {
      set found [dict get $sources $key]
      set site [lindex $found [expr {[dict exists $paired $key] ? [dict get $paired $key] : 0}]]
      dict incr paired $key
      lassign $site file line
      lassign [reason $file $line] label because
      lappend exception_notes [format "line %d %s: %s:%d, %s" $number [lindex $key 0] [relative $file] $line \
        [join [lsearch -all -inline -not -exact [list $label $because] ""] ". "]]
    }
  }
  set pairing 0
  dict for {key sites} $sources {
    set count [expr {[dict exists $paired $key] ? [dict get $paired $key] : 0}]
    if {$count != [llength $sites]} {
      lassign [lindex $sites 0] file line
      error "views: [lindex $key 0] at [relative $file]:$line is written $count times, not [llength $sites]"
    }
  }

  set stream [open $view_file.notes.new w]
  puts $stream "[file tail $view_file], mode $mode, corner $corner, from [relative $mode_sdc] on the final layout"
  puts $stream "The port delays hold this corner's clock arrivals, so the file is for timing at this corner only.\
    Input -max and output -min delays take the reference pin's late arrival, input -min and output -max\
    delays its early arrival."
  puts $stream ""
  puts $stream "arrivals at the reference pins, ns"
  dict for {clock rows} $arrivals {
    foreach row $rows {
      lassign $row arrival_corner name mean early late
      puts $stream [format "%s %s: mean of the registers %.4f, %s early %.4f, late %.4f" \
        $clock $arrival_corner $mean $name $early $late]
    }
  }
  puts $stream ""
  puts $stream "port delays, each against the clock edge with the arrival taken in"
  puts $stream [join $ports_notes \n]
  puts $stream ""
  puts $stream "exceptions and case values by line of [file tail $view_file], with their reasons"
  puts $stream [join $exception_notes \n]
  close $stream

  file rename -force $view_file.new $view_file
  file rename -force $view_file.notes.new $view_file.notes
  puts "views: [llength $ports_notes] port delays resolved, [llength $exception_notes] exceptions and case values paired, wrote $view_file"
  exit 0
}

error "views: unknown view $view, not arrival or sdc"

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow galangal_rfi settings.tcl]
source [file join $root_dir flow lib libraries.tcl]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set mode [setting MODE func]
set corner [setting CORNER slow]
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set counts_out [setting COUNTS_OUT ""]
set damage [setting DAMAGE ""]
set damages {rename-cell add-source reference-pin drop-exception drop-case drop-clock bad-option}
set faults 0

proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

proc finish {summary} {
  global mode corner faults
  puts "check sdc $mode at $corner: [expr {$faults ? "FAIL" : "PASS"}] ($faults faults), $summary"
  exit [expr {$faults ? 1 : 0}]
}

if {![dict exists $corner_views $corner]} {
  fault "unknown corner $corner, not one of [dict keys $corner_views]"
  finish "nothing read"
}
foreach name [concat {SDC NETLIST SPEF} [expr {$counts_out eq "" ? "COUNTS" : ""}]] {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fault "no $name file given"
    finish "nothing read"
  }
}
if {$damage ne "" && $damage ni $damages} {
  fault "unknown damage $damage, not one of $damages"
  finish "nothing read"
}
set sdc $::env(SDC)

# the final netlist with one corner's cells and macros
lassign [dict get $corner_views $corner] cell_suffix macro_suffix
read_liberty [view_file [list lib sg13g2_stdcell_$cell_suffix.lib] [list sg13g2_stdcell lib sg13g2_stdcell_$cell_suffix.lib]]
foreach master $macro_masters {
  read_liberty [view_file [list lib ${master}_$macro_suffix.lib] [list sg13g2_sram lib ${master}_$macro_suffix.lib]]
}
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# damaged copy
proc first_command {lines pattern} {
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {[regexp $pattern [lindex $lines $index]]} {
      set last $index
      while {[string index [lindex $lines $last] end] eq "\\"} {
        incr last
      }
      return [list $index $last]
    }
  }
  error "no line matches $pattern to damage"
}

if {$damage ne ""} {
  set stream [open $sdc]
  set lines [split [read $stream] \n]
  close $stream
  switch $damage {
    rename-cell {
      lassign [first_command $lines {get_cells \{[^\}]+\}}] index
      regexp {get_cells \{([^\}]+)\}} [lindex $lines $index] -> target
      lset lines $index [string map [list "{$target}" "{${target}_renamed}"] [lindex $lines $index]]
    }
    add-source {
      set target /dev/null
      set lines [linsert $lines 0 "source $target"]
    }
    reference-pin {
      lassign [first_command $lines {get_pins \{[^\}]+\}}] index
      regexp {get_pins \{[^\}]+\}} [lindex $lines $index] target
      lassign [first_command $lines {^set_input_delay }] index
      lset lines $index [string map [list " \[get_ports" " -reference_pin \[$target\] \[get_ports"] [lindex $lines $index]]
    }
    drop-exception - drop-case - drop-clock {
      set pattern [dict get {drop-exception {^set_false_path } drop-case {^set_case_analysis } \
        drop-clock {^create_clock -name ring_clk }} $damage]
      lassign [first_command $lines $pattern] first last
      set target [string trim [lindex $lines $first] " \\"]
      set lines [lreplace $lines $first $last]
    }
    bad-option {
      lassign [first_command $lines {^set_clock_uncertainty -setup }] index
      set target "set_clock_uncertainty -setup_margin"
      lset lines $index [string map {"-setup " "-setup_margin "} [lindex $lines $index]]
    }
  }
  set copy [file join [file dirname $::env(COUNTS)] [file tail $sdc].$damage]
  set stream [open $copy w]
  puts -nonewline $stream [join $lines \n]
  close $stream
  puts "damaged copy: $damage ($target) in $copy"
  set sdc $copy
}

# Queries of the written file that match nothing are counted here, because the reader only warns and a
# dropped object would pass the counts below.
set empty_queries {}
foreach command [expr {$counts_out eq "" ? {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} : {}}] {
  rename $command check_$command
  proc $command {args} [string map [list @command@ $command] {
    set found [check_@command@ {*}$args]
    if {[llength $args] == 1} {
      foreach pattern [lindex $args 0] {
        if {![llength [check_@command@ -quiet $pattern]]} {
          dict incr ::empty_queries "@command@ $pattern"
        }
      }
    }
    return $found
  }]
}

# exceptions by command and flags, case values by object
set exceptions {}
set sources {}
set cases {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis} {
  rename $command check_$command
  proc $command {args} [string map [list @command@ $command] {
    if {"@command@" eq "set_case_analysis"} {
      lassign $args value objects
      foreach object [concat {*}$objects] {
        dict set ::cases [get_full_name $object] $value
      }
    } else {
      set flags [lsort [lsearch -all -inline -regexp $args {^-(setup|hold|rise|fall|ignore_clock_latency|start|end)$}]]
      set key [join [concat @command@ $flags]]
      dict incr ::exceptions $key
      set from {}
      set index [lsearch -exact $args -from]
      if {$index >= 0} {
        set flat [lindex $args [expr {$index + 1}]]
        while {[set next [concat {*}$flat]] ne $flat} {
          set flat $next
        }
        foreach object $flat {
          lappend from [get_full_name $object]
        }
      }
      lappend ::sources [list $key [lsort -unique $from]]
    }
    check_@command@ {*}$args
  }]
}

# the reader, with every warning and error it gives
if {$counts_out ne ""} {
  set ::clock_tree_built 1
}
set stream [open $sdc]
set text [read $stream]
close $stream
set failed [catch {with_output_to_variable reader {read_sdc $sdc}} message]
puts "reader of [file tail $sdc]:"
puts $reader
set messages [regexp -all -nocase -line {\m(warning|error)\M} $reader]
if {$failed} {
  puts "reader stopped: $message"
  incr messages
}

set clocks {}
foreach clock [all_clocks] {
  dict set clocks [get_name $clock] [format %.4f [get_property $clock period]]
}
set exception_count [tcl::mathop::+ 0 {*}[dict values $exceptions]]
set summary [format "clocks %s, %d case values, %d exceptions" [dict keys $clocks] [dict size $cases] $exception_count]

# counts of the project's constraints
if {$counts_out ne ""} {
  if {$failed} {
    fault "the constraints $sdc stop in the reader: $message"
  }
  set stream [open $counts_out w]
  puts $stream [list clocks $clocks cases $cases exceptions $exceptions sources $sources]
  close $stream
  puts "constraints $mode: $summary"
  exit [expr {$faults ? 1 : 0}]
}

# the written file against them
foreach {pattern what} {{^[^#]*\msource\s} "a source command" {-reference_pin\M} "a -reference_pin"} {
  set lines [regexp -all -line -inline -- "$pattern.*$" $text]
  if {[llength $lines]} {
    fault "[file tail $sdc] holds $what in [llength $lines] lines, such as: [string range [lindex $lines 0] 0 120]"
  }
}
if {$messages} {
  fault "reader: $messages warnings and errors on [file tail $sdc]"
}
foreach query [lrange [dict keys $empty_queries] 0 4] {
  fault "$query matches nothing ([dict get $empty_queries $query] calls)"
}
if {[dict size $empty_queries] > 5} {
  fault "[dict size $empty_queries] queries match nothing in all"
}
set stream [open $::env(COUNTS)]
set expected [read $stream]
close $stream

# The writer joins exceptions that differ only in their -from objects into one line. A written line whose
# -from objects hold those of several exceptions of the constraints with the same command and flags
# counts as that many.
set exceptions {}
foreach written $sources {
  lassign $written key from
  set joined 0
  if {[llength $from] > 0 && [dict exists $expected sources]} {
    foreach source [dict get $expected sources] {
      lassign $source source_key source_from
      if {$source_key ne $key || [llength $source_from] == 0} {
        continue
      }
      set inside 1
      foreach name $source_from {
        if {$name ni $from} {
          set inside 0
          break
        }
      }
      incr joined $inside
    }
  }
  dict incr exceptions $key [expr {max($joined, 1)}]
}
if {[dict get $expected clocks] ne $clocks} {
  fault "clock list differs: [dict get $expected clocks] in the constraints, $clocks written"
}
if {[lsort -stride 2 [dict get $expected cases]] ne [lsort -stride 2 $cases]} {
  fault "case analysis on [dict size [dict get $expected cases]] objects in the constraints, [dict size $cases] written"
}
foreach key [lsort -unique [concat [dict keys [dict get $expected exceptions]] [dict keys $exceptions]]] {
  set constrained [expr {[dict exists $expected exceptions $key] ? [dict get $expected exceptions $key] : 0}]
  set kept [expr {[dict exists $exceptions $key] ? [dict get $exceptions $key] : 0}]
  if {$constrained != $kept} {
    fault "exception count of $key: $constrained in the constraints, $kept written"
  }
}
finish "$summary, $messages reader warnings and errors, [dict size $empty_queries] queries matching nothing"

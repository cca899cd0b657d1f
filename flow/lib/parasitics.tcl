# The platform's wire settings give the cut layers a tenth of the technology LEF's resistance (2 ohms a
# Via1 cut for 20), which took the extracted resistance to a quarter of sign-off's. The LEF's values are
# put back in the database for extraction and in the estimates, whose unit is the kilohm of setRC.tcl.
proc restore_via_resistances {} {
  set via_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
  foreach {layer ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
}

# Sign-off takes its slow and fast wires from the nominal rules at 1.12 and 0.88 times the capacitance, with
# the resistance unchanged. Against sign-off's extraction of the same layout, the router's reads about 0.056 fF
# more at each pin of a net and 0.9906 times the rest, which leaves short nets 6% heavier and long ones 1%
# lighter when only the total is matched (fitted over the 49,796 nets of the release 1.2 base layout). Each
# net is corrected by its pin count before the corner's factor is applied, and never below half its value.
proc wire_corner_scale {corner} {
  set wire_corners {slow 1.12 typ 1.0 fast 0.88}
  return [dict create capacitance [dict get $wire_corners $corner] resistance 1.0 \
    correlation 0.9906 pin_capacitance 0.056e-3 least_share 0.5]
}

# one net's SPEF lines with its capacitance scaled by factor and its resistance by resistance
proc scale_spef_net {lines factor resistance} {
  set scaled {}
  set section ""
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "*D_NET"} {
      lappend scaled [join [lreplace $words 2 2 [format %.6g [expr {[lindex $words 2] * $factor}]]]]
      continue
    }
    if {[string index $first 0] eq "*"} {
      set section $first
    } elseif {[string is digit -strict [string index $first 0]]} {
      if {$section eq "*CAP" && [llength $words] in {3 4}} {
        lappend scaled [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $factor}]]]]
        continue
      } elseif {$section eq "*RES" && [llength $words] == 4} {
        lappend scaled [join [lreplace $words end end [format %.6g [expr {[lindex $words end] * $resistance}]]]]
        continue
      }
    }
    lappend scaled $line
  }
  return $scaled
}

# copies of a nominal SPEF scaled for each corner of outputs, a list of {corner file}
proc write_corner_spefs {nominal outputs} {
  global extraction_rules
  set streams {}
  foreach {corner file_name} $outputs {
    set scale [wire_corner_scale $corner]
    set header [format "// corner %s: extracted with %s, capacitance x%.4f after x%.4f and %.3f fF off each pin, resistance x%.4f" \
      $corner $extraction_rules [dict get $scale capacitance] [dict get $scale correlation] \
      [expr {1e3 * [dict get $scale pin_capacitance]}] [dict get $scale resistance]]
    lappend streams [list [open $file_name.new w] $file_name $header $scale]
  }
  set input [open $nominal]
  set unit 1.0
  set net {}
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set net [list $line]
      set pins 0
      set total [lindex [regexp -inline -all {\S+} $line] 2]
      continue
    }
    if {[llength $net] > 0} {
      lappend net $line
      if {[string match {\*[IP] *} $line]} {
        incr pins
      }
      if {![string match {\*END*} $line]} {
        continue
      }
      foreach output $streams {
        lassign $output stream file_name header scale
        set share [dict get $scale correlation]
        if {$total > 0} {
          set share [expr {max([dict get $scale least_share], $share - $pins * [dict get $scale pin_capacitance] / $unit / $total)}]
        }
        puts $stream [join [scale_spef_net $net [expr {$share * [dict get $scale capacitance]}] [dict get $scale resistance]] \n]
      }
      set net {}
      continue
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line match count name]} {
      set unit [expr {$count * [dict get {PF 1.0 FF 1e-3} [string toupper $name]]}]
    }
    foreach output $streams {
      lassign $output stream file_name header
      puts $stream $line
      if {[string match {\*DESIGN *} $line]} {
        puts $stream $header
      }
    }
  }
  close $input
  set written {}
  foreach output $streams {
    lassign $output stream file_name header
    close $stream
    file rename -force $file_name.new $file_name
    lappend written [string range $header 3 end]
  }
  return $written
}

# Extraction of the routed layout, scaled for each corner and read into every scene of that corner, so that
# the slow scenes of both modes time on slow wires and the fast ones on fast wires. A file read with
# -corner reaches the one scene of that name alone.
proc read_corner_parasitics {folder} {
  global platform_dir extraction_rules corners
  set nominal [file join $folder extracted.nominal.spef]
  extract_parasitics -ext_model_file [file join $platform_dir $extraction_rules]
  write_spef $nominal
  set outputs {}
  foreach corner [dict keys $corners] {
    lappend outputs $corner [file join $folder extracted_$corner.spef]
  }
  foreach line [write_corner_spefs $nominal $outputs] {
    puts "parasitics: $line"
  }
  file delete $nominal
  foreach entry [timing_scenes] {
    lassign $entry mode corner scene
    read_spef -corner $scene [dict get $outputs $corner]
  }
}

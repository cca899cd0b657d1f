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

# Sign-off takes its slow and fast wires from the nominal rules at 1.12 and 0.88 times the capacitance,
# with the resistance unchanged. On the same layout the router's extraction reads 1.0231 times sign-off's
# total capacitance (528.5 pF for 516.6 pF) and 0.995 times its resistance, so its capacitance is taken
# down by that ratio at every corner.
proc wire_corner_scale {corner} {
  set capacitance_correlation 0.9774
  set wire_corners {slow 1.12 typ 1.0 fast 0.88}
  return [dict create capacitance [expr {[dict get $wire_corners $corner] * $capacitance_correlation}] resistance 1.0]
}

# copies of a nominal SPEF scaled for each corner of outputs, a list of {corner file}
proc write_corner_spefs {nominal outputs} {
  global extraction_rules
  set streams {}
  foreach {corner file_name} $outputs {
    set scale [wire_corner_scale $corner]
    set header [format "// corner %s: extracted with %s, capacitance x%.4f, resistance x%.4f" \
      $corner $extraction_rules [dict get $scale capacitance] [dict get $scale resistance]]
    lappend streams [list [open $file_name.new w] $file_name $header $scale]
  }
  set input [open $nominal]
  set section ""
  while {[gets $input line] >= 0} {
    set first [string index $line 0]
    set kind ""
    if {$first eq "*"} {
      set words [regexp -inline -all {\S+} $line]
      set section [lindex $words 0]
      if {$section eq "*D_NET"} {
        set kind capacitance
      }
    } elseif {[string is digit -strict $first]} {
      set words [regexp -inline -all {\S+} $line]
      if {$section eq "*CAP" && [llength $words] in {3 4}} {
        set kind capacitance
      } elseif {$section eq "*RES" && [llength $words] == 4} {
        set kind resistance
      }
    }
    foreach output $streams {
      lassign $output stream file_name header scale
      if {$kind eq ""} {
        puts $stream $line
        if {[string match {\*DESIGN *} $line]} {
          puts $stream $header
        }
      } else {
        set value [expr {[lindex $words end] * [dict get $scale $kind]}]
        puts $stream [join [lreplace $words end end [format %.6g $value]]]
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

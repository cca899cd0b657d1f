set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set faults 0

# views, with the technology LEF that sign-off reads the layout with
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
        read_lef $platform/lef/$macro.lef
    } else {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(DEF)
set block [ord::get_db_block]
if {[info exists ::env(NETLIST)]} {
    write_verilog $::env(NETLIST)
}

# Object queries of the constraints fail here when a pattern matches nothing. OpenSTA only warns, and a
# dropped exception would pass every other check.
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command sdc_$command
    proc $command {args} [string map [list @command@ $command] {
        set found [sdc_@command@ {*}$args]
        if {[llength $args] == 1} {
            foreach pattern [lindex $args 0] {
                if {![llength [sdc_@command@ -quiet $pattern]]} {
                    puts "check: @command@ $pattern matches nothing"
                    incr ::faults
                }
            }
        }
        return $found
    }]
}
read_sdc $::env(SDC)

# constraints
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -no_output_delay \
        -loops -generated_clocks -clock_gating]} {
    puts "check: unconstrained or unclocked pins in $::env(SDC)"
    incr faults
}

# cells
if {[catch {check_placement -verbose} message]} {
    puts "check: placement is not legal: $message"
    incr faults
}

# macros
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts "check: macro $name is [$inst getPlacementStatus]"
        incr faults
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        puts "check: macro $name is turned [$inst getOrient]"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro $name lies outside the core"
        incr faults
    }
    foreach {other other_box} $placed {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check: macros $name and $other overlap"
            incr faults
        }
    }
    lappend placed $name $box
}
if {[llength $placed] != 18} {
    puts "check: [expr {[llength $placed] / 2}] macros placed, 9 expected"
    incr faults
}

# supplies
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {[catch {check_power_grid -net [$net getName]} message]} {
        puts "check: supply [$net getName] is not connected: $message"
        incr faults
    }
}
if {$supplies < 2} {
    puts "check: $supplies supply nets"
    incr faults
}

puts "check: $faults faults in $::env(DEF) under $::env(SDC)"
if {$faults} {
    exit 1
}

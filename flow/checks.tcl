# a constraint whose object is not found stops the stage
proc read_constraints {sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    if {$failed} { error $message }
    set misses [regexp -all -line {not found} $log]
    if {$misses} { error "$sdc: $misses constraints match nothing" }
}

# every endpoint, input and output is timed and every register clocked
proc check_endpoints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    set sections {}
    foreach line [split $log "\n"] {
        if {[regexp {^Warning: There (are|is) \d+} $line]} {
            lappend sections $line {}
        } elseif {[llength $sections] && [string trim $line] ne ""} {
            lset sections end [concat [lindex $sections end] [list [string trim $line]]]
        }
    }
    # pins of spare flops, and pins that spare flops drive, are untimed behind shut spare gates
    set gaps 0
    foreach {warning pins} $sections {
        set others [lmap pin $pins {
            if {[string match spare_* $pin] || [spare_driven $pin]} continue
            set pin
        }]
        if {[llength $others] || ![llength $pins]} {
            incr gaps
        } else {
            puts "spare cells: $warning, all behind shut spare gates"
        }
    }
    if {$gaps} { error "constraints leave $gaps kinds of untimed pins" }
}

# a pin driven by a spare flop, which its shut gate never clocks in the functional mode
proc spare_driven {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { return 0 }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match spare_*_flop_* [get_full_name $driver]]} { return 1 }
    }
    return 0
}

# macros placed inside the core, on the grid, in R0 or MY, apart from each other
proc check_macros {} {
    set block [ord::get_db_block]
    set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
    set core [$block getCoreArea]
    set boxes {}
    set faults 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            puts "illegal macro: $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            puts "illegal macro: $name leaves the core"
            incr faults
        }
        if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
            puts "illegal macro: $name is off the manufacturing grid"
            incr faults
        }
        if {[$inst getOrient] ni {R0 MY}} {
            puts "illegal macro: $name is turned [$inst getOrient]"
            incr faults
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                puts "illegal macro: $name overlaps $other"
                incr faults
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {![llength $boxes]} { error "no macros found" }
    if {$faults} { error "$faults macro faults" }
}

# every supply pin on its net, and both grids whole
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} { error "$open supply pins are not on their nets" }
    check_power_grid -net VDD
    check_power_grid -net VSS
}

# worst setup and hold slack at each corner, then one summary line for the run record
proc report_corners {stage corners {extra ""}} {
    foreach corner $corners {
        puts [format "corner %s: setup %.1f hold %.1f" $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL BLOCK} && ![$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [string trimright [format "summary %s: wns %.1f tns %.1f hold %.1f area %.1f %s" $stage \
        [expr {min(0.0, [worst_slack -max])}] [total_negative_slack -max] [worst_slack -min] $area $extra]]
}

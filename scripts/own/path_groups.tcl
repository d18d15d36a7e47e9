source [file dirname [info script]]/load_layout.tcl
set corner $::env(OWN_CORNER)
foreach lib $::env(OWN_LIBS) {
    read_liberty $lib
}
set block [load_design def]

# wires ahead of the constraints, so that the port budgets count from the extracted tree
if {![file readable $::env(OWN_SPEF)]} { error "missing SPEF $::env(OWN_SPEF)" }
read_spef $::env(OWN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]

# every driver with a load carries extracted wires
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set bare 0
foreach pin [regexp -all -inline -line {^ \S+$} $annotation] {
    if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins [string trim $pin]]]]] > 1} { incr bare }
}
if {$bare} {
    puts "FIGURE bare_drivers $bare"
    puts "FAIL $bare drivers with loads have no parasitics in $::env(OWN_SPEF)"
    exit 1
}

# enable pins of the table ways' SRAM clock gates
set enables {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    # brackets of the hierarchy stay escaped in the layout's instance names
    if {![regexp {^u_table\.ways\\?\[\d\\?\]\.way\d\.u_way\d\.u_clock_gate$} $name]} continue
    if {![string match ICGx8DC_* [[$inst getMaster] getName]]} { error "$name is a [[$inst getMaster] getName]" }
    lappend enables [sta::find_pin $name/ENA]
}
if {[llength $enables] != 4} { error "found [llength $enables] table-way clock gates, not 4" }

# data and enable pins of the share divider's registers and clock gates
set divider {}
foreach pin [all_registers -data_pins] {
    if {[string match u_share.* [get_full_name $pin]]} { lappend divider $pin }
}
foreach inst [$block getInsts] {
    if {[string match u_share.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend divider [sta::find_pin [$inst getName]/ENA]
    }
}
if {![llength $divider]} { error "no register of the share divider found" }

proc worst_path {delay pins} {
    set paths [find_timing_paths -path_delay $delay -to $pins -group_path_count 1]
    if {![llength $paths]} { error "no $delay path reaches [get_full_name [lindex $pins 0]] and the like" }
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

proc path_line {label path} {
    puts [format "%s: slack %.1f ps from %s to %s" $label [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# the group at this corner, with its worst path in full
set label [string tolower $corner]
set report $::env(OWN_REPORT)
set setup [worst_path max $enables]
set hold [worst_path min $enables]
path_line "enable setup at $corner" $setup
path_line "enable hold at $corner" $hold
report_checks -path_delay max -to $enables -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -to $enables -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
if {$label eq "ss"} {
    set divider_setup [worst_path max $divider]
    path_line "divider setup at $corner" $divider_setup
    report_checks -path_delay max -to $divider -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
}
puts "worst paths written to $report"

# targets of this corner in ps, where given
set failed 0
proc judge {figure value target text} {
    # judged as printed, so that a layout meets its own figure
    set value [expr {round($value * 10) / 10.0}]
    puts [format "FIGURE %s %.1f" $figure $value]
    if {![info exists ::env($target)]} return
    set least $::env($target)
    if {![string is double -strict $least]} { error "target $target is '$least', not a number" }
    if {$value >= $least} {
        puts [format "PASS %s %.1f ps, at least %g ps" $text $value $least]
    } else {
        puts [format "FAIL %s %.1f ps, below the target of %g ps" $text $value $least]
        incr ::failed
    }
}
if {$label eq "ss"} {
    judge enable_setup_ss_ps [get_property $setup slack] OWN_ENABLE_SETUP_MIN "way enable setup at SS"
    judge divider_setup_ss_ps [get_property $divider_setup slack] OWN_DIVIDER_SETUP_MIN "share divider setup at SS"
} elseif {$label eq "ff"} {
    judge enable_hold_ff_ps [get_property $hold slack] OWN_ENABLE_HOLD_MIN "way enable hold at FF"
} else {
    error "no target at corner $corner"
}
if {$failed} { exit 1 }
puts "PASS path groups measured at $corner"

set handoff $::env(VIEW_SDC)
set label [string tolower "$::env(VIEW_MODE)_$::env(VIEW_CORNER)"]
set faults {}

# stands alone: no file, no absolute path and no command beyond SDC and plain Tcl variables
set channel [open $handoff r]
set text [read $channel]
close $channel
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers current_design current_instance get_cells get_clocks
    get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_false_path
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay set_max_time_borrow
    set_min_delay set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_sense
    set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc
    set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
    set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance set_timing_derate
    set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group set_hierarchy_separator set_units sdc_version
}
# Each command runs in an empty interpreter, in which an SDC command only records its arguments
# and any other command is a fault.
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
    if {$command ni {set list expr}} { $reader hide $command }
}
set references {}
proc constraint {command args} {
    set clock [lsearch -exact $args -clock]
    set pin [lsearch -exact $args -reference_pin]
    if {$clock >= 0 && $pin >= 0} {
        dict set ::references [lindex $args $clock+1] [lindex $args $pin+1 1]
    }
    return [list $command {*}$args]
}
foreach command $sdc_commands {
    $reader alias $command constraint $command
}
proc outside {command args} {
    if {$command eq "source"} {
        lappend ::faults "line $::first sources a file: source [join $args]"
    } else {
        lappend ::faults "line $::first calls $command, which is not an SDC command"
    }
}
$reader alias unknown outside

set command ""
set number 0
set first 1
foreach line [split $text \n] {
    incr number
    if {$command eq ""} { set first $number }
    append command $line \n
    if {![info complete $command]} continue
    set body [string trim $command]
    set command ""
    if {$body eq "" || [string index $body 0] eq "#"} continue
    if {[string first "\{*\}" $body] >= 0} { lappend faults "line $first expands a list with {*}, which is not SDC" }
    if {[catch {$reader eval $body} message]} { lappend faults "line $first does not read as SDC: $message" }
}
if {$command ne ""} { lappend faults "line $first starts a command that never ends" }
interp delete $reader

set number 0
foreach line [split $text \n] {
    incr number
    if {[regexp {(^|[\s\{\"\[])(/|~)[\w.]} $line]} { lappend faults "line $number names an absolute path: [string trim $line]" }
}

foreach fault $faults {
    puts "fault: $fault"
}
if {[llength $faults]} {
    puts "FIGURE ${label}_outside_references [llength $faults]"
    puts "FAIL $handoff does not stand alone: [lindex $faults 0]"
    exit 1
}
puts "stands alone: $handoff, references [dict get $references]"

# a fresh session on the hand-off netlist and parasitics, linked from Liberty alone
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design dce

proc read_cleanly {read_command file} {
    utl::redirectStringBegin
    set failed [catch {$read_command $file} message]
    set log [utl::redirectStringEnd]
    puts -nonewline $log
    set unclean [regexp -all -line {not found|^\[(WARNING|ERROR)} $log]
    if {$failed || $unclean} {
        puts "FAIL $file does not read cleanly in a fresh session on the hand-off netlist: [expr {$failed ? $message : "$unclean warnings"}]"
        exit 1
    }
}
read_cleanly read_sdc $handoff
set_propagated_clock [all_clocks]
read_cleanly read_spef $::env(VIEW_SPEF)

# clock arrival at each reference pin, midway between early and late with the derates in force
dict for {clock pattern} $references {
    set pin [get_pins $pattern]
    if {[llength $pin] != 1} {
        puts "FAIL the reference pin of $clock matches [llength $pin] pins"
        exit 1
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts [format "FIGURE %s_%s_reference_ps %.1f" $label $clock [expr {($early + $late) / 2.0}]]
}

# the same worst slack as the project's constraints on the final database, for the checks named
source [file dirname [info script]]/slack.tcl
set figures [slack_figures]
set channel [open $::env(VIEW_SLACK) r]
set project [read $channel]
close $channel
foreach name $::env(VIEW_COMPARE) {
    if {![dict exists $figures $name]} {
        puts "FAIL no slack figure is named $name"
        exit 1
    }
}
set misses 0
dict for {name value} $figures {
    if {![dict exists $project $name] || ![string is double -strict [dict get $project $name]]} {
        puts "FAIL $::env(VIEW_SLACK) holds no $name slack"
        exit 1
    }
    set reference [dict get $project $name]
    if {$name ni $::env(VIEW_COMPARE)} {
        puts [format "not compared at %s: %s slack %.3f ps with the project's constraints, %.3f ps with the hand-off" $::env(VIEW_CORNER) $name $reference $value]
        continue
    }
    puts [format "FIGURE %s_%s_project_ps %.3f" $label $name $reference]
    puts [format "FIGURE %s_%s_handoff_ps %.3f" $label $name $value]
    if {abs($value - $reference) > 1.0} { incr misses }
}
if {$misses} {
    puts "FAIL $handoff gives $misses worst slacks at $::env(VIEW_CORNER) more than 1 ps from the project's constraints"
    exit 1
}
puts "PASS $handoff stands alone, reads cleanly on the hand-off netlist and parasitics, and gives the project's worst slack at $::env(VIEW_CORNER) within 1 ps ([join $::env(VIEW_COMPARE) {, }])"

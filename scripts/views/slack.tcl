# worst slack over every path, between registers, and over the paths from the inputs and to the
# outputs
proc worst_slack_of {delay args} {
    set slack {}
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
        lappend slack [get_property $path slack]
    }
    if {![llength $slack]} { error "no $delay path is timed [join $args]" }
    tcl::mathfunc::min {*}$slack
}

proc slack_figures {} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    set launch [all_registers -clock_pins]
    set capture [all_registers -data_pins]
    dict create \
        setup [worst_slack_of max] \
        hold [worst_slack_of min] \
        register_setup [worst_slack_of max -from $launch -to $capture] \
        register_hold [worst_slack_of min -from $launch -to $capture] \
        input_setup [worst_slack_of max -from $inputs] \
        input_hold [worst_slack_of min -from $inputs] \
        output_setup [worst_slack_of max -to $outputs] \
        output_hold [worst_slack_of min -to $outputs]
}

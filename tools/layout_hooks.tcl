# steps of the layout tool's own, called by name from the flow scripts where they are defined

# estimates from the platform's extraction rules, so that repairs before routing see the routed wires
proc hook_after_load {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# repair on extracted wires after detailed routing, with its own rerouting of the changed nets
proc hook_after_route {} {
    repair_routed_timing -hold_margin 5 \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
    detailed_route -check_only -output_drc $::build/5_2_route_drc.rpt
}

# edges over the adjusted capacity that have no free track left, from the log of a global route
proc hook_short_edges {log overflow} {
    if {[regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $log]} { return 0 }
    if {$overflow == 0 && ![regexp {exceed the adjusted capacity} $log]} { return 0 }
    return $overflow
}

# steps of the layout tool's own, called by name from the flow scripts where they are defined

# estimates from the platform's extraction rules, so that repairs before routing see the routed wires
proc hook_after_load {} {
    set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

# repair on extracted wires after detailed routing, with its own rerouting of the changed nets
proc hook_after_route {} {
    repair_routed_timing -hold_margin 15 \
        -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
    detailed_route -check_only -output_drc $::build/5_2_route_drc.rpt
}

# overflow and edges short of tracks of a global route, from its log: the total of the final
# congestion table counts tracks over the adjusted capacity, and the last overflow line
# (GRT-9038) the edges that have no free track left
proc hook_route_overflow {log} {
    set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)\s*$} $log]
    set shorts [regexp -all -inline {(\d+) edges short of tracks} $log]
    if {![llength $totals] || ![llength $shorts]} { error "the global route's log has no overflow figures" }
    list [lindex $totals end] [lindex $shorts end]
}

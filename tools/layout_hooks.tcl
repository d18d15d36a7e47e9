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

# overflow and edges short of tracks after the last global route, from its log: an incremental
# route that stored no markers (GRT-1279) ended clean and left the first route's in its report,
# and edges over the adjusted capacity that all have free tracks (GRT-9010) are none short
proc hook_route_overflow {log overflow} {
    if {[regexp {stored no congestion markers} $log]} { return {0 0} }
    if {[regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $log]} { return [list $overflow 0] }
    if {$overflow == 0 && ![regexp {exceed the adjusted capacity} $log]} { return {0 0} }
    return [list $overflow $overflow]
}

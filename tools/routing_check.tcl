# the router's rule check over a finished layout, without routing
proc hook_check_routing {report} {
    detailed_route -check_only -output_drc $report
}

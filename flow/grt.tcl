set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
load_stage 4_1_cts
source $::env(STACK_DIR)/fastroute.tcl

global_route -congestion_iterations 100 -congestion_report_file $build/5_1_grt_congestion.rpt -verbose

# repair on global-route parasitics, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setting ROUTE_SETUP_MARGIN 40]
repair_timing -hold -hold_margin [setting HOLD_MARGIN 20] -setup_margin [setting ROUTE_SETUP_MARGIN 40]
repair_shift_hold [setting HOLD_MARGIN 20]
detailed_placement
global_route -end_incremental

# a whole route of the repaired placement gives the guides and the overflow that detailed
# routing starts from, since the incremental update does not report its overflow
utl::redirectStringBegin
global_route -congestion_iterations 100 -congestion_report_file $build/5_1_grt_congestion_final.rpt -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log

# overflow that the route left: the sum over the congested edges of its report
set overflow 0
# the router writes no report when no edge is congested, and its final table then shows none
if {[file exists $build/5_1_grt_congestion_final.rpt]} {
    set channel [open $build/5_1_grt_congestion_final.rpt]
    foreach {match count} [regexp -all -inline {congestion:(\d+)} [read $channel]] {
        incr overflow $count
    }
    close $channel
} elseif {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+0 /\s+0 /\s+0$} $log]} {
    error "no congestion report, and the final table shows congested edges"
}

# edges short of real tracks: the router tells apart edges over the adjusted capacity that
# still have free tracks, and without it every edge over counts
set short $overflow
if {[info procs hook_route_overflow] ne ""} { lassign [hook_route_overflow $log] overflow short }
estimate_parasitics -global_routing
check_placement

check_macros
check_supplies
check_endpoints
report_clock_skew -digits 1
report_corners 5_1_grt $corners "overflow $overflow short $short"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/5_1_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/5_1_grt_electrical.rpt
# detailed routing starts only from a global route with no edge short of tracks and setup
# within 2% of the period
set period [get_property [get_clocks clk_core] period]
if {$short > 0} { error "global route leaves $short edges short of tracks" }
if {[worst_slack -max] < -0.02 * $period} { error "global route misses setup by [expr {-[worst_slack -max]}] ps" }
save_stage 5_1_grt

set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_1_grt
source $::env(STACK_DIR)/fastroute.tcl

# signals on M2 to M7 only: the stack has nothing above
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $build/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
run_hook after_route

set channel [open $build/5_2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $build/5_2_route_antenna.rpt]

estimate_parasitics -global_routing
report_corners 5_2_route $corners "drc $violations antenna $antennas"
save_stage 5_2_route

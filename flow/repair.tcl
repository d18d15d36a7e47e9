source flow/load.tcl
load_stage 3_2_scan_stitch
source $::env(STACK_DIR)/fastroute.tcl

# electrical repair, then setup at the slow corner, the only one loaded
estimate_parasitics -placement
buffer_ports
# the scan controls are constant in each mode, and the scan outputs constant in the functional
# one, so buffer_ports passes them over; the scan enable gets its tree after the clock tree,
# which moves the clock gates
insert_buffer -net scan_mode -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_mode_buffer -net_name scan_mode_buffered
for {set chain 0} {$chain < 8} {incr chain} {
    insert_buffer -net "scan_out\[$chain\]" -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name scan_out_buffer_$chain -net_name scan_out_buffered_$chain
}
repair_design
repair_timing -setup -setup_margin [setting PLACE_SETUP_MARGIN 90]
detailed_placement
check_placement

check_macros
check_supplies
check_endpoints
report_corners 3_3_repair {}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/3_3_repair_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/3_3_repair_electrical.rpt
save_stage 3_3_repair

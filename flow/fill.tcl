set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
load_stage 5_2_route

# fillers in every gap of every row; the taps stay where they are
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement

check_macros
check_supplies

# written ahead of extraction, which drops the router's patches
save_stage 6_final
write_verilog $build/6_final.v

# timing on extracted wires; the kit has one set of rules for every corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_clock_skew -digits 1
report_corners 6_final $corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/6_final_electrical.rpt

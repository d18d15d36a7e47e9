# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# the tester shifts, so the scan enable holds every flop on its scan input and every clock gate open
set_case_analysis 1 [get_ports scan_en]
# test mode holds the SRAM chip enables low
set_case_analysis 1 [get_ports scan_mode]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports -filter "direction == input" {ing_* s_axi_* rst_* scan_*}]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival [at_mean_arrival clk_cfg]

# west and east, on clk_core
set core_inputs [get_ports -filter "direction == input" ing_*]
set core_outputs [get_ports {ing_ready egr_*}]
set_input_delay {*}$core_arrival -max 3000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 3000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# north, AXI4-Lite and resets, on clk_cfg
set north_inputs [get_ports -filter "direction == input" {s_axi_* rst_*}]
set north_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg_arrival -max 3000 $north_inputs
set_input_delay {*}$cfg_arrival -min 0 $north_inputs
set_output_delay {*}$cfg_arrival -max 3000 $north_outputs
set_output_delay {*}$cfg_arrival -min 0 $north_outputs

# scan chains: 0 to 6 on clk_core, 7 on clk_cfg
set core_scan_inputs [get_ports -filter "direction == input" {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_arrival -max 3000 $core_scan_inputs
set_input_delay {*}$core_arrival -min 0 $core_scan_inputs
set_output_delay {*}$core_arrival -max 3000 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0 $core_scan_outputs
set_input_delay {*}$cfg_arrival -max 3000 [get_ports {scan_in[7]}]
set_input_delay {*}$cfg_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$cfg_arrival -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$cfg_arrival -min 0 [get_ports {scan_out[7]}]

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_cfg -period 2222 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# scan shift is off in this mode, so the scan enable and every clock gate's test enable stay low
set_case_analysis 0 [get_ports scan_en]
# test mode is off, so the SRAM chip enables follow the pipeline
set_case_analysis 0 [get_ports scan_mode]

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
set_load 4.0 [get_ports -filter "direction == output" {ing_* s_axi_* scan_*}]
set_load 10.0 [get_ports egr_*]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set cfg_arrival [at_mean_arrival clk_cfg]

# west, ingress
set ingress_inputs [get_ports -filter "direction == input" ing_*]
set_input_delay {*}$core_arrival -max 450 $ingress_inputs
set_input_delay {*}$core_arrival -min 0 $ingress_inputs
set_output_delay {*}$core_arrival -max 450 [get_ports ing_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports ing_ready]

# east, egress
set_output_delay {*}$core_arrival -max 500 [get_ports egr_*]
set_output_delay {*}$core_arrival -min 0 [get_ports egr_*]

# north, AXI4-Lite and resets
set north_inputs [get_ports -filter "direction == input" {s_axi_* rst_*}]
set north_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$cfg_arrival -max 1000 $north_inputs
set_input_delay {*}$cfg_arrival -min 0 $north_inputs
set_output_delay {*}$cfg_arrival -max 1000 $north_outputs
set_output_delay {*}$cfg_arrival -min 0 $north_outputs

# north, scan
set scan_inputs [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$cfg_arrival -max 1000 $scan_inputs
set_input_delay {*}$cfg_arrival -min 0 $scan_inputs
set_output_delay {*}$cfg_arrival -max 1000 [get_ports scan_out*]
set_output_delay {*}$cfg_arrival -min 0 [get_ports scan_out*]

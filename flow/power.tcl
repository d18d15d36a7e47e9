source flow/load.tcl
load_stage 2_2_scan_swap

# well taps, rows cut one halo from each macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 -halo_width_y 1.08

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5, M6 and M7; the M7 straps are the block's supply pins
# M6 and M7 straps take about a sixteenth of their layer's tracks, well inside a quarter
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 1.0
# the M7 straps run to the die edges, so that no signal takes their columns in the margin and
# the top can draw its own straps over them from edge to edge
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 21.6 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the generated V6 cuts stand too close for the deck, so they go on a wider pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# the core's M5 straps cross the macros and drop onto their M4 supply pins
define_pdn_grid -name macros -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

check_macros
check_supplies
save_stage 2_3_power

source flow/load.tcl
load_stage 2_3_power
source $::env(STACK_DIR)/fastroute.tcl

global_placement -timing_driven -density [setting PLACE_DENSITY 0.62]

save_stage 3_1_place

source flow/load.tcl
load_stage 2_3_power
source $::env(STACK_DIR)/fastroute.tcl

global_placement -timing_driven -density [setting PLACE_DENSITY 0.62]

# spare cells for metal-only changes, fixed before scan stitching and repair
set spare_pitch [setting SPARE_PITCH ""]
if {$spare_pitch ne ""} { source flow/spares.tcl }

save_stage 3_1_place

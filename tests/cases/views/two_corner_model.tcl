read_lef $::env(STACK_DIR)/tech_7m.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners SS FF
foreach corner {SS FF} {
    foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
write_timing_model -corner FF -library_name dce_ff $::env(VIEW_CASES)/dce_ff.lib

read_lef $::env(STACK_DIR)/tech_7m.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(BUILD_DIR)/6_final.odb
write_abstract_lef -bloat_occupied_layers $::env(VIEW_CASES)/covered_supply_pins.lef

# openroad -exit scripts/picture.tcl, with STACK_DIR, CELL_LEFS, MACRO_LEFS, PICTURE_DEF and PICTURE_PNG set
read_lef $::env(STACK_DIR)/tech_7m.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells and macros without the supply grid, which would hide them
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)

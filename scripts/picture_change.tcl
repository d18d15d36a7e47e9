# openroad -exit scripts/picture_change.tcl, with STACK_DIR, CELL_LEFS, MACRO_LEFS, PICTURE_DEF,
# PICTURE_NETS (a file of net names), PICTURE_AREA (x0 y0 x1 y1 in um) and PICTURE_PNG set
read_lef $::env(STACK_DIR)/tech_7m.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the changed nets highlighted, with the other signal wires left out
set channel [open $::env(PICTURE_NETS)]
foreach name [split [string trim [read $channel]] \n] {
    gui::highlight_net $name
}
close $channel
save_image -width 1600 -area $::env(PICTURE_AREA) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_PNG)

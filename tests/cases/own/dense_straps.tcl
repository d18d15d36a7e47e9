# a layout with a supply strap every 2.16 um on M6 and on M7, over a third of their tracks
source scripts/own/load_layout.tcl
set block [load_design def]

set net [$block findNet VDD]
set wire [odb::dbSWire_create $net ROUTED]
set die [$block getDieArea]
set width 544
set pitch 2160
foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set span [expr {$horizontal ? [$die yMax] : [$die xMax]}]
    for {set place $pitch} {$place + $width < $span} {incr place $pitch} {
        if {$horizontal} {
            odb::dbSBox_create $wire $layer [$die xMin] $place [$die xMax] [expr {$place + $width}] STRIPE
        } else {
            odb::dbSBox_create $wire $layer $place [$die yMin] [expr {$place + $width}] [$die yMax] STRIPE
        }
    }
}
puts "case: straps added on M6 and M7"
write_def $::env(OWN_CASE_DEF)

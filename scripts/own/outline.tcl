source [file dirname [info script]]/load_layout.tcl
set block [load_design def]

proc um {value} { expr {$value / $::dbu} }
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
    set width [um [$box dx]]
    set height [um [$box dy]]
    puts [format "%s: %.3f x %.3f um, %.1f um2" $name $width $height [expr {$width * $height}]]
}

# cells, taps and macros over the core; fill and decap cells are left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$core_area <= 0.0 || $macro_area <= 0.0} { error "no core area or no macros" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# the die is the outline: 1.6:1 with its long axis west to east, to 1%
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "FIGURE utilization_pct %.1f" $utilization]
puts [format "FIGURE aspect_ratio %.3f" $aspect]
# the floor is 52%, at which the first outline was fixed, or the part's own floor where it gives one
set floor 52.0
if {[info exists ::env(OWN_UTILIZATION_MIN)] && $::env(OWN_UTILIZATION_MIN) ne ""} {
    set floor $::env(OWN_UTILIZATION_MIN)
    if {![string is double -strict $floor]} { error "OWN_UTILIZATION_MIN is not a number: $floor" }
}
set faults {}
if {$utilization < $floor} {
    lappend faults [format "utilization %.1f%% is below the %.0f%% floor of this outline" $utilization $floor]
}
if {abs($aspect / 1.6 - 1.0) > 0.01} {
    lappend faults [format "die aspect ratio %.3f is not 1.6 to 1%%" $aspect]
}
if {[llength $faults]} {
    puts "FAIL [join $faults {, and }]"
    exit 1
}
puts [format "PASS utilization %.1f%%, at least the %.0f%% floor of this outline, die 1.6:1 west to east" $utilization $floor]

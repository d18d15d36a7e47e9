source [file dirname [info script]]/load_layout.tcl
set block [load_design def]

# every standard cell that carries logic; taps, fill and decap cells would only dilute the share
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {![string match *_ASAP7_75t_* [$master getName]]} { error "[$inst getName] is a [$master getName], not a kit cell" }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {!$cells} { error "no standard cells found" }

set share [expr {100.0 * $slvt / $cells}]
puts "$slvt of $cells standard cells are SLVT"
result slvt_pct [format %.2f $share] [expr {$share <= 28.0}] [format "SLVT share %.2f%%, limit 28%%" $share]

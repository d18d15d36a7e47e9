# a layout with every second logic cell taken out, which leaves the core under 52% full
source scripts/own/load_layout.tcl
set block [load_design def]

set index 0
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    if {[incr index] % 2} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "case: $removed cells taken out"
write_def $::env(OWN_CASE_DEF)

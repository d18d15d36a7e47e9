# a layout in which every third RVT cell is turned into its SLVT twin
source scripts/own/load_layout.tcl
set block [load_design def]

set db [ord::get_db]
set index 0
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] || [physical_only [$inst getMaster]]} continue
    if {[incr index] % 3} continue
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
}
puts "case: $swapped cells turned SLVT"
write_def $::env(OWN_CASE_DEF)

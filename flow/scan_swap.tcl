source flow/load.tcl
load_stage 2_1_floorplan

# every DFFHQN becomes the SDFH of its size and threshold, its scan enable on the scan_en port
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $name {SDFH\1} twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no scan twin $twin for [$inst getName]" }
    set scan [odb::dbInst_create $block $master "[$inst getName]__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    set original [$inst getName]
    odb::dbInst_destroy $inst
    $scan rename $original
    incr swapped
}
puts "scan swap: $swapped flops"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} { error "$left flops have no scan twin" }
save_stage 2_2_scan_swap

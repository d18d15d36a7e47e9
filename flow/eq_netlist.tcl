source flow/load.tcl
if {[info exists ::env(EQ_DB)]} {
    read_db $::env(EQ_DB)
} else {
    read_db $build/3_3_repair.odb
}

# functional netlist for the equivalence check, without the well taps and fill
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} { odb::dbInst_destroy $inst }
}
write_verilog $::env(EQ_NETLIST)

source flow/load.tcl
read_db $build/3_3_repair.odb

# functional netlist for the equivalence check, without the well taps
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
write_verilog $::env(EQ_NETLIST)

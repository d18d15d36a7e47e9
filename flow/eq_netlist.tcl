source flow/load.tcl
read_db $build/3_3_repair.odb

# functional view for the equivalence check: no well taps, no scan outputs
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $::env(EQ_NETLIST)

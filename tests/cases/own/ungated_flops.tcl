# a netlist in which every clock gate is passed over, so no flop is gated
source scripts/own/load_layout.tcl
set block [load_design netlist]

set bypassed 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    set gated [[$inst findITerm GCLK] getNet]
    if {$clock eq "NULL" || $gated eq "NULL"} continue
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $clock
    }
    incr bypassed
}
if {!$bypassed} { error "no clock gate found" }
puts "case: $bypassed clock gates passed over"
write_verilog $::env(OWN_CASE_NETLIST)

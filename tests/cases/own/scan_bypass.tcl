# a netlist in which one flop of a chain is passed over, while the layout still lists it
source scripts/own/load_layout.tcl
set block [load_design netlist]

set done 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set scan_input [[$inst findITerm SI] getNet]
    if {$scan_input eq "NULL"} continue
    foreach iterm [$scan_input getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match SDFH* [[$driver getMaster] getName]]} continue
        set earlier [[$driver findITerm SI] getNet]
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $earlier
        puts "case: [$inst getName] now shifts from the scan input of [$driver getName]"
        set done 1
        break
    }
    if {$done} break
}
if {!$done} { error "no flop follows another directly in a chain" }
write_verilog $::env(OWN_CASE_NETLIST)

# a layout in which the scan-in port gate of chain 0 takes scan_mode through one inverter, so it
# closes in scan mode: the chain must not be traced through it
source scripts/own/load_layout.tcl
set block [load_design def]

set gate [$block findInst scan_in_gate_0]
if {$gate eq "NULL"} { error "no port gate scan_in_gate_0" }
set mode_pin "NULL"
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne [[[$block findBTerm scan_in\[0\]] getNet] getName]} {
        set mode_pin $iterm
    }
}
# the input that is not on the port's net is the gate's mode input
if {$mode_pin eq "NULL"} { error "scan_in_gate_0 has no second input" }
set mode_net [$mode_pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] case_mode_inverter]
set inverted [odb::dbNet_create $block case_mode_inverted]
[$inverter findITerm A] connect $mode_net
[$inverter findITerm Y] connect $inverted
$mode_pin disconnect
$mode_pin connect $inverted
puts "case: scan_in_gate_0 [[$mode_pin getMTerm] getName] now on an inverted [$mode_net getName]"
write_def $::env(OWN_CASE_DEF)

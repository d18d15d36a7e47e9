# a netlist in which s_axi_bvalid comes from a flop that no reset reaches
source scripts/own/load_layout.tcl
set block [load_design netlist]

set port_net [[$block findBTerm s_axi_bvalid] getNet]
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
}
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] case_unreset_flop]
set loop [odb::dbNet_create $block case_unreset_loop]
[$flop findITerm CLK] connect [[$block findBTerm clk_cfg] getNet]
[$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
[$flop findITerm D] connect $loop
[$flop findITerm SI] connect $loop
[$flop findITerm QN] connect $loop
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] case_unreset_buffer]
[$buffer findITerm A] connect $loop
[$buffer findITerm Y] connect $port_net
puts "case: s_axi_bvalid driven by [$flop getName], which has no reset"
write_verilog $::env(OWN_CASE_NETLIST)

source flow/load.tcl
read_db $::env(ECO_START_DB)
set eco $::env(ECO_DIR)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return $pin }
    }
    error "net [$net getName] has no driver"
}

proc microns {inst} {
    lmap value [$inst getLocation] {expr {$value / 1000.0}}
}

# the port signal: back from ing_ready through its buffers to the gate that computes it
set port_net [[$block findBTerm ing_ready] getNet]
set open_driver [driver_of $port_net]
while {[string match BUF* [[[$open_driver getInst] getMaster] getName]]} {
    set open_driver [driver_of [[[$open_driver getInst] findITerm A] getNet]]
}
set open_gate [$open_driver getInst]
set open_net [$open_driver getNet]
if {[llength [$open_net getITerms]] != 2} {
    error "the port signal [$open_net getName] has [expr {[llength [$open_net getITerms]] - 1}] loads, expected one buffer"
}
puts "port signal: [$open_gate getName] [[$open_gate getMaster] getName] at [microns $open_gate] um drives [$open_net getName]"

# The CONTROL register is a scan flop with QN alone, so its own net carries ENABLE inverted. The
# net after its inverter runs on M6 and M7, and a new sink there would reroute it whole.
set control [$block findInst {u_regs.control_value$_DFF_P_}]
if {$control eq "NULL"} { error "no CONTROL register" }
set enable_n_net [[$control findITerm QN] getNet]
foreach pin [$enable_n_net getITerms] {
    if {[$pin isInputSignal] && [string match INV* [[[$pin getInst] getMaster] getName]]} {
        set enable_net [[[$pin getInst] findITerm Y] getNet]
    }
}
puts "ENABLE: [$control getName] at [microns $control] um, QN on [$enable_n_net getName], inverted on [$enable_net getName]"

# the spare group nearest the port signal's gate
lassign [$open_gate getLocation] open_x open_y
set group ""
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+_\d+)_nor2_0$} [$inst getName] -> name]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $open_x) + abs($y - $open_y)}]
    if {$group eq "" || $distance < $best} {
        set group $name
        set best $distance
    }
}
set gate [$block findInst spare_${group}_nor2_0]
set inverter [$block findInst spare_${group}_inv_0]
set tie_net [[$gate findITerm A] getNet]
foreach inst [list $gate $inverter] {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne $tie_net} { error "[$inst getName] is not free" }
    }
    if {[[$inst findITerm Y] getNet] ne "NULL"} { error "[$inst getName] already drives a net" }
}
puts "spare group $group, [expr {$best / 1000.0}] um from the port signal's gate"

# port_open = ~(~port_open_ungated | ~ENABLE), on the old net and its buffer; the spares are
# held dont_touch, which is lifted for the edit alone
$gate setDoNotTouch 0
$inverter setDoNotTouch 0
$tie_net setDoNotTouch 0
set ungated [odb::dbNet_create $block eco_port_open_ungated]
set closed [odb::dbNet_create $block eco_port_closed]
$open_driver disconnect
$open_driver connect $ungated
[$inverter findITerm A] disconnect
[$inverter findITerm A] connect $ungated
[$inverter findITerm Y] connect $closed
[$gate findITerm A] disconnect
[$gate findITerm B] disconnect
[$gate findITerm A] connect $closed
[$gate findITerm B] connect $enable_n_net
[$gate findITerm Y] connect $open_net
$gate setDoNotTouch 1
$inverter setDoNotTouch 1
$tie_net setDoNotTouch 1
puts "gate: [$gate getName] (A [$closed getName], B [$enable_n_net getName], Y [$open_net getName]),\
    [$inverter getName] (A [$ungated getName], Y [$closed getName])"

# the changed nets lose their wires, and nothing else changes
set changed [list $open_net $ungated $closed $enable_n_net $tie_net]
foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $eco/changed_nets.txt w]
puts $channel [join [lmap net $changed {$net getName}] \n]
close $channel
set channel [open $eco/spares_used.txt w]
puts $channel "[$gate getName]\n[$inverter getName]"
close $channel
puts "changed nets: [join [lmap net $changed {$net getName}] {, }]"

write_def $eco/6_1_edit.def

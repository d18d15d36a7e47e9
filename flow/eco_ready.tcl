set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
load_stage 6_final
source $::env(STACK_DIR)/fastroute.tcl
set eco $::env(ECO_DIR)
set block [ord::get_db_block]

proc instance {pattern} {
    set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} { error "[llength $found] instances match $pattern" }
    [ord::get_db_block] findInst [lindex $found 0]
}

proc master_of {iterm} {
    [[$iterm getInst] getMaster] getName
}

# the ready flip-flop and the inverter after it, which drives the port's buffer and the write enable
set ready_flop [instance {u_queue.ready$*}]
set inverters {}
foreach load [[[$ready_flop findITerm QN] getNet] getITerms] {
    if {[$load isInputSignal] && [string match INV* [master_of $load]]} { lappend inverters [$load getInst] }
}
if {[llength $inverters] != 1} { error "the ready flip-flop drives [llength $inverters] inverters" }
set ready_inverter [lindex $inverters 0]
set ready_net [[$ready_inverter findITerm Y] getNet]

set port_net [[$block findBTerm ing_ready] getNet]
set port_driver {}
foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} { set port_driver [$pin getInst] }
}
if {$port_driver eq "" || [[[$port_driver findITerm A] getNet] getName] ne [$ready_net getName]} {
    error "ing_ready is not buffered from the net [$ready_net getName]"
}
puts "ready: [$ready_flop getName] -> [$ready_inverter getName] -> [$ready_net getName] -> [$port_driver getName] -> ing_ready"

# The capture's inverted output, and every net that buffers or inverts it back to that sense, can
# feed the gate. The one with a pin nearest the inverter needs the shortest new wire.
set capture_flop [instance {u_reset.core_capture$*}]
set origin [$ready_inverter getLocation]
set front [list [[$capture_flop findITerm QN] getNet] 0]
set best {}
for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach {net inverted} $front {
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {!$inverted} {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
                if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
            }
            if {![$pin isInputSignal]} continue
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} { lappend next [[$inst findITerm Y] getNet] $inverted }
            if {[string match INV* $master]} { lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}] }
        }
    }
    set front $next
}
set capture_net [lindex $best 0]
puts "inverted capture: [$capture_net getName], nearest pin [expr {[lindex $best 1] / 1000.0}] um from the inverter"

# edits from here on are routed incrementally
remove_fillers
global_route -start_incremental

# ing_ready = ready & ~capture, on the inverter's output net and all its loads
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] eco_ready_gate]
set ungated [odb::dbNet_create $block eco_ready_ungated]
set inverter_output [$ready_inverter findITerm Y]
$inverter_output disconnect
$inverter_output connect $ungated
[$gate findITerm A] connect $ungated
[$gate findITerm B] connect $capture_net
[$gate findITerm Y] connect $ready_net
global_connect

# the new gate goes into free sites next to the inverter, and no placed cell moves
set placed {}
foreach inst [$block getInsts] {
    if {$inst eq $gate || [$inst getPlacementStatus] ne "PLACED"} continue
    lappend placed $inst [$inst getLocation]
    $inst setPlacementStatus LOCKED
}
$gate setLocation {*}$origin
$gate setPlacementStatus PLACED
detailed_placement
foreach {inst location} $placed {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} { error "[$inst getName] moved" }
}
puts "gate: [$gate getName] [[$gate getMaster] getName] at [lmap v [$gate getLocation] {expr {$v / 1000.0}}] um"

# route the nets whose pins changed
foreach net [list $ready_net $ungated $capture_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $eco/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
set channel [open $eco/eco_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $eco/eco_route_antenna.rpt]

# fill back, and the checks of the final stage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
check_macros
check_supplies

write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog $eco/6_final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco/6_final.spef
read_spef $eco/6_final.spef
report_clock_skew -digits 1
foreach corner $corners {
    report_checks -corner $corner -through [get_pins eco_ready_gate/Y] -path_delay max -format full_clock_expanded -digits 1
    report_checks -corner $corner -through [get_pins eco_ready_gate/Y] -path_delay min -format full_clock_expanded -digits 1
}
report_corners 6_final_eco $corners "drc $violations antenna $antennas"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $eco/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $eco/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/6_final_electrical.rpt
if {$violations || $antennas} { error "the change left $violations routing and $antennas antenna violations" }

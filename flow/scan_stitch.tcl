source flow/load.tcl
load_stage 3_1_place

set block [ord::get_db_block]
set db [ord::get_db]

# the clock port behind a net, through buffers, inverters and clock gates
proc clock_port {net} {
    global port_of
    set start $net
    while {![info exists port_of([$net getName])]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port_of([$net getName]) [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "clock net [$start getName] has no source" }
        set inst [$driver getInst]
        set source [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $source]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock of [$start getName] ends at [$inst getName]"
        }
        set net [$input getNet]
    }
    set port_of([$start getName]) $port_of([$net getName])
}

# serpentine through bands 5 um high: down the west half, back up the east half
proc chain_order {flops} {
    set sorted [lsort -real -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set order {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] direction {down up} {
        set bands {}
        foreach flop $part {
            dict lappend bands [expr {int(floor([lindex $flop 2] / 5.0))}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set turn 0
        foreach key $keys {
            set row [lsort -real -index 1 [dict get $bands $key]]
            if {$turn % 2} { set row [lreverse $row] }
            lappend order {*}$row
            incr turn
        }
    }
    return $order
}

# scan flops by clock domain, each as {inst x y}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend domains $clock [list $inst $x $y]
}
if {[lsort [dict keys $domains]] ne {clk_cfg clk_core}} {
    error "scan flops on clocks [dict keys $domains], expected clk_core and clk_cfg"
}

# the flop nearest a scan port, taken out of the list in flops_var
proc take_nearest {flops_var port} {
    upvar $flops_var flops
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best 0
    set best_distance Inf
    set index 0
    foreach flop $flops {
        set distance [expr {abs([lindex $flop 1] - $px) + abs([lindex $flop 2] - $py)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    return $flop
}

# seven chains over clk_core in strips from west to east, one chain over clk_cfg
# each chain starts and ends at the flops nearest its ports
set core_flops [lsort -real -index 1 [dict get $domains clk_core]]
set total [llength $core_flops]
set members {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend members [lrange $core_flops [expr {$chain * $total / 7}] [expr {($chain + 1) * $total / 7 - 1}]]
}
lappend members [dict get $domains clk_cfg]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $members $chain]
    set head [take_nearest flops "scan_in\[$chain\]"]
    set tail [take_nearest flops "scan_out\[$chain\]"]
    lappend chains [list $head {*}[chain_order $flops] $tail]
}

# scan_in through a gate to the first SI, QN to the next SI, the last QN through a gate to scan_out
# the gates hold the scan ports still while scan_mode is low, so that the functional mode has
# no path between them and the clk_core chains
set gate [$db findMaster AND2x2_ASAP7_75t_R]
set test_mode [[$block findBTerm scan_mode] getNet]
proc place_by {inst bterm} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [[ord::get_db_block] getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2 * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
for {set chain 0} {$chain < 8} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set in_net [$input getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $input connect $in_net
    }
    set head [odb::dbInst_create $block $gate "scan_in_gate_$chain"]
    set net [odb::dbNet_create $block "scan_in_gated_$chain"]
    [$head findITerm A] connect $in_net
    [$head findITerm B] connect $test_mode
    [$head findITerm Y] connect $net
    place_by $head $input
    foreach flop [lindex $chains $chain] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
            [$inst findITerm QN] connect $net
        }
    }
    set out_net [$output getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set old [$iterm getInst]
        $iterm disconnect
        if {![llength [lsearch -all -not [lmap pin [$old getITerms] {expr {[$pin isOutputSignal] ? [$pin getNet] : "NULL"}}] NULL]]} {
            odb::dbInst_destroy $old
        }
    }
    set tail [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
    [$tail findITerm A] connect $net
    [$tail findITerm B] connect $test_mode
    [$tail findITerm Y] connect $out_net
    place_by $tail $output
    puts "scan chain $chain: [llength [lindex $chains $chain]] flops"
}

# constant drivers that lost their last load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} { incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}] }
    }
    if {!$loads} { odb::dbInst_destroy $inst }
}

global_connect
check_endpoints
save_stage 3_2_scan_stitch

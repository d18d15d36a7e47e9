set corners {SS FF}
source flow/load.tcl
load_stage 3_3_repair
source $::env(STACK_DIR)/fastroute.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the platform's clock wire estimate is M1-like, while the tree is routed on M4 and up
set_wire_rc -clock -layer M5

# sram clock pins come off before the tree, because the tree builder would give the
# macros a tree of their own that arrives well before the registers. Where a clock gate of its
# own drives the macro, the gate's clock pin comes off instead.
proc sram_gate {pin} {
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICGx8DC* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate [sram_gate $pin]
    set sink [expr {$gate eq "" ? $pin : [$gate findITerm CLK]}]
    lappend macro_clocks $inst $gate [[$sink getNet] getName]
    $sink disconnect
}

# clock trees for clk_core and clk_cfg
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_cells -root_buf BUFx16f_ASAP7_75t_L \
    -max_skew [setting TREE_MAX_SKEW 30] -max_slew 50 -sink_clustering_size [setting TREE_CLUSTER_SIZE 20] \
    -sink_clustering_max_diameter [setting TREE_CLUSTER_DIAMETER 40]

# the net that a tree net started from, through tree buffers; empty behind a clock gate
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# leaf nets of the trees: buffered from a clock port, with scan flops or clock gates on them
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[string match {[SI][DC][FG]*} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers} continue
    set root [tree_root $net]
    if {$root ne ""} { lappend leaves $net $root [centre [[$inst findITerm Y] getBBox]] }
}

# each sram clock pin gets a buffer of its own at its pin, on the input of the nearest leaf
# buffer of its tree, so that it arrives with the registers and no register leaf carries it.
# A gated sram's gate takes the place of that buffer.
set count 0
set gated {}
foreach {inst gate source} $macro_clocks {
    set pin [$inst findITerm clk]
    lassign [centre [$pin getBBox]] px py
    set best ""
    set best_distance Inf
    foreach {net root place} $leaves {
        if {$root ne $source} continue
        lassign $place x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf of the $source tree for [$inst getName]" }
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} { set leaf [$iterm getInst] }
    }
    set box [$inst getBBox]
    set x [expr {$px - [$box xMin] < [$box xMax] - $px ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
    set y [expr {min($py, [[$block getCoreArea] yMax] - $dbu)}]
    if {$gate ne ""} {
        [$gate findITerm CLK] connect [[$leaf findITerm A] getNet]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend gated $inst $gate $leaf
        puts [format "sram clock: %s through %s from %s, %.1f um away" [$inst getName] [$gate getName] \
            [$leaf getName] [expr {$best_distance / double($dbu)}]]
        continue
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$count]
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "sram clock: %s from %s, %.1f um away" [$inst getName] [$leaf getName] [expr {$best_distance / double($dbu)}]]
    incr count
}
global_connect
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_cfg has a small tree and would reach its registers well before clk_core, although both
# rise together at the ports. Every path from the configuration registers into the pipeline
# would then need hold cells, so its root is delayed to the mean register latency of clk_core.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} continue
        # spare flops stay behind closed gates
        if {[string match spare_* [get_full_name $register]]} continue
        foreach pin [get_pins -of_objects $register -filter "is_clock == 1"] {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    expr {$total / $count}
}
# a delay of whole buffers at a port's root net, placed at the first cell on that net
proc delay_root {port} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set root [[$block findBTerm $port] getNet]
    set root_box [[lindex [lmap iterm [$root getITerms] {$iterm getInst}] 0] getBBox]
    insert_buffer -net [$root getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]] \
        -buffer_name ${port}_delay -net_name ${port}_delayed
    estimate_parasitics -placement
}

# A gated sram's gate moves to the tree net near its macro that arrives earlier than the
# registers by the gate's insertion, since the leaf input that it starts on arrives up to
# 110 ps early where the leaf drives a long net.
proc arrival {pin} {
    get_property [sta::find_pin $pin] arrival_max_rise
}
if {[llength $gated]} {
    set tree_nets {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        if {[tree_root $net] ne "clk_core"} continue
        lappend tree_nets $net [$inst getName] [centre [$output getBBox]]
    }
    set registers [mean_latency clk_core]
    foreach {inst gate leaf} $gated {
        set name [$gate getName]
        set insertion [expr {[arrival $name/GCLK] - [arrival $name/CLK]}]
        set target [expr {$registers - $insertion}]
        lassign [centre [[$gate findITerm CLK] getBBox]] gx gy
        set best ""
        set best_cost Inf
        foreach {net driver place} $tree_nets {
            lassign $place x y
            set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double($dbu)}]
            if {$distance > [setting SRAM_GATE_REACH 60]} continue
            set cost [expr {abs([arrival $driver/Y] + 0.3 * $distance - $target)}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        if {$best ne ""} {
            set clock_pin [$gate findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $best
        }
    }
    estimate_parasitics -placement
    foreach {inst gate leaf} $gated {
        set name [$gate getName]
        puts [format "sram gate: %s on %s, insertion %.1f ps, macro clock %.1f ps against %.1f ps of the registers" \
            $name [[[$gate findITerm CLK] getNet] getName] [expr {[arrival $name/GCLK] - [arrival $name/CLK]}] \
            [arrival [$inst getName]/clk] [mean_latency clk_core]]
    }
}

# A grade that drops into the place of another keeps its mean register latency of clk_core,
# which the top balances its tree to: when the tree comes out short of the setting, the root
# is delayed by whole buffers up to it. Without the setting, the tree stands as built.
set core_latency [setting TREE_CORE_LATENCY ""]
if {$core_latency ne ""} {
    set core_delays 0
    while {[mean_latency clk_core] < $core_latency - 5.0 && $core_delays < 12} {
        delay_root clk_core
        incr core_delays
    }
    puts [format "clk_core: %d delay buffers, mean register latency %.1f ps, set to %.1f ps" \
        $core_delays [mean_latency clk_core] $core_latency]
}

set delays 0
set cfg_latency [setting TREE_CFG_LATENCY ""]
if {$cfg_latency eq ""} {
    while {[mean_latency clk_core] - [mean_latency clk_cfg] > 10.0 && $delays < 12} {
        delay_root clk_cfg
        incr delays
    }
} else {
    # held to the part replaced instead: whole buffers while the next one, by the step of the one
    # before, brings clk_cfg nearer to the setting
    set step 0.0
    while {$delays < 12} {
        set before [mean_latency clk_cfg]
        if {$step == 0.0 ? $before >= $cfg_latency : abs($cfg_latency - $before - $step) >= abs($cfg_latency - $before)} break
        delay_root clk_cfg
        incr delays
        set step [expr {[mean_latency clk_cfg] - $before}]
    }

    # the buffer at the port in the flavour and size that lands nearest to the setting, since one
    # buffer is a step of 20 to 26 ps
    set port_loads [lmap iterm [[[$block findBTerm clk_cfg] getNet] getITerms] {[$iterm getInst] getName}]
    set buffer [$block findInst [lsearch -inline -glob $port_loads clk_cfg_delay*]]
    if {$buffer ne "NULL"} {
        set best [[$buffer getMaster] getName]
        set best_gap [expr {abs($cfg_latency - [mean_latency clk_cfg])}]
        foreach master {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL} {
            $buffer swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set gap [expr {abs($cfg_latency - [mean_latency clk_cfg])}]
            if {$gap < $best_gap} {
                set best $master
                set best_gap $gap
            }
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
        puts "clk_cfg: [$buffer getName] as $best"
    }
}
puts [format "clk_cfg: %d delay buffers, mean register latency %.1f ps against %.1f ps of clk_core" \
    $delays [mean_latency clk_cfg] [mean_latency clk_core]]
detailed_placement
source flow/scan_enable.tcl
detailed_placement
estimate_parasitics -placement

# setup at the slow corner, hold at the slow and the fast one
repair_design
repair_timing -setup -setup_margin [setting TREE_SETUP_MARGIN 90]
repair_timing -hold -hold_margin [setting HOLD_MARGIN 20] -setup_margin [setting TREE_SETUP_MARGIN 90]
repair_shift_hold [setting HOLD_MARGIN 20]
detailed_placement
check_placement

check_macros
check_supplies
check_endpoints
report_clock_skew -digits 1
report_corners 4_1_cts $corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build/4_1_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/4_1_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/4_1_cts_electrical.rpt
save_stage 4_1_cts

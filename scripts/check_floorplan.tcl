# run by the layout tool: holds the placed design to the floorplan and scan targets
read_lef $::env(STACK_DIR)/tech_7m.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(BUILD_DIR)/3_3_repair.odb
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc um {value} { expr {$value / $::dbu} }

# a part with its own outline gives its channel and placed utilization ranges as low:high
proc range_of {name default} {
    if {[info exists ::env(FLOW_$name)] && $::env(FLOW_$name) ne ""} {
        puts "setting $name $::env(FLOW_$name) (default [join $default :])"
        return [split $::env(FLOW_$name) :]
    }
    return $default
}
lassign [range_of FLOORPLAN_UTILIZATION {50.0 65.0}] utilization_low utilization_high
lassign [range_of FLOORPLAN_CHANNEL {28.0 34.0}] channel_low channel_high

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
puts [format "figure outline die %.3f x %.3f um, core %.3f x %.3f um, aspect %.3f" \
    $die_width $die_height $core_width $core_height $aspect]
if {abs($aspect - 1.6) > 0.016} { fail [format "die aspect ratio %.3f is not 1.6" $aspect] }
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "figure utilization %.1f%% (cells %.1f um2, macros %.1f um2)" $utilization $cell_area $macro_area]
if {$utilization < $utilization_low || $utilization > $utilization_high} {
    fail [format "utilization %.1f%% lies outside %s to %s%%" $utilization $utilization_low $utilization_high]
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "figure slvt %.1f%% of %d instances" $slvt_share $cells]
if {$slvt_share > 28.0} { fail [format "SLVT share %.1f%% is over 28%%" $slvt_share] }

# macros: one row on the south edge in data-flow order, pin edges facing in pairs
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set banks [macros_of fakeram_256x64]
set ways [macros_of fakeram_256x128]
if {[llength $banks] != 4 || [llength $ways] != 4} {
    fail "expected four banks and four ways, found [llength $banks] and [llength $ways]"
} else {
    set expected {MY MY R0 R0 MY R0 MY R0}
    set row [concat $banks $ways]
    foreach inst $row orient $expected {
        if {[$inst getOrient] ne $orient} { fail "[$inst getName] is [$inst getOrient], expected $orient" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { fail "[$inst getName] is not fixed" }
    }
    foreach inst [list [lindex $banks 0] [lindex $banks 2] {*}$ways] {
        if {[[$inst getBBox] yMin] != [$core yMin]} { fail "[$inst getName] is off the south edge" }
    }
    foreach {lower upper} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
        # the floorplan leaves a routing gap of a few rows between the two banks of a column
        set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        if {$gap < 0 || $gap > 3.0 || [[$upper getBBox] xMin] != [[$lower getBBox] xMin]} {
            fail "[$upper getName] is not stacked on [$lower getName]"
        }
    }
    set order [list [lindex $banks 0] [lindex $banks 2] {*}$ways]
    for {set index 1} {$index < [llength $order]} {incr index} {
        if {[[[lindex $order $index] getBBox] xMin] <= [[[lindex $order [expr {$index - 1}]] getBBox] xMax]} {
            fail "[[lindex $order $index] getName] is not east of [[lindex $order [expr {$index - 1}]] getName]"
        }
    }
    foreach {west east} [list [lindex $banks 0] [lindex $banks 2] {*}$ways] {
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        puts [format "figure channel %s to %s %.2f um" [$west getName] [$east getName] $channel]
        if {$channel < $channel_low || $channel > $channel_high} {
            fail [format "channel of %.2f um lies outside %s to %s um" $channel $channel_low $channel_high]
        }
    }
}

# keep-outs: a blockage round every macro, and no cell inside it
set halos {}
foreach blockage [$block getBlockages] {
    lappend halos [$blockage getBBox]
}
foreach inst [concat $banks $ways] {
    set box [$inst getBBox]
    set covered 0
    foreach halo $halos {
        if {[$halo xMin] < [$box xMin] && [$halo yMin] <= [$box yMin] && [$halo xMax] > [$box xMax] && [$halo yMax] > [$box yMax]} {
            set covered 1
        }
    }
    if {!$covered} { fail "[$inst getName] has no keep-out" }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    foreach halo $halos {
        if {[$box xMin] < [$halo xMax] && [$halo xMin] < [$box xMax] && [$box yMin] < [$halo yMax] && [$halo yMin] < [$box yMax]} {
            fail "[$inst getName] lies in a keep-out"
            break
        }
    }
}

# pins: ingress west and egress east on M4, the rest north on M5
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted [expr {[string match ing_* $name] ? "west M4" : [string match egr_* $name] ? "east M4" : "north M5"}]
    set found ""
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : \
                [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
            set found "$side $layer"
        }
    }
    if {$found ne $wanted} { fail "pin $name is at '$found', expected '$wanted'" }
}

# supply: block pins on M7, straps on M6 and M7 within a quarter of their tracks, nothing above M7
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
        }
    }
    if {[lsort -unique $layers] ne "M7"} { fail "$name block pins are on '[lsort -unique $layers]', expected M7" }
}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set pitch [um [$layer getPitch]]
    set spacing [um [$layer getSpacing]]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set blocked 0.0
    set seen {}
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                set width [um [expr {$horizontal ? [$box yMax] - [$box yMin] : [$box xMax] - [$box xMin]}]]
                set place [expr {$horizontal ? [$box yMin] : [$box xMin]}]
                if {[dict exists $seen $place]} continue
                dict set seen $place 1
                set blocked [expr {$blocked + ceil(($width + $spacing) / $pitch)}]
            }
        }
    }
    set span [um [expr {$horizontal ? [$die dy] : [$die dx]}]]
    set share [expr {100.0 * $blocked / floor($span / $pitch)}]
    puts [format "figure straps on %s take %.1f%% of its tracks" $layer_name $share]
    if {$share > 25.0} { fail [format "straps take %.1f%% of the %s tracks" $share $layer_name] }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set layer [$via getName]
            } else {
                set layer [[$box getTechLayer] getName]
            }
            if {[regexp {M8|M9|V7|V8|Pad} $layer]} { fail "[$net getName] has a shape on $layer" }
        }
    }
}
set settings [open $::env(STACK_DIR)/fastroute.tcl]
set text [read $settings]
close $settings
if {![regexp -line {^set_routing_layers -signal M2-M7$} $text]} { fail "signals are not routed on M2 to M7" }
if {![regexp -line {^set_routing_layers -clock M4-M7$} $text]} { fail "clocks are not routed within M7" }

# scan chains: eight, each from scan_in through flops to scan_out on one clock
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFF* $master]} { fail "[$inst getName] is a flop without scan" }
}
# what a scan net reaches through repeaters and the scan port gates: SI pins and scan_out ports
proc scan_loads {net} {
    set reached {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend reached [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend reached [list flop $inst] }
            } elseif {[regexp {^(BUF|INV|HB)} $master] || [string match scan_*_gate_* [$inst getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
                }
            }
        }
    }
    return $reached
}
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set wanted [expr {$chain < 7 ? "clk_core" : "clk_cfg"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$length <= $scan_flops} {
        set reached [scan_loads $net]
        if {[llength $reached] != 1} {
            fail "chain $chain splits or stops after $length flops ([llength $reached] loads)"
            break
        }
        lassign [lindex $reached 0] kind object
        if {$kind eq "port"} {
            set ended [expr {$object eq "scan_out\[$chain\]"}]
            break
        }
        incr length
        lappend clocks [clock_port [[$object findITerm CLK] getNet]]
        set net [[$object findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    puts "figure chain $chain: $length flops on $clocks"
    if {!$ended} { fail "chain $chain does not reach scan_out\[$chain\]" }
    if {$clocks ne $wanted} { fail "chain $chain runs on '$clocks', expected $wanted" }
    incr chained $length
}
if {$chained != $scan_flops} { fail "chains hold $chained of $scan_flops scan flops" }

if {$failures} {
    puts "fail: $failures floorplan and scan faults"
    exit 1
}
puts "pass: floorplan and scan targets hold"

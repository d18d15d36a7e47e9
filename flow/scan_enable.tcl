# scan enable tree, planned by region from the placed loads: leaves of at most 20 loads within
# 20 um, then levels of at most 6 buffers, up to one at the port. It is built after the clock
# tree, which moves the clock gates, and repairs leave it alone: they skip the port, which is
# held by case analysis, and would leave the net as placement buffered it, one deep chain.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc load_place {iterm} {
    set box [[$iterm getInst] getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# split by the median of the longer side until each group is small and near
proc split_loads {loads count span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $count && max($width, $height) <= $span} { return [list $loads] }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [split_loads [lrange $sorted $half end] $count $span]
}

proc drive_groups {net groups master level} {
    set block [ord::get_db_block]
    set inputs {}
    set index 0
    foreach group $groups {
        set name scan_en_l${level}_$index
        set buffer [odb::dbInst_create $block $master $name]
        set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group])}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block scan_en_net_l${level}_$index]
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        lappend ::scan_enable_tree $buffer $branch
        lappend inputs [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $inputs
}

# the loads behind the buffers and inverter pairs that timing-driven placement gave the net; repair
# may take a clock inverter (CKINVDC) for one of the pair
proc enable_loads {net parity} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINVDC)x} [[$inst getMaster] getName] - kind]} {
            set next [[$inst findITerm Y] getNet]
            lappend ::placed_tree $inst $next
            set loads [concat $loads [enable_loads $next [expr {$parity ^ ($kind ne "BUF")}]]]
        } elseif {$parity} {
            error "[$inst getName] takes the scan enable inverted"
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set placed_tree {}
set enable_pins [enable_loads $scan_enable 0]
foreach iterm $enable_pins {
    $iterm disconnect
    $iterm connect $scan_enable
}
foreach {inst net} $placed_tree {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable: [llength $enable_pins] loads, [expr {[llength $placed_tree] / 2}] placement buffers removed"
set loads [lmap iterm $enable_pins {load_place $iterm}]
set scan_enable_tree {}
set span [expr {20 * $dbu}]
set loads [drive_groups $scan_enable [split_loads $loads 20 $span] [$db findMaster BUFx4_ASAP7_75t_R] 1]
set level 2
while {[llength $loads] > 1} {
    set groups [split_loads $loads 6 [expr {1000 * $dbu}]]
    set loads [drive_groups $scan_enable $groups [$db findMaster BUFx8_ASAP7_75t_R] $level]
    incr level
}
foreach object [concat $scan_enable_tree $scan_enable] {
    $object setDoNotTouch 1
}
puts "scan enable tree: [expr {$level - 1}] levels"
global_connect

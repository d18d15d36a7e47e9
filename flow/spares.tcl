set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# group contents: name, cell, count and the tie that holds its inputs
set group_cells {
    nand2 NAND2x1_ASAP7_75t_R 2 high
    nor2 NOR2x1_ASAP7_75t_R 2 low
    inv INVx1_ASAP7_75t_R 3 low
    ao22 AO22x1_ASAP7_75t_R 2 low
    oa22 OA22x2_ASAP7_75t_R 2 high
    buf BUFx2_ASAP7_75t_R 1 low
}

# two rows of cells, the flop and its gate beside the ties in the lower one
set lower_row {flop_0 gate_0 tielo tiehi buf_0 inv_0 inv_1 inv_2}
set upper_row {nand2_0 nand2_1 nor2_0 nor2_1 ao22_0 ao22_1 oa22_0 oa22_1}
set master_of [dict create flop SDFHx1_ASAP7_75t_R gate ICGx1_ASAP7_75t_R \
    tielo TIELOx1_ASAP7_75t_R tiehi TIEHIx1_ASAP7_75t_R]
foreach {kind master count tie} $group_cells {
    dict set master_of $kind $master
}
proc row_width {cells} {
    set width 0
    foreach cell $cells {
        regsub {_\d+$} $cell {} kind
        incr width [[[ord::get_db] findMaster [dict get $::master_of $kind]] getWidth]
    }
    return $width
}
set group_width [expr {max([row_width $lower_row], [row_width $upper_row])}]

# keep-outs: macros and their halos
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc kept_out {x y} {
    foreach box $::keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# channels between the macros, where the keep-outs leave a gap wider than a group
set spans [lsort -integer -index 0 [lmap box $keep_outs {list [lindex $box 0] [lindex $box 2]}]]
set middles {}
set reach [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
    lassign $span x0 x1
    if {$x0 - $reach > 2 * $group_width} { lappend middles [expr {($reach + $x0) / 2.0}] }
    set reach [expr {max($reach, $x1)}]
}
if {[llength $middles] < 2} { error "spare grid: [llength $middles] channels between the macros, expected two or more" }

# Columns stand on every channel middle and evenly between them, no farther apart than the
# pitch, and go on at the outer steps until half a step from the core edges, so that the
# channels get the columns that their cells need. Rows are spread evenly over the core.
set pitch [expr {double($spare_pitch) * $dbu}]
set columns {}
foreach left [lrange $middles 0 end-1] right [lrange $middles 1 end] {
    set steps [expr {int(ceil(($right - $left) / $pitch))}]
    for {set i 0} {$i < $steps} {incr i} {
        lappend columns [expr {$left + $i * ($right - $left) / $steps}]
    }
}
lappend columns [lindex $middles end]
set west_step [expr {[lindex $columns 1] - [lindex $columns 0]}]
while {[lindex $columns 0] - [$core xMin] > $west_step / 2.0} {
    set columns [linsert $columns 0 [expr {[lindex $columns 0] - $west_step}]]
}
set east_step [expr {[lindex $columns end] - [lindex $columns end-1]}]
while {[$core xMax] - [lindex $columns end] > $east_step / 2.0} {
    lappend columns [expr {[lindex $columns end] + $east_step}]
}
set height [expr {double([$core yMax] - [$core yMin])}]
# a core whose corridor sits just above the macros takes one row more than the pitch gives
set row_count [setting SPARE_ROWS [expr {int(ceil($height / $pitch))}]]
set rows {}
for {set j 0} {$j < $row_count} {incr j} {
    lappend rows [expr {[$core yMin] + ($j + 0.5) * $height / $row_count}]
}

# taken spans of each placement row: fixed cells such as taps, and groups once placed
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend site_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# free spans of the row at y, on its sites
proc free_spans {y} {
    if {![dict exists $::site_rows $y]} { return {} }
    set blocked [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    set free {}
    foreach segment [dict get $::site_rows $y] {
        lassign $segment start end site
        set pieces [list [list $start $end]]
        foreach cut $blocked {
            lassign $cut c0 c1
            set next {}
            foreach piece $pieces {
                lassign $piece p0 p1
                if {$c1 <= $p0 || $c0 >= $p1} {
                    lappend next $piece
                    continue
                }
                if {$c0 > $p0} { lappend next [list $p0 $c0] }
                if {$c1 < $p1} { lappend next [list $c1 $p1] }
            }
            set pieces $next
        }
        foreach piece $pieces {
            lassign $piece p0 p1
            set p0 [expr {$start + int(ceil(double($p0 - $start) / $site)) * $site}]
            lappend free [list $p0 $p1 $start $site]
        }
    }
    return $free
}

# the place nearest a grid point where both rows of a group fit, as {x y distance}
proc group_place {gx gy} {
    set best {}
    set width $::group_width
    foreach y [dict keys $::site_rows] {
        set centre_y [expr {$y + $::row_height}]
        if {abs($centre_y - $gy) > 10 * $::row_height} continue
        set upper [free_spans [expr {$y + $::row_height}]]
        foreach low_span [free_spans $y] {
            lassign $low_span l0 l1 start site
            foreach high_span $upper {
                lassign $high_span h0 h1
                set x0 [expr {max($l0, $h0)}]
                set x1 [expr {min($l1, $h1)}]
                if {$x1 - $x0 < $width} continue
                set x [expr {min(max(round($gx - $width / 2.0), $x0), $x1 - $width)}]
                set x [expr {$start + (($x - $start) / $site) * $site}]
                if {$x < $x0} { incr x $site }
                if {$x + $width > $x1} continue
                set distance [expr {hypot($x + $width / 2.0 - $gx, $centre_y - $gy)}]
                if {![llength $best] || $distance < [lindex $best 2]} { set best [list $x $y $distance] }
            }
        }
    }
    return $best
}

proc row_orient {y x} {
    foreach segment [dict get $::site_rows $y] {
        lassign $segment start end site orient
        if {$x >= $start && $x < $end} { return $orient }
    }
    error "no row at $x $y"
}

# cells of one group, placed and fixed, inputs on the ties, outputs open
set clock [[$block findBTerm clk_core] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
proc spare_cell {name kind x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [dict get $::master_of $kind]] $name]
    $inst setOrient [row_orient $y $x]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
    return $inst
}

set groups 0
set cells 0
set dropped 0
set farthest 0.0
set untouchable {}
for {set column 0} {$column < [llength $columns]} {incr column} {
    for {set row 0} {$row < [llength $rows]} {incr row} {
        set gx [lindex $columns $column]
        set gy [lindex $rows $row]
        if {[kept_out $gx $gy]} {
            incr dropped
            continue
        }
        set place [group_place $gx $gy]
        if {![llength $place]} { error "spare group $column $row: no room near [expr {$gx / $dbu}] [expr {$gy / $dbu}]" }
        lassign $place x y distance
        set farthest [expr {max($farthest, $distance / $dbu)}]
        set prefix spare_${column}_${row}
        set ties [dict create]
        foreach tie {low high} {
            set net [odb::dbNet_create $block ${prefix}_$tie]
            dict set ties $tie $net
            lappend untouchable $net
        }

        set group {}
        foreach line [list $lower_row $upper_row] line_y [list $y [expr {$y + $row_height}]] {
            set cell_x $x
            foreach cell $line {
                regsub {_\d+$} $cell {} kind
                set inst [spare_cell ${prefix}_$cell $kind $cell_x $line_y]
                incr cell_x [[$inst getMaster] getWidth]
                dict set group $cell $inst
            }
        }
        [[dict get $group tielo] findITerm L] connect [dict get $ties low]
        [[dict get $group tiehi] findITerm H] connect [dict get $ties high]
        foreach {kind master count tie} $group_cells {
            for {set i 0} {$i < $count} {incr i} {
                set inst [dict get $group ${kind}_$i]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
                }
            }
        }

        # the flop sits behind a gate of its own, shut until a metal change moves ENA to the
        # high tie; the scan enable opens it, so the flop shifts in its chain like any other
        set gate [dict get $group gate_0]
        set flop [dict get $group flop_0]
        set gated [odb::dbNet_create $block ${prefix}_clock]
        [$gate findITerm CLK] connect $clock
        [$gate findITerm ENA] connect [dict get $ties low]
        [$gate findITerm SE] connect $scan_enable
        [$gate findITerm GCLK] connect $gated
        [$flop findITerm CLK] connect $gated
        [$flop findITerm D] connect [dict get $ties low]
        [$flop findITerm SE] connect $scan_enable

        # The flop and the gate stay touchable, because the scan stitch, the scan enable tree
        # and the clock tree reconnect their pins, which dont_touch refuses.
        dict for {cell inst} $group {
            if {$cell ni {flop_0 gate_0}} { lappend untouchable $inst }
        }
        incr groups
        incr cells [dict size $group]
    }
}
global_connect
foreach object $untouchable {
    $object setDoNotTouch 1
}

set instances 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} { incr instances }
}
puts [format "spares: %d groups on %d columns and %d rows at %.2f x %.2f um, %d points on macros left out" \
    $groups [llength $columns] [llength $rows] [expr {$west_step / $dbu}] [expr {$height / $row_count / $dbu}] $dropped]
puts [format "spares: %d cells with their ties, %.2f%% of %d cell instances, groups up to %.2f um from their grid points" \
    $cells [expr {100.0 * $cells / $instances}] $instances $farthest]

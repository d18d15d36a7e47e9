source flow/load.tcl
load_stage 2_3_power
source $::env(STACK_DIR)/fastroute.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round(1.08 * $dbu)}]

# The cells that serve one table way's input pins: every gate whose loads are all that way's macro
# inputs or cells already taken, from the write and address multiplexers to the clock gate and the
# last gate of its enable.
proc input_cells {macro} {
    set members [dict create]
    set front [list $macro]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} continue
                set cell [$driver getInst]
                set master [$cell getMaster]
                if {[$master isBlock] || [$master isSequential] || [dict exists $members [$cell getName]]} continue
                if {[string match TIE* [$master getName]]} continue
                set exclusive 1
                foreach load [$net getITerms] {
                    if {$load eq $driver} continue
                    set owner [$load getInst]
                    if {$owner ne $macro && ![dict exists $members [$owner getName]]} { set exclusive 0; break }
                }
                if {$exclusive} {
                    dict set members [$cell getName] $cell
                    lappend next $cell
                }
            }
        }
        set front $next
    }
    dict values $members
}

# Each way's input cells are kept on the way's side of its channel, from the macro's halo to the
# channel's middle, while the global placer runs, and every other cell is kept out of the channels.
# The buses that all four ways take (the command and walker results and the match record) then
# come down from the corridor into each channel at the write data pins, and the capture and
# forwarding cells go to the corridor above. With the capture and forwarding cells in the channels
# as well, each bus crossed over the two middle ways a second time at the read data pins, and M6
# there went over the router's reserve.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {ways\\?\[(\d)\\?\]} [$inst getName] -> way]} { error "table macro [$inst getName] has no way index" }
    lappend macros $way $inst
}
set macros [lsort -integer -stride 2 -index 0 $macros]
if {[llength $macros] != 8} { error "expected four table ways, found [expr {[llength $macros] / 2}]" }
set regions {}
foreach {west_way west east_way east} $macros {
    set west_edge [expr {[[$west getBBox] xMax] + $halo}]
    set east_edge [expr {[[$east getBBox] xMin] - $halo}]
    set middle [expr {($west_edge + $east_edge) / 2}]
    set bottom [[$block getCoreArea] yMin]
    set top [expr {[[$west getBBox] yMax]}]
    foreach way [list $west_way $east_way] macro [list $west $east] \
            x0 [list $west_edge $middle] x1 [list $middle $east_edge] {
        set region [odb::dbRegion_create $block way_$way]
        odb::dbBox_create $region $x0 $bottom $x1 $top
        set group [odb::dbGroup_create $region way_$way]
        set cells [input_cells $macro]
        foreach cell $cells { $group addInst $cell }
        lappend regions $region
        puts [format "way %d: %d cells kept in %.2f to %.2f um by %.2f um" $way [llength $cells] \
            [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {($top - $bottom) / double($dbu)}]]
    }
}

global_placement -timing_driven -density [setting PLACE_DENSITY 0.62]

# the regions bind the global placer alone, so that the legalizer, the repairs and the tree place
# new buffers anywhere
foreach region $regions {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] { $group removeInst $inst }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# each way's clock gate where the tree stage puts it, 2 um off the clock pin on the channel side,
# and the last gate of its enable beside it
foreach {way macro} $macros {
    set pin [$macro findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    if {![string match ICGx8DC* [[$gate getMaster] getName]]} { error "way $way: no clock gate on the macro's clock" }
    set box [$macro getBBox]
    set pin_box [$pin getBBox]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set py [expr {min($py, [[$block getCoreArea] yMax] - $dbu)}]
    set west [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]}]
    set gx [expr {$west ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
    $gate setLocation $gx $py
    set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "[$gate getName]: enable has no driver" }
    set enable [$driver getInst]
    set width [[$enable getMaster] getWidth]
    set gate_width [[$gate getMaster] getWidth]
    $enable setLocation [expr {$west ? $gx - $width : $gx + $gate_width}] $py
    puts "enable gate: [$enable getName] ([[$enable getMaster] getName]) beside [$gate getName]"
}

# spare cells for metal-only changes, fixed before scan stitching and repair
set spare_pitch [setting SPARE_PITCH ""]
if {$spare_pitch ne ""} { source flow/spares.tcl }

save_stage 3_1_place

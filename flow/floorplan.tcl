source flow/load.tcl
read_verilog $build/1_synth.v
link_design dce
read_constraints $::env(SDC_FUNC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# outline fixed at RTL freeze: a 1.6:1 die, long axis west to east, whose core holds the
# freeze synthesis (4,646.6 um2 of scan-inserted cells) and the macros (8,426.9 um2) at 52%
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [$master getName] {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# a part with another place at the top gives its own core
set margin 2.16
set core_width [setting CORE_WIDTH 202.176]
set core_height [setting CORE_HEIGHT 124.740]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f%% full" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(STACK_DIR)/make_tracks.tcl

# macros by master, in the order of their hierarchical names
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}
set banks [macros_of fakeram_256x64]
set ways [macros_of fakeram_256x128]
if {[llength $banks] != 4 || [llength $ways] != 4} {
    error "expected four fakeram_256x64 and four fakeram_256x128, found [llength $banks] and [llength $ways]"
}

# macro row along the south edge: banks in two facing columns, then two facing pairs of ways
# every x is on a 0.432 um step, which suits both the site and the M5 pitch
set macro_width 16.72
set bank_height 42.0
set channel 18.36
set back_gap 2.16
set halo 1.08
set step 0.432
set row_width [expr {6 * $macro_width + 3 * $channel + 2 * $back_gap}]
set spare [expr {$core_width - $row_width}]
if {$spare < 0} { error "macro row of $row_width um does not fit a core of $core_width um" }
# the channels share the width that the row leaves, one step less each for the rounding of the
# places; left as a strip at the east edge, it held no cells, while the channels hold the logic
# next to the macros' pins
set channel [expr {$channel + (floor($spare / 3.0 / $step) - 1) * $step}]
proc on_step {x} { expr {ceil($x / $::step - 1e-9) * $::step} }
set x [on_step $core_x0]
set y0 $core_y0
# a gap between the stacked banks, because pins at the top of the lower bank lose their way in otherwise
set stack_gap 2.16
set y1 [expr {$core_y0 + $bank_height + $stack_gap}]
place_macro -macro_name [lindex $banks 0] -location [list $x $y0] -orientation MY
place_macro -macro_name [lindex $banks 1] -location [list $x $y1] -orientation MY
set x [on_step [expr {$x + $macro_width + $channel}]]
place_macro -macro_name [lindex $banks 2] -location [list $x $y0] -orientation R0
place_macro -macro_name [lindex $banks 3] -location [list $x $y1] -orientation R0
foreach {west east} $ways {
    set x [on_step [expr {$x + $macro_width + $back_gap}]]
    place_macro -macro_name $west -location [list $x $y0] -orientation MY
    set x [on_step [expr {$x + $macro_width + $channel}]]
    place_macro -macro_name $east -location [list $x $y0] -orientation R0
}

# keep-outs: a halo round every macro, which also fills the gaps between back-to-back macros
set macro_top 0
foreach name [concat $banks $ways] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($halo * $dbu)}] [expr {[$box yMin] - round($halo * $dbu)}] \
        [expr {[$box xMax] + round($halo * $dbu)}] [expr {[$box yMax] + round($halo * $dbu)}]
    set macro_top [expr {max($macro_top, [$box yMax] / double($dbu))}]
}

# pins: ingress west and egress east on M4 above the macros, the rest north on M5
# A layout that replaces another in place takes that layout's pins from a table (name, layer,
# centre and size in um), since the pin placer would put them elsewhere for another netlist.
set pin_table [setting PIN_TABLE ""]
set corridor_low [expr {ceil($macro_top + 4.0)}]
set die_top [expr {$core_y1 + $margin}]
set ingress [get_ports ing_*]
set egress [get_ports egr_*]
set_io_pin_constraint -pin_names $ingress -region left:$corridor_low-[expr {$die_top - 4.0}]
set_io_pin_constraint -pin_names $egress -region right:$corridor_low-[expr {$die_top - 4.0}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set_io_pin_constraint -pin_names [get_ports clk_*] -region top:[expr {$middle - 4.0}]-[expr {$middle + 4.0}]
set strip [expr {$core_width / 7.0}]
for {set chain 0} {$chain < 7} {incr chain} {
    set low [expr {$core_x0 + $chain * $strip + 2.0}]
    set high [expr {$core_x0 + ($chain + 1) * $strip - 2.0}]
    set_io_pin_constraint -pin_names [get_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] -region top:$low-$high
}
set_io_pin_constraint -pin_names [get_ports {s_axi_* rst_* scan_en scan_mode scan_in[7] scan_out[7]}] -region top:*
if {$pin_table eq ""} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4.0
} else {
    set channel [open $pin_table]
    set placed 0
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign $line name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -placed_status
        incr placed
    }
    close $channel
    puts "pins: $placed placed from $pin_table"
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pin [$bterm getName] is not in $pin_table" }
    }
}

check_macros
save_stage 2_1_floorplan

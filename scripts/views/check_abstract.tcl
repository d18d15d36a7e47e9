read_lef $::env(STACK_DIR)/tech_7m.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_db $::env(BUILD_DIR)/6_final.odb
set abstract $::env(VIEW_LEF)
if {![file readable $abstract]} { error "missing abstract $abstract" }
read_lef $abstract

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster dce]
if {$master eq "NULL"} { error "$abstract holds no macro dce" }
set dbu [$tech getDbUnitsPerMicron]
set faults 0
proc fault {text} {
    puts "fault: $text"
    incr ::faults
}
proc box_key {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# outline
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
if {[$master getType] ne "BLOCK"} { fault "class is [$master getType], not BLOCK" }
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fault "size [$master getWidth] x [$master getHeight] differs from the die, $width x $height"
}

# pins: the layout's ports, each on its edge and layer
proc expected_side {name} {
    switch -glob $name {
        VDD - VSS { return {M7 any} }
        ing_* { return {M4 west} }
        egr_* { return {M4 east} }
        default { return {M5 north} }
    }
}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "port $name has no pin"
        continue
    }
    incr ports
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fault "pin $name is [$mterm getIoType], the port [$bterm getIoType]"
    }
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply && [$mterm getSigType] ne [$bterm getSigType]} {
        fault "supply pin $name is used as [$mterm getSigType]"
    }
    set layout_boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend layout_boxes [box_key $box] }
    }
    set pin_boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend pin_boxes [box_key $box] }
    }
    if {[lsort $pin_boxes] ne [lsort $layout_boxes]} {
        fault "pin $name has [llength $pin_boxes] shapes that differ from the layout's [llength $layout_boxes]"
    }
    lassign [expected_side $name] layer side
    foreach key $pin_boxes {
        lassign $key shape_layer x0 y0 x1 y1
        set edge [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y1 == $height ? "north" : $y0 == 0 ? "south" : "inside"}]
        if {$shape_layer ne $layer || ($side ne "any" && $edge ne $side)} {
            fault "pin $name lies on $shape_layer at the $edge edge, not on $layer at the $side edge"
        }
    }
}
if {[llength [$master getMTerms]] != $ports} {
    fault "the abstract has [llength [$master getMTerms]] pins for $ports ports"
}

# obstructions: M1 to M6 over the whole block, M7 over every signal shape and clear of the supply pins
set obstructions {}
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] $box
    if {[[$box getTechLayer] getType] eq "ROUTING" && [[$box getTechLayer] getRoutingLevel] > 7} {
        fault "obstruction on [[$box getTechLayer] getName], above M7"
    }
}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set whole 0
    foreach box [expr {[dict exists $obstructions $layer_name] ? [dict get $obstructions $layer_name] : {}}] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} { set whole 1 }
    }
    if {!$whole} { fault "$layer_name is not obstructed over the whole block" }
}
set supply_layer [$tech findLayer M7]
set m7 [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
set covered 0
foreach name {VDD VSS} {
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach pin_box [$mpin getGeometry] {
            foreach box $m7 {
                if {[$box xMin] < [$pin_box xMax] && [$pin_box xMin] < [$box xMax] &&
                    [$box yMin] < [$pin_box yMax] && [$pin_box yMin] < [$box yMax]} {
                    incr covered
                    break
                }
            }
        }
    }
}
if {$covered} { fault "$covered supply pin shapes on M7 lie under an obstruction, so the top cannot reach them" }

set shape [odb::dbShape]
set uncovered 0
set signal_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL" || [$via getTopLayer] ne $supply_layer} continue
        } elseif {[$shape getTechLayer] ne $supply_layer} {
            continue
        }
        incr signal_shapes
        set inside 0
        foreach box $m7 {
            if {[$box xMin] <= [$shape xMin] && [$shape xMax] <= [$box xMax] &&
                [$box yMin] <= [$shape yMin] && [$shape yMax] <= [$box yMax]} {
                set inside 1
                break
            }
        }
        if {!$inside} { incr uncovered }
    }
}
if {$uncovered} { fault "$uncovered of $signal_shapes signal shapes on M7 lie outside the M7 obstructions" }

puts "FIGURE abstract_pins $ports"
puts "FIGURE abstract_faults $faults"
if {$faults} {
    puts "FAIL the abstract $abstract has $faults faults against the layout"
    exit 1
}
puts "PASS the abstract matches the layout: outline, $ports pins on their edges and layers, supply pins on M7 in open columns, obstructions on M1 to M7"

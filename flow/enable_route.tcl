read_lef $::env(STACK_DIR)/tech_7m.lef
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set eco $::env(ECO_DIR)
read_def $eco/6_1_edit.def
set block [ord::get_db_block]

set channel [open $eco/changed_nets.txt]
set changed [split [string trim [read $channel]] \n]
close $channel

# Every other net is held: its wiring becomes special wiring of the same net, which the router
# keeps as it is and routes around.
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[lsearch -exact $changed [$net getName]] >= 0} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "held nets: $held"

# the changed nets on M2 to M5
source $::env(STACK_DIR)/fastroute.tcl
set_routing_layers -signal M2-M5 -clock M4-M5
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $eco/6_2_route_drc.rpt -droute_end_iter 64 -verbose 1
set channel [open $eco/6_2_route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "route: $violations violations"

write_def $eco/6_2_route.def
if {$violations} { error "the changed nets left $violations routing violations" }

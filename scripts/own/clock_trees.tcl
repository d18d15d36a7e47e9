source [file dirname [info script]]/load_layout.tcl
set corner $::env(OWN_CORNER)
foreach lib $::env(OWN_LIBS) {
    read_liberty $lib
}
set block [load_design def]

set ::clock_tree_built 1
read_sdc $::env(OWN_SDC)
set_propagated_clock [all_clocks]
if {![file readable $::env(OWN_SPEF)]} { error "missing SPEF $::env(OWN_SPEF)" }
read_spef $::env(OWN_SPEF)

# every driver with a load carries extracted wires
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
set bare 0
foreach pin [regexp -all -inline -line {^ \S+$} $annotation] {
    if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins [string trim $pin]]]]] > 1} { incr bare }
}
if {$bare} {
    puts "FIGURE bare_drivers $bare"
    puts "FAIL $bare drivers with loads have no parasitics in $::env(OWN_SPEF)"
    exit 1
}

# the tree as built, without the derates of the sign-off constraints
unset_timing_derate

# latency of a rising edge at a clock pin, midway between early and late
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no arrival of a rising clock edge at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set label [string tolower $corner]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set flops {}
    set macros {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        # spare flops stay behind closed gates
        if {[string match spare_* [get_full_name $pin]]} continue
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} {
            lappend macros [latency $pin]
        } else {
            lappend flops [latency $pin]
        }
    }
    if {![llength $flops]} { error "$clock reaches no flip-flop" }
    set low [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    puts [format "%s at %s: %d flip-flops from %.1f to %.1f ps" $clock $corner [llength $flops] $low $high]
    puts [format "FIGURE %s_%s_insertion_ps %.1f" $clock $label $mean]
    puts [format "FIGURE %s_%s_insertion_min_ps %.1f" $clock $label $low]
    puts [format "FIGURE %s_%s_insertion_max_ps %.1f" $clock $label $high]
    puts [format "FIGURE %s_%s_skew_ps %.1f" $clock $label [expr {$high - $low}]]
    if {[llength $macros]} {
        puts [format "FIGURE %s_%s_sram_min_ps %.1f" $clock $label [tcl::mathfunc::min {*}$macros]]
        puts [format "FIGURE %s_%s_sram_max_ps %.1f" $clock $label [tcl::mathfunc::max {*}$macros]]
    }
}

# sram clock gates, from the gate's clock pin to the macro's
set gate_delays {}
foreach inst [$block getInsts] {
    if {![string match ICGx8DC* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    lappend gate_delays [expr {[latency [sta::find_pin $name/GCLK]] - [latency [sta::find_pin $name/CLK]]}]
}
if {[llength $gate_delays]} {
    puts [format "FIGURE sram_gate_%s_insertion_min_ps %.1f" $label [tcl::mathfunc::min {*}$gate_delays]]
    puts [format "FIGURE sram_gate_%s_insertion_max_ps %.1f" $label [tcl::mathfunc::max {*}$gate_delays]]
}
puts "PASS clock trees measured at $corner on extracted wires"

source [file dirname [info script]]/load_layout.tcl
set block [load_design netlist]

# what drives a clock net, through repeaters: an ICG cell, or a port
proc clock_source {net} {
    global source_of
    set start [$net getName]
    set path {}
    while {![info exists source_of([$net getName])]} {
        lappend path [$net getName]
        if {[llength [$net getBTerms]]} {
            set source_of([$net getName]) port
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "clock net $start has no driver" }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            set source_of([$net getName]) gate
            break
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
            error "clock net $start is driven by [$master getName] [[$driver getInst] getName]"
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net $start ends at [[$driver getInst] getName]"
        }
        set net [$input getNet]
    }
    foreach name $path { set source_of($name) $source_of([$net getName]) }
    return $source_of([$net getName])
}

set flops 0
set gated 0
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { error "[$inst getName] has no clock" }
    incr flops
    if {[clock_source [$clock getNet]] eq "gate"} { incr gated }
}
if {!$flops} { error "no flip-flops found" }

set share [expr {100.0 * $gated / $flops}]
puts "$gated of $flops flip-flops are clocked through a clock gate"
result gated_flop_pct [format %.1f $share] [expr {$share >= 85.0}] \
    [format "%.1f%% of the flip-flops are gated, target 85%%" $share]

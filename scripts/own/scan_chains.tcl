source [file dirname [info script]]/load_layout.tcl
set block [load_design def]

# nets that carry scan_mode, through repeaters; repair can put a pair of inverters into the
# mode net, so inverters are followed too, and a net counts only where it carries scan_mode
# itself (an even number of inversions from the port)
proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]
}
proc inverting {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}
set mode_nets {}
set seen_mode {}
set pending [list [list [[$block findBTerm scan_mode] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net parity
    if {$net eq "NULL" || [dict exists $seen_mode "[$net getName] $parity"]} continue
    dict set seen_mode "[$net getName] $parity" 1
    if {$parity == 0} { dict set mode_nets [$net getName] 1 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [repeater $inst]} {
            lappend pending [list [output_net $inst] [expr {($parity + [inverting $inst]) % 2}]]
        }
    }
}

# the port gates of the chains: two-input ANDs with one input on scan_mode
proc port_gate {iterm} {
    global mode_nets
    set inst [$iterm getInst]
    if {![string match AND2* [[$inst getMaster] getName]]} { return 0 }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || $pin eq $iterm || [$pin getNet] eq "NULL"} continue
        if {[dict exists $mode_nets [[$pin getNet] getName]]} { return 1 }
    }
    return 0
}

# scan loads of a net through repeaters and port gates, each {kind object inversions}
proc scan_loads {start} {
    set reached {}
    set pending [list [list $start 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend reached [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend reached [list flop $inst $inversions] }
            } elseif {[repeater $inst] || [port_gate $iterm]} {
                set next [output_net $inst]
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {$inversions + [inverting $inst]}]]
                }
            }
        }
    }
    return $reached
}

# follow each chain from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set table [open $::env(OWN_CHAINS) w]
set order [open $::env(OWN_CHAINS).order w]
set faults 0
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts "chain $chain: scan_in\[$chain\] is missing or unconnected"
        incr faults
        continue
    }
    set net [$port getNet]
    set length 0
    set inversions 0
    set ended ""
    while {$length <= $scan_flops} {
        set reached [scan_loads $net]
        if {[llength $reached] != 1} {
            puts "chain $chain: [llength $reached] scan loads after $length flops"
            break
        }
        lassign [lindex $reached 0] kind object extra
        incr inversions $extra
        if {$kind eq "port"} {
            set ended $object
            break
        }
        incr length
        incr inversions
        puts $order "$chain $length [$object getName]"
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "chain $chain: [$object getName] drives nothing"
            break
        }
    }
    if {$ended ne "scan_out\[$chain\]"} {
        puts "chain $chain: ends at '$ended' after $length flops"
        incr faults
        continue
    }
    puts $table "$chain $length [expr {$inversions % 2}]"
    puts "chain $chain: $length flops, [expr {$inversions % 2 ? "inverted" : "not inverted"}]"
    incr chained $length
}
close $table
close $order
puts "chains hold $chained of $scan_flops scan flops"
if {$faults || $chained != $scan_flops} {
    result scan_chains_traced [expr {8 - $faults}]/8 0 \
        "the layout does not hold eight whole chains: $faults broken, $chained of $scan_flops scan flops chained"
}

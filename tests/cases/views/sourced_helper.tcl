# the functional hand-off constraints with the west budgets taken from the helper again
set channel [open $::env(VIEW_HANDOFF) r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set written {}
set west 0
foreach line $lines {
    if {$line eq "# west, ingress"} {
        lappend written "source /opt/signoff/sdc.tcl" "set core_arrival \[at_mean_arrival clk_core\]" ""
        set west 1
    } elseif {$line eq ""} {
        set west 0
    }
    if {$west} {
        regsub {\-clock clk_core -reference_pin \[get_pins \{[^\}]*\}\]} $line "{*}\$core_arrival" line
    }
    lappend written $line
}
set text [join $written \n]
if {[string first "\$core_arrival -max" $text] < 0} { error "no west budget on clk_core in $::env(VIEW_HANDOFF)" }

set channel [open $::env(VIEW_CASES)/sourced_helper.sdc w]
puts $channel $text
close $channel

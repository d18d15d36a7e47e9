# yosys -c: simulation models of the kit's cells from their Liberty functions, with OWN_LIBS,
# OWN_LEFS and OWN_CELLS set
yosys -import

# the clock gates have no function in Liberty and are skipped here, so the project's own model
# must stand in for them, and any other cell without one stops elaboration
foreach lib $::env(OWN_LIBS) {
    if {![file readable $lib]} { error "missing Liberty $lib" }
    read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(OWN_CELLS)

# well taps, fill and decap cells as empty modules
set physical {}
foreach lef $::env(OWN_LEFS) {
    set channel [open $lef]
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name]} continue
        if {$name ne "" && [regexp {^\s+CLASS\s+CORE\s+(WELLTAP|SPACER)\s*;} $line]} {
            lappend physical $name
        }
        if {[regexp {^END\s+(\S+)} $line -> ended] && $ended eq $name} { set name "" }
    }
    close $channel
}
if {![llength $physical]} { error "no tap or fill cells found in the LEF files" }
set channel [open $::env(OWN_CELLS) a]
foreach name [lsort -unique $physical] {
    puts $channel "module $name;\nendmodule"
}
close $channel

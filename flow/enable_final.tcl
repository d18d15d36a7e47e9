set corners {SS FF}
set ::clock_tree_built 1
source flow/load.tcl
set eco $::env(ECO_DIR)
read_def $eco/6_final.def
read_constraints $::env(SDC_FUNC)
source $::env(STACK_DIR)/setRC.tcl
run_hook after_load

# routing rules on the whole layout, the new wires included
source $::env(LAYOUT_CHECKS)
hook_check_routing $eco/6_final_drc.rpt
set channel [open $eco/6_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $eco/6_final_antenna.rpt]

check_placement
check_macros
check_supplies
write_db $eco/6_final.odb
write_verilog $eco/6_final.v

# timing on extracted wires, through the new gate and into the port
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco/6_final.spef
read_spef $eco/6_final.spef
report_clock_skew -digits 1
set channel [open $eco/spares_used.txt]
set gate [lindex [split [string trim [read $channel]] \n] 0]
close $channel
# the CONTROL register into the port and into the queue, and the old port signal into the port
proc report_enable_paths {corner delay label pin endpoints} {
    set paths [find_timing_paths -corner $corner -path_delay $delay -through [get_pins $pin] -to $endpoints]
    if {![llength $paths]} { error "no $label path at $corner" }
    report_checks -corner $corner -path_delay $delay -through [get_pins $pin] -to $endpoints \
        -format full_clock_expanded -digits 1
    puts [format "path %s %s %s: slack %.1f ps from %s" $label $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] startpoint]]]
}
foreach corner $corners {
    foreach delay {max min} {
        report_enable_paths $corner $delay "ENABLE to ing_ready" $gate/B [get_ports ing_ready]
        report_enable_paths $corner $delay "ENABLE to the queue" $gate/B [all_registers -data_pins]
        report_enable_paths $corner $delay "port signal to ing_ready" $gate/A [get_ports ing_ready]
    }
}
report_corners 6_final_enable $corners "drc $violations antenna $antennas"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $eco/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $eco/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco/6_final_electrical.rpt
if {$violations || $antennas} { error "the layout has $violations routing and $antennas antenna violations" }

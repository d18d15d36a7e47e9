# Trial of a routed layout under other constraints: one corner a session (TRIAL_CORNER), the
# layout's extracted parasitics, and the worst paths of each group with their slack.
# TRIAL_DIR holds 6_final.odb and 6_final.spef; the constraints are SDC_FUNC.
set corners [list $::env(TRIAL_CORNER)]
set ::clock_tree_built 1
source flow/load.tcl
read_db $::env(TRIAL_DIR)/6_final.odb
read_constraints $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {![file readable $::env(TRIAL_DIR)/6_final.spef]} { error "missing $::env(TRIAL_DIR)/6_final.spef" }
read_spef $::env(TRIAL_DIR)/6_final.spef

foreach clock [all_clocks] {
    puts [format "clock %s period %.1f ps" [get_name $clock] [get_property $clock period]]
}

# the group of a path, by its start and end: ports first, then the units that the plan names
proc path_group {start end} {
    if {[string match ing_* $start]} { return ing_inputs }
    if {[string match ing_ready* $end] || [string match egr_* $end]} { return core_outputs }
    if {[string match s_axi_* $start] || [string match rst_* $start] || [string match s_axi_* $end]} { return axi }
    if {[string match u_share.* $end]} { return share_divider }
    if {[string match u_rate.* $end] || [string match u_rate.* $start]} { return record_loop }
    if {[string match u_regs.* $start] || [string match u_regs.* $end]} { return cfg_registers }
    return register_to_register
}

set groups {ing_inputs core_outputs axi record_loop share_divider cfg_registers register_to_register}
foreach group $groups { set found($group) {} }

# the worst path to each endpoint, worst first
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set total 0
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    regsub {/[A-Z]+$} $start {} start
    regsub {/[A-Z]+$} $end {} end
    set slack [get_property $path slack]
    set group [path_group $start $end]
    if {[llength $found($group)] < 60} { lappend found($group) [list $slack $start $end] }
    incr total
}
puts "endpoints timed: $total"

set corner [string tolower $::env(TRIAL_CORNER)]
foreach group $groups {
    set rows $found($group)
    if {![llength $rows]} {
        puts "group $group: no path"
        continue
    }
    set failing 0
    foreach row $rows { if {[lindex $row 0] < 0} { incr failing } }
    puts [format "group %s: worst %.1f ps, %d of the first %d paths failing" $group [lindex $rows 0 0] \
        $failing [llength $rows]]
    foreach row [lrange $rows 0 19] {
        lassign $row slack start end
        puts [format "path %s %8.1f  %s -> %s" $group $slack $start $end]
    }
}
puts [format "summary trial %s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $::env(TRIAL_OUT)_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(TRIAL_OUT)_hold.rpt

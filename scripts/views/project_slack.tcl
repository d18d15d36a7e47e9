source scripts/views/load_layout.tcl

# wires ahead of the constraints, so that the helper finds the mean arrival of the extracted tree
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
utl::redirectStringBegin
set failed [catch {read_sdc $::env(VIEW_SDC)} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} { error $message }
if {[regexp -all -line {not found|^\[(WARNING|ERROR)} $log]} { error "$::env(VIEW_SDC) does not read cleanly on the final layout" }
set_propagated_clock [all_clocks]

# the mean clock arrival at the registers, as the helper finds it at this corner
set label [string tolower "$::env(VIEW_MODE)_$::env(VIEW_CORNER)"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts [format "FIGURE %s_%s_mean_ps %.1f" $label $name [mean_clock_arrival $name]]
}

source [file dirname [info script]]/slack.tcl
set figures [slack_figures]
set channel [open $::env(VIEW_SLACK) w]
dict for {name value} $figures {
    puts $channel "$name $value"
}
close $channel
puts "slack of $::env(VIEW_SDC) at $::env(VIEW_CORNER) on the final database: $figures"

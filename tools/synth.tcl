# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
# libraries come from SLOW_LIBS (cells) and MACRO_LIBS, dont-use patterns from DONT_USE

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

set_thread_count 4

# libraries, cells first so that picoseconds are the unit
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
}
set_dont_use $env(DONT_USE)

# registers stay as written, so that sign-off's RTL check pairs them and scan sees each one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top dce {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay, also one whose enable synthesis finds constant
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {![llength $clock_gates]} { error "no instantiated clock gates found" }
set_dont_touch $clock_gates
puts "clock gates kept: [llength $clock_gates]"

synthesize -stages $out/1_synth_stages
report_results
report_cell_usage > $out/1_synth_cells.rpt
report_checks -path_count 20 > $out/1_synth_paths.rpt
write_register_record $out/1_synth_registers.tsv
write_netlist $out/1_synth.v

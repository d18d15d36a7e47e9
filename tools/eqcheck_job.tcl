# tclsh tools/eqcheck_job.tcl JOB_FILE NETLIST CONSTANTS LIBS..
# paths in the job count from the job's folder, with the inputs under in/

lassign $argv job netlist constants
set libs [lrange $argv 3 end]
set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/[file tail $netlist]', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'dce'"
puts $channel "verilog_design2_top: 'dce'"
puts $channel "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: free"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk_core', 'clk_cfg'\]"
# two clocks: glitches and crossings are left to the crossing check of sign-off
puts $channel "control_rule: off"
if {$constants ne ""} { puts $channel "constants: {$constants}" }
puts $channel "hints: \['in/stages'\]"
puts $channel "budget_wall_s: 1800"
puts $channel "threads: 4"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel

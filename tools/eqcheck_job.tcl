# tclsh tools/eqcheck_job.tcl JOB_FILE NETLIST CONSTANTS LIBS..
# paths in the job count from the job's folder, with the inputs under in/ and the reference's
# findings beside the job as ref.findings

lassign $argv job netlist constants
set libs [lrange $argv 3 end]

# findings of the reference
# A finding that leaves a value open turns golden_x to dont_care, where the netlist may take any
# value, so each one is read and listed here and any other stops the job. The queue's follow pointer
# has five bits for 20 entries, and the head load reads past the end of entry_word only in states
# that no reset reaches. Each entry is a pattern on the finding with its file's folder and line left
# out, so that it names the read and not where an edit of the file puts it.
set reviewed {
    {x Index in dce}
    {warning dce_ingress_queue.v:#: this read of entry_word can pass the end of [0:19]: simulation gives x there, the netlist any value, another synthesis another one (use 2^n entries, or --undefined)}
}
set names {wire memory module file box}

# a finding as its entry is written: the source file without its folder, the line as #
proc finding_key {line} {
    regsub {^(\S+) (?:\S*/)?([^/\s:]+\.s?v):\d+:} $line {\1 \2:#:} key
    return $key
}

set findings [file join [file dirname $job] ref.findings]
if {![file exists $findings]} { error "no findings of the reference at $findings" }
set channel [open $findings]
set open_values 0
foreach line [split [string trimright [read $channel] \n] \n] {
    set kind [lindex [split $line] 0]
    if {$kind in $names} { continue }
    set index [lsearch -exact $reviewed [finding_key $line]]
    if {$index < 0} { error "finding not reviewed: $line" }
    set reviewed [lreplace $reviewed $index $index]
    if {$kind eq "x"} { incr open_values }
}
close $channel
set golden_x [expr {$open_values ? "dont_care" : "free"}]
puts "reference: $open_values reviewed open values, golden_x $golden_x"

set channel [open $job w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/[file tail $netlist]', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'dce'"
puts $channel "verilog_design2_top: 'dce'"
puts $channel "liberty_files: \[[join [lmap lib $libs {format '%s' $lib}] {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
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

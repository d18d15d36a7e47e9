#!/usr/bin/env tclsh
# usage: derive_stack.tcl PLATFORM_DIR OUT_DIR

set removed_layers {M8 M9 V7 V8 V9}

lassign $argv platform out
if {$platform eq "" || $out eq ""} {
    puts stderr "usage: derive_stack.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
file mkdir $out

proc read_lines {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

proc write_lines {path lines} {
    set channel [open $path w]
    puts $channel [join $lines "\n"]
    close $channel
}

# a LAYER, VIA or VIARULE block (from column 0) goes when it names or uses a removed layer
proc strip_lef {lines removed} {
    set kept {}
    set block {}
    set inside ""
    set drop 0
    foreach line $lines {
        if {$inside eq ""} {
            if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
                set inside $name
                set block [list $line]
                set drop [expr {$kind eq "LAYER" && $name in $removed}]
                continue
            }
            lappend kept $line
            continue
        }
        lappend block $line
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> used] && $used in $removed} {
            set drop 1
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $inside} {
            if {!$drop} { lappend kept {*}$block }
            set inside ""
        }
    }
    if {$inside ne ""} { error "block $inside has no END" }
    return $kept
}

# technology LEF
set tech [file join $platform lef asap7_tech_1x_201209.lef]
write_lines [file join $out tech_7m.lef] [strip_lef [read_lines $tech] $removed_layers]

# routing tracks
set tracks {}
foreach line [read_lines [file join $platform openRoad make_tracks.tcl]] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer in $removed_layers} continue
    lappend tracks $line
}
write_lines [file join $out make_tracks.tcl] $tracks

# wire and via resistance
set rc {}
foreach line [read_lines [file join $platform setRC.tcl]] {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && $layer in $removed_layers} continue
    lappend rc $line
}
write_lines [file join $out setRC.tcl] $rc

# global routing layers and their adjustment
write_lines [file join $out fastroute.tcl] [list \
    "set_global_routing_layer_adjustment M2-M7 0.25" \
    "set_routing_layers -clock M4-M7" \
    "set_routing_layers -signal M2-M7"]

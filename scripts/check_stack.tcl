#!/usr/bin/env tclsh
# usage: check_stack.tcl PLATFORM_DIR DERIVED_DIR
# exit 0 only if the derived views lack exactly M8, M9, V7, V8, V9 with their vias and rules

set removed {M8 M9 V7 V8 V9}
lassign $argv platform derived
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc slurp {path} {
    if {![file readable $path]} {
        fail "$path is missing"
        return {}
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

# top-level items in order: {block KIND NAME TEXT USED} or {line TEXT}
proc items {lines} {
    set result {}
    set open ""
    foreach line $lines {
        if {$open eq ""} {
            if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
                set open $name
                set body [list $line]
                set used {}
            } else {
                lappend result [list line $line]
            }
            continue
        }
        lappend body $line
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} { lappend used $layer }
        if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $open} {
            lappend result [list block $kind $open [join $body "\n"] $used]
            set open ""
        }
    }
    if {$open ne ""} { fail "block $open is not closed" }
    return $result
}

proc goes {item removed} {
    lassign $item type kind name text used
    if {$type ne "block"} { return 0 }
    if {$kind eq "LAYER" && $name in $removed} { return 1 }
    foreach layer $used { if {$layer in $removed} { return 1 } }
    return 0
}

# technology LEF
set kit [items [slurp [file join $platform lef asap7_tech_1x_201209.lef]]]
set ours [items [slurp [file join $derived tech_7m.lef]]]
set expected {}
set gone {}
foreach item $kit {
    if {[goes $item $removed]} {
        lappend gone "[lindex $item 1] [lindex $item 2]"
    } else {
        lappend expected $item
    }
}
foreach item $ours {
    if {[goes $item $removed]} { fail "derived LEF keeps [lindex $item 1] [lindex $item 2]" }
}
set count [expr {max([llength $expected], [llength $ours])}]
for {set index 0} {$index < $count} {incr index} {
    set want [lindex $expected $index]
    set have [lindex $ours $index]
    if {$want ne $have} {
        set label [expr {[lindex $want 0] eq "block" ? "[lindex $want 1] [lindex $want 2]" : "line '[lindex $want 1]'"}]
        fail "derived LEF differs from the kit at item $index (expected $label)"
        break
    }
}
foreach layer $removed {
    if {"LAYER $layer" ni $gone} { fail "kit LEF has no layer $layer to remove" }
}
puts "removed from the technology LEF: [join $gone {, }]"

# router views: kit lines less those on removed layers
proc compare_view {kit_path derived_path pattern removed} {
    set want {}
    foreach line [slurp $kit_path] {
        if {[regexp $pattern $line -> layer] && $layer in $removed} continue
        lappend want $line
    }
    set have [slurp $derived_path]
    if {$want ne $have} { fail "[file tail $derived_path] differs from the kit's less the removed layers" }
}
compare_view [file join $platform openRoad make_tracks.tcl] [file join $derived make_tracks.tcl] \
    {^\s*make_tracks\s+(\S+)} $removed
compare_view [file join $platform setRC.tcl] [file join $derived setRC.tcl] \
    {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $removed

# nothing names a removed layer
foreach path [glob -nocomplain [file join $derived *]] {
    set number 0
    foreach line [slurp $path] {
        incr number
        foreach layer $removed {
            if {[regexp "\\m$layer\\M" $line]} { fail "[file tail $path]:$number names $layer" }
        }
    }
}

if {$failures} {
    puts "stack check: $failures failures"
    exit 1
}
puts "stack check: pass"

# technology, cells and macros
foreach lef $::env(OWN_LEFS) {
    if {![file readable $lef]} { error "missing LEF $lef" }
    read_lef $lef
}

# the design, from a layout or a netlist
proc load_design {kind} {
    set path $::env([expr {$kind eq "def" ? "OWN_DEF" : "OWN_NETLIST"}])
    if {![file readable $path]} { error "missing $kind $path" }
    if {$kind eq "def"} {
        read_def $path
    } else {
        read_verilog $path
        link_design dce
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} { error "no design in $path" }
    return $block
}

set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# well taps, fill and decap cells carry no logic
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}}
}

proc result {name value passed text} {
    puts "FIGURE $name $value"
    if {$passed} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        exit 1
    }
}

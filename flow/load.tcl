# technology, cells and macros for every stage
read_lef $::env(STACK_DIR)/tech_7m.lef
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
# the slow corner alone, or each corner named in corners with its own libraries
if {[info exists corners]} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}
set_dont_use $::env(PLACE_DONT_USE)
set build $::env(BUILD_DIR)

# a flow setting from the environment (FLOW_NAME), or the default of the 900 MHz layout, so that
# a build that sets none runs the same commands as before the setting existed
proc setting {name default} {
    if {[info exists ::env(FLOW_$name)] && $::env(FLOW_$name) ne ""} {
        puts "setting $name $::env(FLOW_$name) (default $default)"
        return $::env(FLOW_$name)
    }
    return $default
}

source flow/checks.tcl

# steps that the layout tool has beyond these scripts, called where they are defined
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }
proc run_hook {name} {
    if {[info procs hook_$name] ne ""} { hook_$name }
}

proc load_stage {name} {
    read_db $::build/$name.odb
    read_constraints $::env(SDC_FUNC)
    source $::env(STACK_DIR)/setRC.tcl
    run_hook after_load
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# hold in shift mode, where the scan inputs reach the first flop of each chain; the functional
# mode holds those paths still, so its own repair never sees them
proc repair_shift_hold {margin} {
    read_constraints $::env(SDC_SHIFT)
    repair_timing -hold -hold_margin $margin
    read_constraints $::env(SDC_FUNC)
}

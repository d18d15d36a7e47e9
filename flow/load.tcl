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

source flow/checks.tcl

proc load_stage {name} {
    read_db $::build/$name.odb
    read_constraints $::env(SDC_FUNC)
    source $::env(STACK_DIR)/setRC.tcl
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

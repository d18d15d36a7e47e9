source [file dirname [info script]]/load_layout.tcl
set block [load_design def]
write_verilog $::env(OWN_OUTPUT)

# spare gates of the low-power part
# The timer holds a gate shut when its enable is tied low, although the test enable opens it
# in this mode. Set to 1, the tied enable gives the clock that the gate really passes, so the
# spare flops' shift paths are timed.
set_case_analysis 1 [get_pins spare_*_gate_0/ENA]

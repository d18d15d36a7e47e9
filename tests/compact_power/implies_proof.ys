script tests/compact_power/cut.ys

# The wrappers' own assertions belong to the gate enable proof, so only the checker's remain.
delete t:$check a:src=*dce_sram_256x* %i
chformal -lower
opt_clean
select -assert-count 8 t:$assert a:src=*compact_power_implies.sv* %i
select -assert-count 8 t:$assert
sat -tempinduct -prove-asserts -verify

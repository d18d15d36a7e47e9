script tests/compact_power/cut.ys

# the table way wrappers' assertion on every state and input
delete t:$check a:src=*dce_sram_256x64.v* %i
async2sync
chformal -lower
opt_clean
select -assert-count 4 t:$assert a:src=*dce_sram_256x128.v* %i
select -assert-count 4 t:$assert
sat -tempinduct -prove-asserts -verify

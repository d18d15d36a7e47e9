# the design around the gates: kit cells cut out, flip-flops as free inputs
proc
flatten
delete t:ICG* t:fakeram* t:$dff t:$sdff t:$dffe t:$sdffe t:$sdffce
setundef -undriven -expose

# the wrapper's assertion on every state and input
async2sync
chformal -lower
opt_clean
select -assert-min 4 t:$assert
sat -tempinduct -prove-asserts -verify

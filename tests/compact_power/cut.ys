# the design around the gates: kit cells cut out, flip-flops as free inputs
proc
flatten
delete t:ICG* t:fakeram* t:$dff t:$sdff t:$dffe t:$sdffe t:$sdffce
select -assert-none t:$*ff* t:$*dlatch*
setundef -undriven -expose

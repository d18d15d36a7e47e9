# command lines of the synthesis, layout and equivalence tools
SYNTHESIZE = gatesyn tools/synth.tcl
REFERENCE = gatesyn ref --top dce $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib))
LAYOUT = laypnr -threads 8 -no_splash -exit
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tclsh tools/eqcheck_job.tcl
export LAYOUT_HOOKS = tools/layout_hooks.tcl

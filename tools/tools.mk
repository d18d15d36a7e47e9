# command lines of the synthesis, layout and equivalence tools
SYNTHESIZE = gatesyn tools/synth.tcl
# reference FOLDER [RTL]: the RTL (the design's unless given) as the equivalence check's golden
# under FOLDER/in, its findings beside
reference = gatesyn ref --top dce $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
    -o $(1)/in/ref.v --findings $(1)/ref.findings $(or $(2),$(RTL))
LAYOUT = laypnr -threads 8 -no_splash -exit
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = tclsh tools/eqcheck_job.tcl
SIMULATE = poppy sim --threads 4
# simulate_define NAME: a macro definition on the simulator's command line
simulate_define = +define+$(1)
export LAYOUT_HOOKS = tools/layout_hooks.tcl
# steps of the layout tool that only the change orders call
export LAYOUT_CHECKS = tools/routing_check.tcl
# gcell edges over the router's reserve on the layers given, from its final congestion table
RESERVE_CHECK = python3 tools/route_reserve.py

# the tools that the flow and its checks call, all installed with the machine
TOOLS := gatesyn laypnr eqcheck poppy verilator openroad yosys signoff tclsh
check-tools:
	@for tool in $(TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools found: $(TOOLS)"

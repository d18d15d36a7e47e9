# release 1.2: the 1.0 GHz speed grade of dce, release 1.1's function, laid out in a folder of its own
G1 := build/g1
G1_SRC := $(G1)/src
G1_FLOW := $(G1)/flow
G1_SDC := $(G1)/constraints
# the change order's patches on the 1.0 RTL and testbench, then the walker's mend
G1_PATCHES := $(ECO_PATCHES) $(WALKER_PATCHES)

# clock periods of the grade in ps, as the constraints write them, and in ns for the design description
G1_CORE_PS := 1000
G1_CFG_PS := 2000

.PHONY: g1-source g1-constraints g1-constraints-case g1-trial
include tests/grade/tick.mk

# the 1.0 RTL and testbench, copied and patched, with a design description at the grade's clocks
g1-source:
	scripts/copy_source.sh $(G1_SRC) $(G1_CORE_PS),$(G1_CFG_PS) $(G1_PATCHES)

# The grade's constraints are the 900 MHz ones with the clock periods alone changed, so that
# the port budgets, derates and modes cannot drift apart. The rule stops on a clock that it does
# not find once. Scan shift stays at 100 MHz, so the shift constraints keep their periods.
g1-constraints: $(G1_SDC)/dce_func.sdc $(G1_SDC)/dce_shift.sdc
$(G1_SDC)/dce_func.sdc: constraints/dce_func.sdc grade/periods.py grade/grade.mk
	mkdir -p $(@D)
	python3 grade/periods.py $< $@ clk_core=$(G1_CORE_PS) clk_cfg=$(G1_CFG_PS)
$(G1_SDC)/dce_shift.sdc: constraints/dce_shift.sdc grade/periods.py grade/grade.mk
	mkdir -p $(@D)
	python3 grade/periods.py $< $@

# constraints without clk_cfg's create_clock must stop the rule
g1-constraints-case:
	mkdir -p $(G1)/cases
	grep -v "^create_clock -name clk_cfg" constraints/dce_func.sdc > $(G1)/cases/no_cfg_clock.sdc
	! python3 grade/periods.py $(G1)/cases/no_cfg_clock.sdc $(G1)/cases/no_cfg_clock_out.sdc \
	    clk_core=$(G1_CORE_PS) clk_cfg=$(G1_CFG_PS) > $(G1)/cases/no_cfg_clock.log 2>&1
	grep "clock clk_cfg is created 0 times" $(G1)/cases/no_cfg_clock.log

# Trial: release 1.1's routed layout timed under the grade's constraints, one corner a session
G1_TRIAL := $(G1)/trial
g1-trial: $(ECO_FLOW)/6_final.odb $(G1_SDC)/dce_func.sdc
	mkdir -p $(G1_TRIAL)
	for corner in SS FF; do \
	    TRIAL_DIR=$(abspath $(ECO_FLOW)) TRIAL_CORNER=$$corner TRIAL_OUT=$(abspath $(G1_TRIAL))/$$corner \
	    SDC_FUNC=$(G1_SDC)/dce_func.sdc $(LAYOUT) flow/grade_trial.tcl > $(G1_TRIAL)/$$corner.log 2>&1 || \
	        { tail -n 20 $(G1_TRIAL)/$$corner.log; exit 1; }; \
	    grep -E "^(clock|group|summary)" $(G1_TRIAL)/$$corner.log; \
	done

# The grade's layout: the flow of the 900 MHz layout, run by make in the grade's build folder on
# the grade's RTL and constraints, with the settings below. The floorplan script, and with it the
# outline, pins and pin order, is the same.
G1_RTL = $(addprefix $(G1_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
# Setup margins kept in repair at placement, after the tree and at global route, and the mean
# register latencies after the tree as the 900 MHz layout's tree stage reported them (clk_core
# 246.7 ps and clk_cfg 250.7 ps at SS on placement wires), so that the grade drops into the same
# tree. The tree builder's depth moves with each synthesis. On the walker's mend, clusters of 20
# sinks within 40 um and of 30 within 60 um gave seven and six levels and 266.2 and 251.0 ps, and
# clusters of 40 within 80 um gave six levels and 245.7 ps.
G1_SETTINGS := FLOW_PIN_TABLE=$(G1)/pins.txt FLOW_PLACE_SETUP_MARGIN=60 FLOW_TREE_SETUP_MARGIN=60 FLOW_ROUTE_SETUP_MARGIN=30 \
    FLOW_TREE_CORE_LATENCY=246.7 FLOW_TREE_CFG_LATENCY=250.7 FLOW_TREE_CLUSTER_SIZE=40 FLOW_TREE_CLUSTER_DIAMETER=80
g1_make = $(MAKE) --no-print-directory BUILD=$(G1_FLOW) SDC_FUNC=$(G1_SDC)/dce_func.sdc \
    SDC_SHIFT=$(G1_SDC)/dce_shift.sdc RTL="$(G1_RTL)" $(G1_SETTINGS)

# the pins of release 1.0's routed layout, which release 1.1 keeps
$(G1)/pins.txt: build/flow/6_final.def scripts/def_pins.py
	mkdir -p $(@D)
	python3 scripts/def_pins.py $< > $@

.PHONY: g1 g1-flow g1-layout g1-gds g1-place g1-make
# the grade through placement, to the routed layout, and to GDS with its pictures
g1-flow: g1-source g1-constraints $(G1)/pins.txt
	$(g1_make) flow
g1-layout: g1-source g1-constraints $(G1)/pins.txt
	$(g1_make) layout
g1: g1-source g1-constraints $(G1)/pins.txt
	$(g1_make) gds pictures
# any target of the main makefile in the grade's settings: make g1-make G1_GOAL="..."
g1-make: g1-source g1-constraints $(G1)/pins.txt
	$(g1_make) $(G1_GOAL)

# hand-off views of the grade's layout, and the committed copies that sign-off holds to them
G1_VIEWS := $(G1)/views
g1_views_make = $(g1_make) VIEWS=$(G1_VIEWS) VIEWS_SOURCE=$(G1_FLOW) VIEWS_CONFIG=signoff/dce_1g.toml
.PHONY: g1-views g1-views-update g1-views-cases
g1-views: g1-source g1-constraints $(G1)/pins.txt
	$(g1_views_make) views
g1-views-cases: g1-source g1-constraints $(G1)/pins.txt
	$(g1_views_make) views-cases
g1-views-update: g1-views
	mkdir -p views/1g
	cp $(G1_VIEWS)/dce.lef $(G1_VIEWS)/dce_ss.lib $(G1_VIEWS)/dce_tt.lib $(G1_VIEWS)/dce_ff.lib \
	    $(G1_VIEWS)/dce_func.sdc $(G1_VIEWS)/dce_shift.sdc views/1g/

# The drop-in keeps the 900 MHz part's clock insertion: the mean register latency of each clock
# at SS and at FF, on extracted wires, within 10 ps of release 1.1's layout. Both layouts are
# measured here by the same script, one corner a session.
G1_OWN := $(G1)/own
G1_INSERTION_PS := 10
g1_trees = $(call own_layout,scripts/own/clock_trees.tcl,OWN_DEF=$(1)/6_final.def OWN_SPEF=$(1)/6_final.spef \
    OWN_CORNER=$(2) OWN_LIBS="$($(2)_LIBS) $(MACRO_LIBS)" OWN_SDC=$(3)) > $(G1_OWN)/$(4).log 2>&1 || \
    { tail -n 5 $(G1_OWN)/$(4).log; echo "FAIL clock trees could not be measured, see $(G1_OWN)/$(4).log"; false; }
g1_insertion = python3 scripts/own/insertion_match.py $(G1_INSERTION_PS) $(G1_OWN)/trees_g1_ss.log $(1) \
    $(G1_OWN)/trees_g1_ff.log $(2)
.PHONY: g1-insertion g1-insertion-case
g1-insertion: $(G1_FLOW)/6_final.odb $(ECO_FLOW)/6_final.odb
	@echo "== clock insertion of the grade against release 1.1"
	@mkdir -p $(G1_OWN)
	@$(call g1_trees,$(G1_FLOW),SS,$(G1_SDC)/dce_func.sdc,trees_g1_ss)
	@$(call g1_trees,$(G1_FLOW),FF,$(G1_SDC)/dce_func.sdc,trees_g1_ff)
	@$(call g1_trees,$(ECO_FLOW),SS,$(SDC_FUNC),trees_base_ss)
	@$(call g1_trees,$(ECO_FLOW),FF,$(SDC_FUNC),trees_base_ff)
	@$(call g1_insertion,$(G1_OWN)/trees_base_ss.log,$(G1_OWN)/trees_base_ff.log) > $(G1_OWN)/insertion.log 2>&1; status=$$?; \
	    cat $(G1_OWN)/insertion.log; [ $$status -eq 0 ] && grep -q "^PASS " $(G1_OWN)/insertion.log

# release 1.1's figures made 11 ps later must fail
g1-insertion-case: g1-insertion
	@echo "== case: release 1.1's mean insertion 11 ps later at both corners"
	@for corner in ss ff; do \
	    awk '/^FIGURE clk_[a-z]+_[a-z]+_insertion_ps / { $$3 = $$3 + 11 } { print }' $(G1_OWN)/trees_base_$$corner.log \
	        > $(G1_OWN)/trees_late_$$corner.log; \
	done
	@! $(call g1_insertion,$(G1_OWN)/trees_late_ss.log,$(G1_OWN)/trees_late_ff.log) > $(G1_OWN)/insertion_case.log 2>&1
	@grep -E "^FIGURE|^FAIL" $(G1_OWN)/insertion_case.log
	@grep -q "^FAIL mean insertion" $(G1_OWN)/insertion_case.log && echo "case late_base fails as it should"

# the project's own checks on the grade's layout
.PHONY: own-g1 g1-ci g1-signoff
own-g1: g1
	$(MAKE) --no-print-directory own-checks OWN=$(G1_OWN) OWN_DEF=$(G1_FLOW)/6_final.def \
	    OWN_NETLIST=$(G1_FLOW)/6_final.v OWN_GDS=$(G1_FLOW)/6_final.gds

# The grade's part of continuous integration: sign-off's function checks at the grade's clocks,
# with mutants, the constraint rule and its case,
# the timer tick run and its case,
# the flow through placement with its checks, equivalence of the synthesized and the placed
# netlist, and sign-off's early check on the placed DEF. The pins come from the 900 MHz routed layout.
G1_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
# the grade's CI in three parts, which make ci runs in its streams: function checks with the
# constraint rule and tick run and their cases, the flow through placement with its checks and
# proofs, and the early check on the placed DEF
.PHONY: g1-ci-function g1-ci-layout g1-ci-early
CI_JOBS ?= 8
g1-ci:
	$(MAKE) --no-print-directory g1-ci-function
	$(MAKE) --no-print-directory g1-ci-layout
	$(MAKE) --no-print-directory g1-ci-early
g1-ci-function: g1-source g1-constraints g1-constraints-case g1-tick g1-tick-case
	signoff run signoff/dce_1g.toml --only $(G1_FUNCTION_CHECKS) -j $(CI_JOBS) --out build/signoff/ci.g1
g1-ci-layout:
	$(MAKE) --no-print-directory g1-make G1_GOAL="flow check-floorplan check-floorplan-case equivalence equivalence-placed"
g1-ci-early:
	signoff run signoff/dce_1g.toml --early $(G1_FLOW)/3_3_repair.def -j $(CI_JOBS) --out build/signoff/ci.g1.early

# the grade's sign-off, its drop-in insertion check and tick run with their cases, the walker's
# cases on the unmended walker and on a walk that holds a candidate once, and the own checks on its
# layout
g1-signoff: g1 g1-views
	status=0; signoff run $(SIGNOFF_JOBS) signoff/dce_1g.toml || status=$$?; \
	$(MAKE) --no-print-directory g1-insertion g1-insertion-case || status=1; \
	$(MAKE) --no-print-directory g1-tick g1-tick-case || status=1; \
	$(MAKE) --no-print-directory walker-bench-case-grade walker-bench-case-hold || status=1; \
	$(MAKE) --no-print-directory own-g1 || status=1; \
	exit $$status

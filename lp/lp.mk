# release 1.3: the low-power 900 MHz part, release 1.1's function with its SRAM clocks gated and
# spare cells for metal-only changes, laid out in a folder of its own
LP := build/lp
LP_SRC := $(LP)/src
LP_FLOW := $(LP)/flow
# the change order's patches on the 1.0 RTL and testbench, then the part's own
LP_PATCHES := $(ECO_PATCHES) lp/rtl.patch

.PHONY: lp-source
# the 1.0 RTL and testbench, copied and patched, with a design description at the 900 MHz clocks
lp-source:
	scripts/copy_source.sh $(LP_SRC) 1111,2222 $(LP_PATCHES)

# The part's layout: the flow of the 900 MHz layout, run by make in the part's build folder on the
# part's RTL, with the settings below. Constraints are the 900 MHz ones.
LP_RTL = $(addprefix $(LP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
# Pins come from release 1.1's final layout. The mean register latencies after the tree are held
# to the 900 MHz layout's tree stage figures (246.7 ps for clk_core and 250.7 ps for clk_cfg at
# SS on placement wires), so that the part drops into the same tree. Spare groups stand 24 um
# apart.
LP_SETTINGS := FLOW_PIN_TABLE=$(LP)/pins.txt FLOW_TREE_CORE_LATENCY=246.7 FLOW_TREE_CFG_LATENCY=250.7 \
    FLOW_SPARE_PITCH=24
lp_make = $(MAKE) --no-print-directory BUILD=$(LP_FLOW) RTL="$(LP_RTL)" SDC_SHIFT=$(LP_SDC)/dce_shift.sdc $(LP_SETTINGS)

# the shift constraints of the 900 MHz part with the spare gates' own line
LP_SDC := $(LP)/constraints
$(LP_SDC)/dce_shift.sdc: constraints/dce_shift.sdc constraints/dce_lp_spares.sdc
	mkdir -p $(@D)
	cat $^ > $@

$(LP)/pins.txt: $(ECO_FLOW)/6_final.def scripts/def_pins.py
	mkdir -p $(@D)
	python3 scripts/def_pins.py $< > $@

# The spare flops are registers that synthesis never saw, so sign-off's netlist for the register
# comparison is the one after the spare cells went in, taps left out.
$(LP_FLOW)/3_1_spares.v: $(LP_FLOW)/3_1_place.odb flow/eq_netlist.tcl
	EQ_DB=$(abspath $<) EQ_NETLIST=$(abspath $@) BUILD_DIR=$(abspath $(LP_FLOW)) $(LAYOUT) flow/eq_netlist.tcl > $(LP_FLOW)/3_1_spares.log 2>&1 || \
	    { tail -n 20 $(LP_FLOW)/3_1_spares.log; false; }

.PHONY: lp lp-flow lp-layout lp-make
# the part through placement, to the routed layout, and to GDS with its pictures
lp-flow: lp-source $(LP)/pins.txt $(LP_SDC)/dce_shift.sdc
	$(lp_make) flow
lp-layout: lp-source $(LP)/pins.txt $(LP_SDC)/dce_shift.sdc
	$(lp_make) layout
lp: lp-source $(LP)/pins.txt $(LP_SDC)/dce_shift.sdc
	$(lp_make) gds pictures $(LP_FLOW)/3_1_spares.v
# any target of the main makefile in the part's settings: make lp-make LP_GOAL="..."
lp-make: lp-source $(LP)/pins.txt $(LP_SDC)/dce_shift.sdc
	$(lp_make) $(LP_GOAL)

# hand-off views of the part's layout, and the committed copies that sign-off holds to them
LP_VIEWS := $(LP)/views
lp_views_make = $(lp_make) VIEWS=$(LP_VIEWS) VIEWS_SOURCE=$(LP_FLOW) VIEWS_CONFIG=signoff/dce_lp.toml
.PHONY: lp-views lp-views-update lp-views-cases
lp-views: lp-source $(LP)/pins.txt
	$(lp_views_make) views
lp-views-cases: lp-source $(LP)/pins.txt
	$(lp_views_make) views-cases
lp-views-update: lp-views
	mkdir -p views/lp
	cp $(LP_VIEWS)/dce.lef $(LP_VIEWS)/dce_ss.lib $(LP_VIEWS)/dce_tt.lib $(LP_VIEWS)/dce_ff.lib \
	    $(LP_VIEWS)/dce_func.sdc $(LP_VIEWS)/dce_shift.sdc views/lp/

# The drop-in keeps release 1.1's clock insertion: the mean register latency of each clock at SS
# and at FF, on extracted wires, within 10 ps of release 1.1's layout, measured by the grade's
# script one corner a session.
LP_OWN := $(LP)/own
LP_INSERTION_PS := 10
lp_trees = $(call own_layout,scripts/own/clock_trees.tcl,OWN_DEF=$(1)/6_final.def OWN_SPEF=$(1)/6_final.spef \
    OWN_CORNER=$(2) OWN_LIBS="$($(2)_LIBS) $(MACRO_LIBS)" OWN_SDC=$(SDC_FUNC)) > $(LP_OWN)/$(3).log 2>&1 || \
    { tail -n 5 $(LP_OWN)/$(3).log; echo "FAIL clock trees could not be measured, see $(LP_OWN)/$(3).log"; false; }
lp_insertion = python3 scripts/own/insertion_match.py $(LP_INSERTION_PS) $(LP_OWN)/trees_lp_ss.log $(1) \
    $(LP_OWN)/trees_lp_ff.log $(2)
.PHONY: lp-insertion lp-insertion-case
lp-insertion: $(LP_FLOW)/6_final.odb $(ECO_FLOW)/6_final.odb
	@echo "== clock insertion of the low-power part against release 1.1"
	@mkdir -p $(LP_OWN)
	@$(call lp_trees,$(LP_FLOW),SS,trees_lp_ss)
	@$(call lp_trees,$(LP_FLOW),FF,trees_lp_ff)
	@$(call lp_trees,$(ECO_FLOW),SS,trees_base_ss)
	@$(call lp_trees,$(ECO_FLOW),FF,trees_base_ff)
	@grep -hE "^FIGURE clk_core_(ss|ff)_(insertion|sram)" $(LP_OWN)/trees_lp_ss.log $(LP_OWN)/trees_lp_ff.log
	@$(call lp_insertion,$(LP_OWN)/trees_base_ss.log,$(LP_OWN)/trees_base_ff.log) > $(LP_OWN)/insertion.log 2>&1; status=$$?; \
	    cat $(LP_OWN)/insertion.log; [ $$status -eq 0 ] && grep -q "^PASS " $(LP_OWN)/insertion.log

# release 1.1's figures made 11 ps later must fail
lp-insertion-case: lp-insertion
	@echo "== case: release 1.1's mean insertion 11 ps later at both corners"
	@for corner in ss ff; do \
	    awk '/^FIGURE clk_[a-z]+_[a-z]+_insertion_ps / { $$3 = $$3 + 11 } { print }' $(LP_OWN)/trees_base_$$corner.log \
	        > $(LP_OWN)/trees_late_$$corner.log; \
	done
	@! $(call lp_insertion,$(LP_OWN)/trees_late_ss.log,$(LP_OWN)/trees_late_ff.log) > $(LP_OWN)/insertion_case.log 2>&1
	@grep -E "^FIGURE|^FAIL" $(LP_OWN)/insertion_case.log
	@grep -q "^FAIL mean insertion" $(LP_OWN)/insertion_case.log && echo "case late_base fails as it should"

# the project's own checks on the part's layout
.PHONY: own-lp lp-ci lp-signoff
own-lp: lp
	$(MAKE) --no-print-directory own-checks OWN=$(LP_OWN) OWN_DEF=$(LP_FLOW)/6_final.def \
	    OWN_NETLIST=$(LP_FLOW)/6_final.v OWN_GDS=$(LP_FLOW)/6_final.gds

# The part's part of continuous integration: sign-off's function checks with mutants, the gate
# enable proof and its case, the flow through placement with its checks, the spare-cell check and
# its cases on the placed DEF, equivalence of the synthesized and the placed netlist, and
# sign-off's early check on the placed DEF. The pins come from release 1.1's final layout.
.PHONY: lp-ci-function lp-ci-layout lp-ci-early
CI_JOBS ?= 8
lp-ci:
	$(MAKE) --no-print-directory lp-ci-function
	$(MAKE) --no-print-directory lp-ci-layout
	$(MAKE) --no-print-directory lp-ci-early
lp-ci-function: lp-source
	signoff run signoff/dce_lp.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci.lp
lp-ci-layout:
	$(MAKE) --no-print-directory lp-gate-proof lp-gate-proof-case
	$(MAKE) --no-print-directory lp-make LP_GOAL="flow check-floorplan check-floorplan-case equivalence equivalence-placed"
	$(MAKE) --no-print-directory lp-spares lp-spares-case SPARES_DEF=$(LP_FLOW)/3_3_repair.def
lp-ci-early:
	signoff run signoff/dce_lp.toml --early $(LP_FLOW)/3_3_repair.def -j $(CI_JOBS) --out build/signoff/ci.lp.early

# the part's sign-off, its drop-in insertion check, the gate enable proof, the spare-cell check
# and the duty run, each with its case where it has one, and the own checks on its layout
lp-signoff: lp lp-views
	status=0; signoff run $(SIGNOFF_JOBS) signoff/dce_lp.toml || status=$$?; \
	$(MAKE) --no-print-directory lp-insertion lp-insertion-case || status=1; \
	$(MAKE) --no-print-directory lp-gate-proof lp-gate-proof-case || status=1; \
	$(MAKE) --no-print-directory lp-spares lp-spares-case || status=1; \
	$(MAKE) --no-print-directory lp-duty || status=1; \
	$(MAKE) --no-print-directory own-lp || status=1; \
	exit $$status

include lp/spares.mk
include tests/lp/checks.mk

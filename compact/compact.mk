# release 1.4: the compact part, release 1.3's low-power design on a die of 181.440 x 113.400 um,
# laid out in a folder of its own from the low-power part's RTL and constraints
COMPACT := build/compact
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_DIE := 181.440 113.400

# The core is the die less the eight-row margin. Pins come from release 1.3's final layout,
# scaled into the shorter edges. The tree is not held to an earlier part's insertion. The
# floorplan check takes the part's channel and placed utilization figures.
COMPACT_SETTINGS := FLOW_PIN_TABLE=$(COMPACT)/pins.txt FLOW_CORE_WIDTH=177.120 FLOW_CORE_HEIGHT=109.080 \
    FLOW_SPARE_PITCH=20 FLOW_SPARE_ROWS=7 FLOW_FLOORPLAN_CHANNEL=23:25 FLOW_FLOORPLAN_UTILIZATION=66:76
compact_make = $(MAKE) --no-print-directory BUILD=$(COMPACT_FLOW) RTL="$(LP_RTL)" SDC_SHIFT=$(LP_SDC)/dce_shift.sdc \
    $(COMPACT_SETTINGS)

# the west and east pins sit from 4 um above the macros (91 um) to 4 um below the top, as in
# release 1.3
$(COMPACT)/pins.txt: $(LP_FLOW)/6_final.def scripts/scale_pins.py compact/compact.mk
	mkdir -p $(@D)
	python3 scripts/scale_pins.py $< $(COMPACT_DIE) 2.16 91 > $@

$(COMPACT_FLOW)/3_1_spares.v: $(COMPACT_FLOW)/3_1_place.odb flow/eq_netlist.tcl
	EQ_DB=$(abspath $<) EQ_NETLIST=$(abspath $@) BUILD_DIR=$(abspath $(COMPACT_FLOW)) $(LAYOUT) flow/eq_netlist.tcl \
	    > $(COMPACT_FLOW)/3_1_spares.log 2>&1 || { tail -n 20 $(COMPACT_FLOW)/3_1_spares.log; false; }

.PHONY: compact compact-flow compact-layout compact-make compact-inputs
compact-inputs:
	$(MAKE) --no-print-directory lp-layout
	$(MAKE) --no-print-directory $(COMPACT)/pins.txt $(LP_SDC)/dce_shift.sdc
# the part through placement, to the routed layout, and to GDS with its pictures
compact-flow: compact-inputs
	$(compact_make) flow
compact-layout: compact-inputs
	$(compact_make) layout
compact: compact-inputs
	$(compact_make) gds pictures $(COMPACT_FLOW)/3_1_spares.v
# any target of the main makefile in the part's settings: make compact-make COMPACT_GOAL="..."
compact-make: compact-inputs
	$(compact_make) $(COMPACT_GOAL)

# hand-off views of the part's layout, and the committed copies that sign-off holds to them
COMPACT_VIEWS := $(COMPACT)/views
compact_views_make = $(compact_make) VIEWS=$(COMPACT_VIEWS) VIEWS_SOURCE=$(COMPACT_FLOW) VIEWS_CONFIG=signoff/dce_compact.toml
.PHONY: compact-views compact-views-update compact-views-cases
compact-views: compact-inputs
	$(compact_views_make) views
compact-views-cases: compact-inputs
	$(compact_views_make) views-cases
compact-views-update: compact-views
	mkdir -p views/compact
	cp $(COMPACT_VIEWS)/dce.lef $(COMPACT_VIEWS)/dce_ss.lib $(COMPACT_VIEWS)/dce_tt.lib $(COMPACT_VIEWS)/dce_ff.lib \
	    $(COMPACT_VIEWS)/dce_func.sdc $(COMPACT_VIEWS)/dce_shift.sdc views/compact/

# the project's own checks on the part's layout, with the starting and placed utilization; the
# outline check's floor is the part's least placed utilization, 66%, so that its case (half the
# cells taken out, about 58%) fails
COMPACT_OWN := $(COMPACT)/own
compact_own = $(MAKE) --no-print-directory OWN=$(COMPACT_OWN) OWN_DEF=$(COMPACT_FLOW)/6_final.def \
    OWN_NETLIST=$(COMPACT_FLOW)/6_final.v OWN_GDS=$(COMPACT_FLOW)/6_final.gds OWN_SPEF=$(COMPACT_FLOW)/6_final.spef \
    OWN_START_DEF=$(COMPACT_FLOW)/2_1_floorplan.def OWN_PLACED_DEF=$(COMPACT_FLOW)/3_3_repair.def \
    OWN_UTILIZATION_MIN=66
.PHONY: own-compact own-compact-cases compact-figures
own-compact: compact
	$(compact_own) own-checks
own-compact-cases: compact
	$(compact_own) own-cases
# skew and insertion of both clocks at SS and FF for the integration notes
compact-figures: compact
	$(compact_own) own-figures

# the spare-cell check and its cases on the part's layout, and its generated list
COMPACT_SPARES := SPARES_OUT=$(COMPACT)/spares SPARES_MOVED=spare_1_2,spare_1_3
.PHONY: compact-spares compact-spare-list
compact-spares: compact
	$(MAKE) --no-print-directory lp-spares lp-spares-case $(COMPACT_SPARES) SPARES_DEF=$(COMPACT_FLOW)/6_final.def
compact-spare-list: compact
	$(PYTHON_EXE) scripts/spare_list.py $(COMPACT_FLOW)/6_final.def doc/compact_spare_cells.rst compact-spare-list

# the released parts' channel and utilization ranges must fail the part's placed layout
.PHONY: compact-floorplan-case
compact-floorplan-case:
	! $(compact_make) check-floorplan FLOW_FLOORPLAN_CHANNEL=28:34 FLOW_FLOORPLAN_UTILIZATION=50:65 \
	    > $(COMPACT)/floorplan_case.log 2>&1
	grep -E "^FAIL (channel|utilization)" $(COMPACT)/floorplan_case.log
	@echo "case released ranges fails as it should"

# The part's sign-off, the gate enable proof on its RTL, the spare-cell check, and the own checks
# with the clock figures on its layout, each with its case where it has one
.PHONY: compact-signoff
compact-signoff: compact compact-views
	status=0; signoff run $(SIGNOFF_JOBS) signoff/dce_compact.toml || status=$$?; \
	$(MAKE) --no-print-directory compact-floorplan-case || status=1; \
	$(MAKE) --no-print-directory lp-gate-proof lp-gate-proof-case || status=1; \
	$(MAKE) --no-print-directory compact-spares || status=1; \
	$(MAKE) --no-print-directory own-compact own-compact-cases compact-figures || status=1; \
	exit $$status

# The part's part of continuous integration: the flow through placement with its stage and
# floorplan checks and their cases, the equivalence of the synthesized and the placed netlist
# with the RTL, the spare-cell check and its cases on the placed DEF, the
# directed runs of the parameter sample points and of a refused setup, and sign-off's early check
# on the placed DEF. Its function checks are release 1.3's, on the same RTL.
.PHONY: compact-ci-layout compact-ci-early
compact-ci-layout:
	$(MAKE) --no-print-directory compact-make COMPACT_GOAL="flow check-floorplan check-floorplan-case equivalence equivalence-placed"
	$(MAKE) --no-print-directory compact-floorplan-case
	$(MAKE) --no-print-directory lp-spares lp-spares-case $(COMPACT_SPARES) SPARES_DEF=$(COMPACT_FLOW)/3_3_repair.def
	$(MAKE) --no-print-directory directed directed-case
compact-ci-early:
	signoff run signoff/dce_compact.toml --early $(COMPACT_FLOW)/3_3_repair.def -j $(CI_JOBS) --out build/signoff/ci.compact.early

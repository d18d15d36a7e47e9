# release 1.6: the compact part with each table way's SRAM clock gate opened by its exact chip enable,
# synthesized and laid out again in release 1.5's outline
CPOW := build/compact_power
CPOW_SRC := $(CPOW)/src
CPOW_PATCHES := $(CECO_PATCHES) compact_power/rtl.patch $(CPOW_WALKER_PATCHES)

.PHONY: compact-power-source
# release 1.5's patched copy with the new enables on top, and its design description
compact-power-source:
	scripts/copy_source.sh $(CPOW_SRC) 1111,2222 $(CPOW_PATCHES)
# release 1.5's patched copy with the walker's mend, which the proofs and the duty run compare with,
# in a folder of the part's own, so that no other sign-off stream sees its source folder rewritten
CPOW_BASE_SRC := $(CPOW)/base/src
.PHONY: compact-power-base-source
compact-power-base-source:
	scripts/copy_source.sh $(CPOW_BASE_SRC) 1111,2222 $(CECO_PATCHES) $(WALKER_PATCHES)
CPOW_RTL = $(addprefix $(CPOW_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The layout: release 1.5's outline, pins, grid and spare grid from the compact part's settings.
# Each table way's capture flops and clock gate are fixed at their macro pins before global
# placement. The tree is held to the compact part's tree-stage latencies on placement wires. On
# the walker's mend the compact part's clusters of 20 sinks within 40 um gave a tree of seven
# levels and 259.5 ps, and clusters of 30 within 60 um six levels and 240.7 ps.
CPOW_FLOW := $(CPOW)/flow
CPOW_SETTINGS := $(COMPACT_SETTINGS) FLOW_TREE_CORE_LATENCY=241.9 FLOW_TREE_CFG_LATENCY=241.0 FLOW_ROUTE_SETUP_MARGIN=90 \
    FLOW_TREE_CLUSTER_SIZE=30 FLOW_TREE_CLUSTER_DIAMETER=60
cpow_make = $(MAKE) --no-print-directory BUILD=$(CPOW_FLOW) RTL="$(CPOW_RTL)" SDC_SHIFT=$(LP_SDC)/dce_shift.sdc \
    PLACE_SCRIPT=flow/place_ways.tcl $(CPOW_SETTINGS)

$(CPOW_FLOW)/3_1_spares.v: $(CPOW_FLOW)/3_1_place.odb flow/eq_netlist.tcl
	EQ_DB=$(abspath $<) EQ_NETLIST=$(abspath $@) BUILD_DIR=$(abspath $(CPOW_FLOW)) $(LAYOUT) flow/eq_netlist.tcl \
	    > $(CPOW_FLOW)/3_1_spares.log 2>&1 || { tail -n 20 $(CPOW_FLOW)/3_1_spares.log; false; }

.PHONY: compact-power compact-power-flow compact-power-layout compact-power-make compact-power-inputs
compact-power-inputs: compact-inputs compact-power-source
compact-power-flow: compact-power-inputs
	$(cpow_make) flow
compact-power-layout: compact-power-inputs
	$(cpow_make) layout
compact-power: compact-power-inputs
	$(cpow_make) gds pictures $(CPOW_FLOW)/3_1_spares.v
# any target of the main makefile in the part's settings: make compact-power-make CPOW_GOAL="..."
compact-power-make: compact-power-inputs
	$(cpow_make) $(CPOW_GOAL)

# the directed runs on the part's copy, which the fault of the stale rate reads
.PHONY: compact-power-directed
compact-power-directed: LP_SRC = $(CPOW_SRC)
compact-power-directed: DIRECTED_MODELS += tests/models/ICGx8DC_ASAP7_75t_SL.v
compact-power-directed: DIRECTED_DEFINES = $(call simulate_define,WALKER_WAYS)
compact-power-directed: compact-power-source
	@$(call directed_runs,$(CPOW_SRC),$(CPOW)/directed); [ "$$(cat $(CPOW)/directed/failed)" = 0 ]
include tests/compact_power/checks.mk
include compact_power/checks.mk

# The part's sign-off, its drop-in insertion check, the three proofs, the duty run, the global-route
# reserve, the enable and divider paths, the spare-cell check, the walker's cases on the unmended
# walker and the own checks with the clock figures, each with its case where it has one
.PHONY: compact-power-signoff
compact-power-signoff: compact-power compact-power-views
	status=0; signoff run $(SIGNOFF_JOBS) signoff/dce_compact_power.toml || status=$$?; \
	$(MAKE) --no-print-directory compact-power-insertion compact-power-insertion-case || status=1; \
	$(MAKE) --no-print-directory compact-power-gate-proof compact-power-gate-proof-case || status=1; \
	$(MAKE) --no-print-directory compact-power-implies-proof compact-power-implies-proof-case compact-power-exact-proof-case compact-power-spare-proof-case || status=1; \
	$(MAKE) --no-print-directory compact-power-equivalence-rtl compact-power-equivalence-rtl-case || status=1; \
	$(MAKE) --no-print-directory compact-power-duty compact-power-duty-case || status=1; \
	$(MAKE) --no-print-directory compact-power-reserve compact-power-reserve-case || status=1; \
	$(MAKE) --no-print-directory compact-power-paths compact-power-paths-case || status=1; \
	$(MAKE) --no-print-directory compact-power-floorplan-case || status=1; \
	$(MAKE) --no-print-directory compact-power-spares || status=1; \
	$(MAKE) --no-print-directory walker-bench-case-compact-power || status=1; \
	$(MAKE) --no-print-directory own-compact-power own-compact-power-cases compact-power-figures || status=1; \
	exit $$status

# The part's part of continuous integration: sign-off's function checks with mutants on its copy,
# and the proofs on its RTL with their cases; the flow through placement with the floorplan check
# and its cases, and the equivalence of the synthesized and the placed netlist with the part's RTL;
# sign-off's early check on the placed DEF
.PHONY: compact-power-ci-function compact-power-ci-layout compact-power-ci-early
compact-power-ci-layout:
	$(MAKE) --no-print-directory compact-power-make CPOW_GOAL="flow check-floorplan check-floorplan-case equivalence equivalence-placed"
	$(MAKE) --no-print-directory compact-power-floorplan-case
compact-power-ci-early:
	signoff run signoff/dce_compact_power.toml --early $(CPOW_FLOW)/3_3_repair.def -j $(CI_JOBS) \
	    --out build/signoff/ci.compact_power.early
compact-power-ci-function: compact-power-source
	signoff run signoff/dce_compact_power.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out build/signoff/ci.compact_power
	$(MAKE) --no-print-directory compact-power-gate-proof compact-power-gate-proof-case
	$(MAKE) --no-print-directory compact-power-implies-proof compact-power-implies-proof-case compact-power-exact-proof-case \
	    compact-power-spare-proof-case
	$(MAKE) --no-print-directory compact-power-equivalence-rtl compact-power-equivalence-rtl-case

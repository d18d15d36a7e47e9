# project's own checks, on the final layout, netlist and GDS unless told otherwise
OWN := build/own
OWN_DEF ?= build/flow/6_final.def
OWN_NETLIST ?= build/flow/6_final.v
OWN_GDS ?= build/flow/6_final.gds
OWN_LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
OWN_LEFS = $(STACK)/tech_7m.lef $(CELL_LEFS) $(MACRO_LEFS)
OWN_CASES := $(OWN)/cases
# the least final utilization the outline check accepts: 52%, at which the first outline was fixed,
# unless a part with an outline of its own gives its own floor
OWN_UTILIZATION_MIN ?= 52
PYTHON_EXE ?= python3

OWN_CHECKS := own-scan own-reset own-slvt own-straps own-layers own-outline own-gating
.PHONY: own-checks own-cases own-placed $(OWN_CHECKS) $(OWN_CHECKS:own-%=own-case-%)

# checks by their inputs
own_layout = OWN_LEFS="$(OWN_LEFS)" $(2) $(LAYOUT) $(1)
scan_check = $(call own_layout,scripts/own/scan_chains.tcl,OWN_DEF=$(1) OWN_CHAINS=$(3)/scan_chains.txt) && \
    scripts/own/scan_shift.sh $(2) $(3)/scan_chains.txt $(OWN)/cells.v $(3)/scan
reset_check = SIMULATE="$(SIMULATE)" scripts/own/reset_unknown.sh $(1) $(OWN)/cells.v $(2)/reset
slvt_check = $(call own_layout,scripts/own/slvt_share.tcl,OWN_DEF=$(1))
straps_check = $(call own_layout,scripts/own/strap_tracks.tcl,OWN_DEF=$(1))
layers_check = $(PYTHON_EXE) scripts/own/gds_layers.py $(1) $(OWN_LAYER_MAP)
# a part that gives its floorplan and placed DEFs also prints its starting and placed utilization
outline_check = $(if $(OWN_START_DEF),$(PYTHON_EXE) scripts/own/utilization.py start $(OWN_START_DEF) $(OWN_LEFS) && \
    $(PYTHON_EXE) scripts/own/utilization.py placed $(OWN_PLACED_DEF) $(OWN_LEFS) && )$(call own_layout,scripts/own/outline.tcl,OWN_DEF=$(1) OWN_UTILIZATION_MIN=$(OWN_UTILIZATION_MIN))
gating_check = $(call own_layout,scripts/own/gated_flops.tcl,OWN_NETLIST=$(1))

# a check passes on PASS and exit 0; its log stays in the build folder
own_run = mkdir -p $(OWN); { $(1); } > $(OWN)/$(2).log 2>&1; status=$$?; \
    grep -E "^(FIGURE|PASS|FAIL) " $(OWN)/$(2).log; \
    if ! grep -qE "^(PASS|FAIL) " $(OWN)/$(2).log; then \
        grep -m 3 -iE "error" $(OWN)/$(2).log; echo "FAIL $(2) could not run, see $(OWN)/$(2).log"; \
    fi; \
    [ $$status -eq 0 ] && grep -q "^PASS " $(OWN)/$(2).log

# on a bad input it must measure its figure, then fail for the reason given
own_fails = mkdir -p $(OWN_CASES); { $(1); } > $(OWN_CASES)/$(2).log 2>&1; status=$$?; \
    grep -E "^(FIGURE|PASS|FAIL) " $(OWN_CASES)/$(2).log; \
    if [ $$status -ne 0 ] && grep -qE "^FIGURE [a-z0-9_]+ [0-9.]+(/8)?$$" $(OWN_CASES)/$(2).log && \
        grep -q "^FAIL .*$(3)" $(OWN_CASES)/$(2).log; then \
        echo "case $(2) fails as it should"; \
    else \
        echo "FAIL the check did not fail on the case $(2), see $(OWN_CASES)/$(2).log"; false; \
    fi
own_case = mkdir -p $(OWN_CASES); $(call own_layout,tests/cases/own/$(1).tcl,OWN_DEF=$(OWN_DEF) OWN_NETLIST=$(OWN_NETLIST) \
    OWN_CASE_DEF=$(OWN_CASES)/$(1).def OWN_CASE_NETLIST=$(OWN_CASES)/$(1).v) > $(OWN_CASES)/$(1)_input.log 2>&1 || \
    { tail -n 5 $(OWN_CASES)/$(1)_input.log; echo "FAIL the case $(1) could not be made"; false; }

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; false; else echo "own checks pass"; fi

own-cases:
	@failed=""; \
	for check in $(OWN_CHECKS:own-%=own-case-%); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own cases not failed:$$failed"; false; else echo "every own check fails its case"; fi

# the placed design, which has no GDS yet
own-placed: $(OWN)/placed.v
	-$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out own-layers,$(OWN_CHECKS))" \
	    OWN_DEF=$(BUILD)/3_3_repair.def OWN_NETLIST=$(OWN)/placed.v
	$(MAKE) --no-print-directory own-cases OWN_DEF=$(BUILD)/3_3_repair.def OWN_NETLIST=$(OWN)/placed.v
$(OWN)/placed.v: $(BUILD)/3_3_repair.def scripts/own/write_netlist.tcl
	mkdir -p $(OWN)
	$(call own_layout,scripts/own/write_netlist.tcl,OWN_DEF=$< OWN_OUTPUT=$@) > $(OWN)/placed_netlist.log 2>&1

# cell models from Liberty
$(OWN)/cells.v: scripts/own/cell_models.tcl $(SLOW_LIBS)
	mkdir -p $(OWN)
	OWN_LIBS="$(SLOW_LIBS)" OWN_LEFS="$(CELL_LEFS)" OWN_CELLS=$@ yosys -q -c scripts/own/cell_models.tcl

# the checks
own-scan: $(OWN)/cells.v
	@echo "== scan shift through every chain"
	@$(call own_run,$(call scan_check,$(OWN_DEF),$(OWN_NETLIST),$(OWN)),scan)
own-reset: $(OWN)/cells.v
	@echo "== four-state outputs after reset"
	@$(call own_run,$(call reset_check,$(OWN_NETLIST),$(OWN)),reset)
own-slvt:
	@echo "== SLVT share"
	@$(call own_run,$(call slvt_check,$(OWN_DEF)),slvt)
own-straps:
	@echo "== M6 and M7 tracks under straps"
	@$(call own_run,$(call straps_check,$(OWN_DEF)),straps)
own-layers:
	@echo "== GDS shapes above M7"
	@$(call own_run,$(call layers_check,$(OWN_GDS)),layers)
own-outline:
	@echo "== utilization and outline"
	@$(call own_run,$(call outline_check,$(OWN_DEF)),outline)
own-gating:
	@echo "== clock-gated flip-flops"
	@$(call own_run,$(call gating_check,$(OWN_NETLIST)),gating)

# the bad inputs
own-case-scan: $(OWN)/cells.v
	@echo "== case: one flop passed over in the netlist"
	@$(call own_case,scan_bypass)
	@$(call own_fails,$(call scan_check,$(OWN_DEF),$(OWN_CASES)/scan_bypass.v,$(OWN_CASES)),scan_bypass,chains)
	@echo "== case: a port gate that takes scan_mode through one inverter"
	@$(call own_case,inverted_mode)
	@$(call own_fails,$(call scan_check,$(OWN_CASES)/inverted_mode.def,$(OWN_NETLIST),$(OWN_CASES)),inverted_mode,chains)
own-case-reset: $(OWN)/cells.v
	@echo "== case: an output flop without reset"
	@$(call own_case,unreset_output)
	@$(call own_fails,$(call reset_check,$(OWN_CASES)/unreset_output.v,$(OWN_CASES)),unreset_output,unknown)
own-case-slvt:
	@echo "== case: a third of the RVT cells turned SLVT"
	@$(call own_case,slvt_swap)
	@$(call own_fails,$(call slvt_check,$(OWN_CASES)/slvt_swap.def),slvt_swap,SLVT)
own-case-straps:
	@echo "== case: dense straps on M6 and M7"
	@$(call own_case,dense_straps)
	@$(call own_fails,$(call straps_check,$(OWN_CASES)/dense_straps.def),dense_straps,quarter)
own-case-layers:
	@echo "== case: a box on M8 in the kit's cell GDS"
	@mkdir -p $(OWN_CASES)
	@$(PYTHON_EXE) tests/cases/own/m8_shape.py $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(OWN_CASES)/m8_shape.gds
	@$(call own_fails,$(call layers_check,$(OWN_CASES)/m8_shape.gds),m8_shape,M8)
own-case-outline:
	@echo "== case: half the cells taken out"
	@$(call own_case,sparse_core)
	@$(call own_fails,$(call outline_check,$(OWN_CASES)/sparse_core.def),sparse_core,utilization)
own-case-gating:
	@echo "== case: every clock gate passed over"
	@$(call own_case,ungated_flops)
	@$(call own_fails,$(call gating_check,$(OWN_CASES)/ungated_flops.v),ungated_flops,gated)

# figures for the integration notes: each clock tree at SS and at FF, one corner a session, on the
# final layout's extracted wires, and the core utilization
OWN_SPEF ?= build/flow/6_final.spef
clock_trees = $(call own_layout,scripts/own/clock_trees.tcl,OWN_DEF=$(1) OWN_SPEF=$(2) OWN_CORNER=$(3) \
    OWN_LIBS="$($(3)_LIBS) $(MACRO_LIBS)" OWN_SDC=$(SDC_FUNC))
.PHONY: own-figures own-case-figures
own-figures:
	@echo "== clock trees at SS"
	@$(call own_run,$(call clock_trees,$(OWN_DEF),$(OWN_SPEF),SS),clock_trees_ss)
	@echo "== clock trees at FF"
	@$(call own_run,$(call clock_trees,$(OWN_DEF),$(OWN_SPEF),FF),clock_trees_ff)
	@echo "== core utilization"
	@$(call own_run,$(call outline_check,$(OWN_DEF)),utilization)

# the final layout's parasitics read onto the placed one leave its nets bare
own-case-figures:
	@echo "== case: the final parasitics on the placed layout"
	@$(call own_fails,$(call clock_trees,$(BUILD)/3_3_repair.def,$(OWN_SPEF),SS),placed_parasitics,parasitics)

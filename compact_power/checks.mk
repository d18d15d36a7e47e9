# Checks of release 1.6 on its layout, each with its case. On the part's own folder a check makes
# the layout first. With CPOW_FLOW set to another part's finished layout it reads that layout and
# builds nothing.
CPOW_CHECKS := $(CPOW)/checks
cpow_layout = $(if $(filter $(CPOW)/flow,$(CPOW_FLOW)),compact-power)
cpow_routed = $(if $(filter $(CPOW)/flow,$(CPOW_FLOW)),compact-power-grt)

.PHONY: compact-power-grt
compact-power-grt: compact-power-inputs
	$(cpow_make) $(CPOW_FLOW)/5_1_grt.odb

# a check passes on PASS and exit 0 with no FAIL, and its log stays in the checks folder
cpow_run = mkdir -p $(CPOW_CHECKS); { $(1); } > $(CPOW_CHECKS)/$(2).log 2>&1; status=$$?; \
    grep -E "^(FIGURE|PASS|FAIL) |^[a-z ]+ at [SF]{2}: slack" $(CPOW_CHECKS)/$(2).log; \
    if ! grep -qE "^(PASS|FAIL) " $(CPOW_CHECKS)/$(2).log; then \
        grep -m 3 -iE "error" $(CPOW_CHECKS)/$(2).log; echo "FAIL $(2) could not run, see $(CPOW_CHECKS)/$(2).log"; \
    fi; \
    [ $$status -eq 0 ] && grep -q "^PASS " $(CPOW_CHECKS)/$(2).log && ! grep -q "^FAIL " $(CPOW_CHECKS)/$(2).log

# on a bad input a check must fail for the reason given
cpow_fails = mkdir -p $(CPOW_CHECKS); { $(1); } > $(CPOW_CHECKS)/$(2).log 2>&1; status=$$?; \
    grep -E "^(FIGURE|PASS|FAIL) " $(CPOW_CHECKS)/$(2).log; \
    if [ $$status -ne 0 ] && grep -qE "^FAIL $(3)" $(CPOW_CHECKS)/$(2).log; then \
        echo "case $(2) fails as it should"; \
    else \
        echo "FAIL the check did not fail on the case $(2), see $(CPOW_CHECKS)/$(2).log"; false; \
    fi

# The drop-in keeps release 1.5's clock insertion: the mean register latency of each clock at SS
# and at FF, on extracted wires, within 10 ps of release 1.5's final layout, measured by the own
# script one corner a session.
CPOW_INSERTION_PS := 10
cpow_trees = $(call own_layout,scripts/own/clock_trees.tcl,OWN_DEF=$(1)/6_final.def OWN_SPEF=$(1)/6_final.spef \
    OWN_CORNER=$(2) OWN_LIBS="$($(2)_LIBS) $(MACRO_LIBS)" OWN_SDC=$(SDC_FUNC)) > $(CPOW_CHECKS)/$(3).log 2>&1 || \
    { tail -n 5 $(CPOW_CHECKS)/$(3).log; echo "FAIL clock trees could not be measured, see $(CPOW_CHECKS)/$(3).log"; false; }
cpow_insertion = python3 scripts/own/insertion_match.py $(CPOW_INSERTION_PS) $(CPOW_CHECKS)/trees_part_ss.log $(1) \
    $(CPOW_CHECKS)/trees_part_ff.log $(2)
.PHONY: compact-power-insertion compact-power-insertion-case
compact-power-insertion: $(cpow_layout) $(CECO_FLOW)/6_final.odb
	@echo "== clock insertion of the part against release 1.5"
	@mkdir -p $(CPOW_CHECKS)
	@$(call cpow_trees,$(CPOW_FLOW),SS,trees_part_ss)
	@$(call cpow_trees,$(CPOW_FLOW),FF,trees_part_ff)
	@$(call cpow_trees,$(CECO_FLOW),SS,trees_base_ss)
	@$(call cpow_trees,$(CECO_FLOW),FF,trees_base_ff)
	@grep -hE "^FIGURE (clk_[a-z]+_(ss|ff)_(insertion|sram_m[a-z]+)|sram_gate_(ss|ff)_insertion_m[a-z]+)_ps" \
	    $(CPOW_CHECKS)/trees_part_ss.log $(CPOW_CHECKS)/trees_part_ff.log
	@$(call cpow_insertion,$(CPOW_CHECKS)/trees_base_ss.log,$(CPOW_CHECKS)/trees_base_ff.log) > $(CPOW_CHECKS)/insertion.log 2>&1; \
	    status=$$?; cat $(CPOW_CHECKS)/insertion.log; [ $$status -eq 0 ] && grep -q "^PASS " $(CPOW_CHECKS)/insertion.log

# Release 1.5's figures moved 11 ps away from the part's must fail. Each moves away from the
# part's figure, because a shift towards it can leave the part within 10 ps when the part's tree is
# some ps later or earlier than release 1.5's.
cpow_away = NR == FNR { if ($$1 == "FIGURE") part[$$2] = $$3; next } \
    /^FIGURE clk_[a-z]+_[a-z]+_insertion_ps / { $$3 = $$3 + ($$3 > part[$$2] ? 11 : -11) } { print }
cpow_away_fail := FAIL mean insertion of clk_cfg_ss_insertion_ps, clk_core_ss_insertion_ps, clk_cfg_ff_insertion_ps, clk_core_ff_insertion_ps more
compact-power-insertion-case: compact-power-insertion
	@echo "== case: release 1.5's mean insertion 11 ps away from the part's at both corners"
	@for corner in ss ff; do \
	    awk '$(cpow_away)' $(CPOW_CHECKS)/trees_part_$$corner.log $(CPOW_CHECKS)/trees_base_$$corner.log \
	        > $(CPOW_CHECKS)/trees_away_$$corner.log; \
	done
	@! $(call cpow_insertion,$(CPOW_CHECKS)/trees_away_ss.log,$(CPOW_CHECKS)/trees_away_ff.log) \
	    > $(CPOW_CHECKS)/insertion_case.log 2>&1
	@cat $(CPOW_CHECKS)/insertion_case.log
	@grep -q "^$(cpow_away_fail)" $(CPOW_CHECKS)/insertion_case.log && echo "case moved_base fails as it should"

# Global route leaves no gcell edge over the router's reserve on M6 or M7, where the grid takes
# its tracks. The check reads the router's final congestion table.
CPOW_RESERVE_LAYERS := M6 M7
.PHONY: compact-power-reserve compact-power-reserve-case
compact-power-reserve: $(cpow_routed)
	@echo "== gcell edges over the router's reserve on $(CPOW_RESERVE_LAYERS)"
	@$(call cpow_run,$(RESERVE_CHECK) $(CPOW_FLOW)/5_1_grt.log $(CPOW_RESERVE_LAYERS),reserve)

# release 1.4's global route, with 18 edges over on M6, must fail, and so must a log without the
# table and one with a row that the check cannot read
compact-power-reserve-case:
	@mkdir -p $(CPOW_CHECKS)
	@echo "== case: release 1.4's global route"
	@$(call cpow_fails,$(RESERVE_CHECK) $(COMPACT_FLOW)/5_1_grt.log $(CPOW_RESERVE_LAYERS),reserve_released,gcell edges over the router's reserve: M6 18$$)
	@echo "== case: a global-route log cut before its final table"
	@sed '/Final congestion report/,$$d' $(COMPACT_FLOW)/5_1_grt.log > $(CPOW_CHECKS)/grt_no_table.log
	@$(call cpow_fails,$(RESERVE_CHECK) $(CPOW_CHECKS)/grt_no_table.log $(CPOW_RESERVE_LAYERS),reserve_no_table,no congestion table)
	@echo "== case: the M7 row of the final table unreadable"
	@sed 's/^M7 .*/M7 unreadable/' $(COMPACT_FLOW)/5_1_grt.log > $(CPOW_CHECKS)/grt_bad_row.log
	@$(call cpow_fails,$(RESERVE_CHECK) $(CPOW_CHECKS)/grt_bad_row.log $(CPOW_RESERVE_LAYERS),reserve_bad_row,unread row)

# The way-enable group, to the enable pins of the four table ways' SRAM clock gates, and the share
# divider's own worst path, on the final layout's extracted wires with the functional constraints
# and their derates, one corner a session. Each session writes its worst paths in full. The
# divider must keep release 1.5's slack, measured the same way on its layout, because the flow's
# parasitics and sign-off's extraction differ by some 16 ps on that path.
CPOW_ENABLE_SETUP_PS := 20
CPOW_ENABLE_HOLD_PS := 0
cpow_paths = $(call own_layout,scripts/own/path_groups.tcl,OWN_DEF=$(1)/6_final.def OWN_SPEF=$(1)/6_final.spef \
    OWN_CORNER=$(2) OWN_LIBS="$($(2)_LIBS) $(MACRO_LIBS)" OWN_SDC=$(SDC_FUNC) OWN_REPORT=$(CPOW_CHECKS)/$(3).rpt $(4))
cpow_targets_ss = OWN_ENABLE_SETUP_MIN=$(CPOW_ENABLE_SETUP_PS) \
    OWN_DIVIDER_SETUP_MIN=$$(sed -n 's/^FIGURE divider_setup_ss_ps //p' $(CPOW_CHECKS)/paths_base_ss.log)
.PHONY: compact-power-paths compact-power-paths-case
compact-power-paths: $(cpow_layout) $(CECO_FLOW)/6_final.odb
	@echo "== release 1.5's paths at SS"
	@$(call cpow_run,$(call cpow_paths,$(CECO_FLOW),SS,paths_base_ss),paths_base_ss)
	@echo "== way enables and share divider at SS"
	@$(call cpow_run,$(call cpow_paths,$(CPOW_FLOW),SS,paths_ss,$(cpow_targets_ss)),paths_ss)
	@echo "== way enables at FF"
	@$(call cpow_run,$(call cpow_paths,$(CPOW_FLOW),FF,paths_ff,OWN_ENABLE_HOLD_MIN=$(CPOW_ENABLE_HOLD_PS)),paths_ff)

# targets of 500 ps, which no path of the part meets, must fail at both corners
compact-power-paths-case: $(cpow_layout)
	@echo "== case: every target at 500 ps"
	@$(call cpow_fails,$(call cpow_paths,$(CPOW_FLOW),SS,paths_case_ss,OWN_ENABLE_SETUP_MIN=500 OWN_DIVIDER_SETUP_MIN=500),paths_case_ss,way enable setup at SS .* below the target of 500 ps)
	@grep -q "^FAIL share divider setup at SS .* below the target of 500 ps" $(CPOW_CHECKS)/paths_case_ss.log || \
	    { echo "FAIL the divider's target did not fail on the case paths_case_ss"; false; }
	@$(call cpow_fails,$(call cpow_paths,$(CPOW_FLOW),FF,paths_case_ff,OWN_ENABLE_HOLD_MIN=500),paths_case_ff,way enable hold at FF .* below the target of 500 ps)

# The spare-cell check and its cases on the part's final layout, and its generated list. With
# release 1.5's fix in the RTL every one of the 496 spare cells is free, so none is listed in use,
# and release 1.3's grid of 480 must fail the count.
CPOW_SPARES := SPARES_OUT=$(CPOW)/spares SPARES_MOVED=spare_1_2,spare_1_3
CPOW_SPARE_CELLS := 496
CPOW_SPARE_LIST := doc/compact_power_spare_cells.rst
cpow_spare_count = grep -qx "FIGURE spare_cells $(CPOW_SPARE_CELLS)" $(1)
.PHONY: compact-power-spares compact-power-spare-list
compact-power-spares: $(cpow_layout)
	$(MAKE) --no-print-directory lp-spares lp-spares-case $(CPOW_SPARES) SPARES_DEF=$(CPOW_FLOW)/6_final.def
	@$(call cpow_spare_count,$(CPOW)/spares/check.log) && echo "PASS spare count: $(CPOW_SPARE_CELLS) cells" || \
	    { echo "FAIL spare count: not $(CPOW_SPARE_CELLS) cells, see $(CPOW)/spares/check.log"; false; }
	@$(call spare_check,$(LP_FLOW)/6_final.def) > $(CPOW)/spares/count_case.log 2>&1; \
	    grep "^FIGURE spare_cells" $(CPOW)/spares/count_case.log; \
	    if grep -q "^FIGURE spare_cells [0-9]" $(CPOW)/spares/count_case.log && \
	        ! $(call cpow_spare_count,$(CPOW)/spares/count_case.log); then \
	        echo "case released_grid fails the count as it should"; \
	    else \
	        echo "FAIL the count did not fail on release 1.3's layout, see $(CPOW)/spares/count_case.log"; false; \
	    fi
compact-power-spare-list: $(cpow_layout)
	$(PYTHON_EXE) scripts/spare_list.py $(CPOW_FLOW)/6_final.def $(CPOW_SPARE_LIST) compact-power-spare-list

# the project's own checks on the part's layout, with the starting and placed utilization and the
# compact part's floor, and the clock figures for the integration notes
CPOW_OWN := $(CPOW)/own
cpow_own = $(MAKE) --no-print-directory OWN=$(CPOW_OWN) OWN_DEF=$(CPOW_FLOW)/6_final.def \
    OWN_NETLIST=$(CPOW_FLOW)/6_final.v OWN_GDS=$(CPOW_FLOW)/6_final.gds OWN_SPEF=$(CPOW_FLOW)/6_final.spef \
    OWN_START_DEF=$(CPOW_FLOW)/2_1_floorplan.def OWN_PLACED_DEF=$(CPOW_FLOW)/3_3_repair.def \
    OWN_UTILIZATION_MIN=66
.PHONY: own-compact-power own-compact-power-cases compact-power-figures
own-compact-power: $(cpow_layout)
	$(cpow_own) own-checks
own-compact-power-cases: $(cpow_layout)
	$(cpow_own) own-cases
compact-power-figures: $(cpow_layout)
	$(cpow_own) own-figures

# the released parts' channel and utilization ranges must fail the part's placed layout
.PHONY: compact-power-floorplan-case
compact-power-floorplan-case:
	@mkdir -p $(CPOW_CHECKS)
	! $(cpow_make) check-floorplan FLOW_FLOORPLAN_CHANNEL=28:34 FLOW_FLOORPLAN_UTILIZATION=50:65 \
	    > $(CPOW_CHECKS)/floorplan_case.log 2>&1
	grep -E "^FAIL (channel|utilization)" $(CPOW_CHECKS)/floorplan_case.log
	@echo "case released ranges fails as it should"

# hand-off views of the part's layout, and the committed copies that sign-off holds to them
CPOW_VIEWS := $(CPOW)/views
cpow_views_make = $(cpow_make) VIEWS=$(CPOW_VIEWS) VIEWS_SOURCE=$(CPOW_FLOW) VIEWS_CONFIG=signoff/dce_compact_power.toml
.PHONY: compact-power-views compact-power-views-update compact-power-views-cases
compact-power-views: compact-power-inputs
	$(cpow_views_make) views
compact-power-views-cases: compact-power-inputs
	$(cpow_views_make) views-cases
compact-power-views-update: compact-power-views
	mkdir -p views/compact_power
	cp $(CPOW_VIEWS)/dce.lef $(CPOW_VIEWS)/dce_ss.lib $(CPOW_VIEWS)/dce_tt.lib $(CPOW_VIEWS)/dce_ff.lib \
	    $(CPOW_VIEWS)/dce_func.sdc $(CPOW_VIEWS)/dce_shift.sdc views/compact_power/

# power by group (clock, sequential, combinational, macros) from the power check's table of
# instances of release 1.5's and this part's last sign-off runs; the case has an unparsed figure
.PHONY: compact-power-groups compact-power-groups-case
compact-power-groups:
	@for name in dce_compact_eco dce_compact_power; do echo "== $$name"; \
	    python3 scripts/own/power_groups.py build/signoff/$$name/power/instances.tsv || exit 1; done
compact-power-groups-case:
	@if python3 scripts/own/power_groups.py tests/cases/power_groups/bad_number.tsv; then \
	    echo "FAIL case bad_number passes"; exit 1; else echo "case bad_number fails as it should"; fi

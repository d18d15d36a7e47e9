# hand-off views of the final layout, each checked as it is written
include tools/views.mk

VIEWS := build/views
# the sign-off configuration whose allowances the timing-model check reads
VIEWS_CONFIG ?= signoff/dce.toml
VIEW_CASES := $(VIEWS)/cases

# The views are written from the final layout in VIEWS_SOURCE, a folder with the flow's file names.
# Every script that the layout tool runs here reads that layout from BUILD_DIR.
VIEWS_SOURCE ?= $(BUILD)
view_tool = BUILD_DIR=$(abspath $(VIEWS_SOURCE)) $(VIEWS_LAYOUT)

TT_LIBS := $(call corner_libs,TT)
VIEW_MODELS := $(VIEWS)/dce_ss.lib $(VIEWS)/dce_tt.lib $(VIEWS)/dce_ff.lib
VIEW_CLOCK_PORTS := clk_core clk_cfg
VIEW_FILES := $(VIEWS)/dce.gds $(VIEWS)/dce.lef $(VIEW_MODELS) $(VIEWS)/dce.v $(VIEWS)/dce_physical.v \
    $(VIEWS)/dce.spef $(VIEWS)/dce_func.sdc $(VIEWS)/dce_shift.sdc $(VIEWS)/tech_7m.lef

# a view's log stays beside it, its result lines show, and its tail shows when it fails
view_run = mkdir -p $(VIEWS); { $(1); } > $(VIEWS)/$(2).log 2>&1 || { tail -n 20 $(VIEWS)/$(2).log; exit 1; }; \
    grep -E "^(FIGURE|PASS|FAIL|abstract|netlist|model) " $(VIEWS)/$(2).log || true

# on a bad input a check must fail for the reason given
view_fails = mkdir -p $(VIEW_CASES); { $(1); } > $(VIEW_CASES)/$(2).log 2>&1; status=$$?; \
    grep -E "^(FIGURE|PASS|FAIL|fault:) |Error" $(VIEW_CASES)/$(2).log; \
    if [ $$status -ne 0 ] && grep -q "$(3)" $(VIEW_CASES)/$(2).log; then \
        echo "case $(2) fails as it should"; \
    else \
        echo "FAIL the check did not fail on the case $(2), see $(VIEW_CASES)/$(2).log"; false; \
    fi

# physical-only cells have no place in the logic netlist
logic_only = ! grep -qE "^ *(FILLER|TAPCELL|DECAP|ENDCAP)[A-Za-z0-9_]* " $(1)

.PHONY: views views-update views-cases
views: $(VIEW_FILES)
	@$(call view_run,python3 scripts/views/check_timing_models.py $(VIEWS)/dce.lef $(VIEWS_CONFIG) \
	    SS:$(VIEWS)/dce_ss.lib:$(lastword $(SS_LIBS)) TT:$(VIEWS)/dce_tt.lib:$(lastword $(TT_LIBS)) \
	    FF:$(VIEWS)/dce_ff.lib:$(lastword $(FF_LIBS)),check_timing_models)

# the committed abstract and timing models, which sign-off holds to the build
views-update: views
	mkdir -p views
	cp $(VIEWS)/dce.lef $(VIEW_MODELS) views/

# GDS as signed off, with nothing above M7
$(VIEWS)/dce.gds: $(VIEWS_SOURCE)/6_final.gds scripts/own/gds_layers.py
	@$(call view_run,$(PYTHON_EXE) scripts/own/gds_layers.py $< $(PLATFORM_DIR)/KLayout/asap7.lyt,check_gds)
	cp $< $@

# abstract, netlists and parasitics from one reading of the final database
$(VIEWS)/dce.lef $(VIEWS)/dce.v $(VIEWS)/dce_physical.v $(VIEWS)/dce.spef &: $(VIEWS_SOURCE)/6_final.odb \
        scripts/views/layout_views.tcl scripts/views/check_abstract.tcl $(STACK)/tech_7m.lef
	@$(call view_run,VIEWS_DIR=$(abspath $(VIEWS)) VIEW_CLOCK_PORTS="$(VIEW_CLOCK_PORTS)" \
	    $(view_tool) scripts/views/layout_views.tcl,layout_views)
	@$(call view_run,VIEW_LEF=$(VIEWS)/dce.lef $(view_tool) scripts/views/check_abstract.tcl,check_abstract)
	$(call logic_only,$(VIEWS)/dce.v)

# Timing models take the functional constraints without a driving cell on any port. One on the
# clock ports would be counted into every arc, and the tables are indexed by input slew anyway.
$(VIEWS)/dce_views.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" $< > $@
	! grep -q "set_driving_cell" $@

# one session for each corner, with that corner's libraries alone
define timing_view
$$(VIEWS)/dce_$(1).lib: $$(VIEWS)/dce.spef $$(VIEWS)/dce_views.sdc $$(VIEWS_SOURCE)/6_final.odb scripts/views/timing_model.tcl \
        scripts/views/load_layout.tcl
	@$$(call view_run,VIEW_CORNER=$(2) VIEW_LIBS="$$($(2)_LIBS) $$(MACRO_LIBS)" VIEW_SDC=$$(VIEWS)/dce_views.sdc \
	    VIEW_SPEF=$$(VIEWS)/dce.spef VIEWS_DIR=$$(abspath $$(VIEWS)) $$(view_tool) scripts/views/timing_model.tcl,timing_model_$(1))
endef
$(eval $(call timing_view,ss,SS))
$(eval $(call timing_view,tt,TT))
$(eval $(call timing_view,ff,FF))

# The hand-off constraints of a mode are its own, with the helper's reference pins resolved on the
# final layout at SS, where the setup budgets bind. Each is checked in a fresh session on the
# hand-off netlist and parasitics against the mode's own constraints on the final database. At FF
# only hold between registers is compared, because the helper picks another register there, which
# moves every port budget by the two registers' difference.
handoff_corner = VIEW_CORNER=$(1) VIEW_LIBS="$($(1)_LIBS) $(MACRO_LIBS)" VIEW_SPEF=$(VIEWS)/dce.spef
VIEW_SDC_func = $(SDC_FUNC)
VIEW_SDC_shift = $(SDC_SHIFT)
project_slack = $(call handoff_corner,$(2)) VIEW_MODE=$(1) VIEW_SDC=$(VIEW_SDC_$(1)) \
    VIEW_SLACK=$(VIEWS)/dce_$(1)_$(2).slack $(view_tool) scripts/views/project_slack.tcl
check_handoff = $(call handoff_corner,$(2)) VIEW_MODE=$(1) VIEW_SDC=$(3) VIEW_NETLIST=$(VIEWS)/dce.v \
    VIEW_SLACK=$(VIEWS)/dce_$(1)_$(2).slack VIEW_COMPARE="$(4)" $(view_tool) scripts/views/check_handoff_sdc.tcl
SS_COMPARED := setup hold register_setup register_hold input_setup input_hold output_setup output_hold
FF_COMPARED := register_hold

# the constraints of each mode as the build gives them, so that a part with other periods or
# lines of its own hands off its own
define handoff_sdc
$$(VIEWS)/dce_$(1).sdc: $$(VIEW_SDC_$(1)) $$(VIEWS)/dce.v $$(VIEWS)/dce.spef $$(VIEWS_SOURCE)/6_final.odb \
        scripts/views/handoff_sdc.tcl scripts/views/project_slack.tcl scripts/views/check_handoff_sdc.tcl scripts/views/slack.tcl \
        scripts/views/load_layout.tcl
	@$$(call view_run,$$(call handoff_corner,SS) VIEW_SDC=$$< VIEW_HANDOFF=$$@ $$(view_tool) scripts/views/handoff_sdc.tcl,handoff_sdc_$(1))
	@$$(call view_run,$$(call project_slack,$(1),SS),project_slack_$(1)_ss)
	@$$(call view_run,$$(call check_handoff,$(1),SS,$$@,$$(SS_COMPARED)),check_sdc_$(1)_ss)
	@$$(call view_run,$$(call project_slack,$(1),FF),project_slack_$(1)_ff)
	@$$(call view_run,$$(call check_handoff,$(1),FF,$$@,$$(FF_COMPARED)),check_sdc_$(1)_ff)
endef
$(eval $(call handoff_sdc,func))
$(eval $(call handoff_sdc,shift))

# the seven-metal technology
$(VIEWS)/tech_7m.lef: $(STACK)/tech_7m.lef
	mkdir -p $(VIEWS)
	cp $< $@

# each check of the views on a bad input
case_abstract = VIEW_LEF=$(VIEW_CASES)/covered_supply_pins.lef $(view_tool) scripts/views/check_abstract.tcl
case_models = python3 scripts/views/check_timing_models.py $(VIEWS)/dce.lef $(VIEWS_CONFIG) \
    SS:$(VIEWS)/dce_ss.lib:$(lastword $(SS_LIBS)) FF:$(VIEW_CASES)/dce_ff.lib:$(lastword $(FF_LIBS))
case_parasitics = VIEW_CORNER=SS VIEW_LIBS="$(SS_LIBS) $(MACRO_LIBS)" VIEW_SDC=$(VIEWS)/dce_views.sdc \
    VIEW_SPEF=$(VIEW_CASES)/one_net.spef VIEWS_DIR=$(abspath $(VIEW_CASES)) $(view_tool) scripts/views/timing_model.tcl
case_input = $(2) $(view_tool) tests/cases/views/$(1).tcl > $(VIEW_CASES)/$(1)_input.log 2>&1 || \
    { tail -n 5 $(VIEW_CASES)/$(1)_input.log; echo "FAIL the case $(1) could not be made"; false; }

views-cases: $(VIEW_FILES)
	@mkdir -p $(VIEW_CASES)
	@echo "== case: an abstract obstructed on the whole of M7, over the supply pins"
	@$(call case_input,covered_supply_pins,VIEW_CASES=$(abspath $(VIEW_CASES)))
	@$(call view_fails,$(case_abstract),covered_supply_pins,supply pin shapes on M7 lie under an obstruction)
	@echo "== case: a fast model written with the slow corner loaded too"
	@$(call case_input,two_corner_model,VIEW_CASES=$(abspath $(VIEW_CASES)) VIEW_SDC=$(VIEWS)/dce_views.sdc VIEW_SPEF=$(VIEWS)/dce.spef)
	@$(call view_fails,$(case_models),two_corner_model,minimum_period of clk_core)
	@echo "== case: parasitics of the first net alone"
	@awk '/^\*D_NET/ { nets++ } nets < 2' $(VIEWS)/dce.spef > $(VIEW_CASES)/one_net.spef
	@$(call view_fails,$(case_parasitics),one_net,have no parasitics)
	@echo "== case: the netlist with fill and taps"
	@if $(call logic_only,$(VIEWS)/dce_physical.v); then \
	    echo "FAIL the logic netlist check passed the netlist with fill and taps"; false; \
	else \
	    echo "case physical_netlist fails as it should"; \
	fi
	@echo "== case: hand-off constraints that still source the port-budget helper"
	@$(call case_input,sourced_helper,VIEW_HANDOFF=$(VIEWS)/dce_func.sdc VIEW_CASES=$(abspath $(VIEW_CASES)))
	@$(call view_fails,$(call check_handoff,func,SS,$(VIEW_CASES)/sourced_helper.sdc,$(SS_COMPARED)),sourced_helper,sources a file: source /opt/signoff/sdc.tcl)
	@echo "== case: hand-off constraints with the port budgets on the clock edge at the port"
	@sed -E 's/ -reference_pin \[get_pins \{[^}]*\}\]//' $(VIEWS)/dce_func.sdc > $(VIEW_CASES)/port_edge.sdc
	@$(call view_fails,$(call check_handoff,func,SS,$(VIEW_CASES)/port_edge.sdc,$(SS_COMPARED)),port_edge,more than 1 ps from the project)

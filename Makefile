include tools/tools.mk
.DEFAULT_GOAL := all

PYTHON_EXE ?= python3

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build/flow
STACK := $(BUILD)/stack
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# corners in every threshold flavour, macros last
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
SS_LIBS := $(SLOW_LIBS)
FF_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# cells kept out: the kit's crowded sizes, flops without a scan twin, latches; synthesis also
# leaves out scan flops, which the scan swap puts in, and clock gates, which the RTL instantiates
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
DONT_USE := $(PLACE_DONT_USE) SDF*

SDC_FUNC := constraints/dce_func.sdc
SDC_SHIFT := constraints/dce_shift.sdc
export STACK_DIR := $(abspath $(STACK))
export BUILD_DIR := $(abspath $(BUILD))
export PLATFORM_DIR SDC_FUNC SDC_SHIFT SLOW_LIBS SS_LIBS FF_LIBS MACRO_LIBS CELL_LEFS MACRO_LEFS PLACE_DONT_USE DONT_USE

# a stage's log stays in the build folder, and its tail shows when it fails

# Each stage depends on a stamp that holds the hash of its inputs' content, its settings and the
# stamp of the stage before. The stamp is rewritten only when the hash changes, so new dates alone
# redo nothing, and a changed input redoes its stage and every later one. The new hash goes to a
# file of the process's own, since sign-off's two streams may check the same stamps at once.
STAMPS := $(BUILD)/stamps
stamp = @mkdir -p $(STAMPS); { echo '$(strip $(2))'; cat $(1); } | sha256sum > $@.new.$$$$; \
    if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# the summary line of a stage goes into the run record, also when the stage stops
summary = grep "^summary" $(BUILD)/$(1).log | sed "s/^summary/$$(date +%F\ %T)/" >> $(BUILD)/run_summary.txt || true

# a stage's log stays in the build folder, and its tail shows when it fails
run = $(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(2).log; $(call summary,$(2)); false; }

.DELETE_ON_ERROR:
.PHONY: all flow layout gds pictures stack check-stack check-stack-case synth floorplan place cts \
        route equivalence equivalence-placed equivalence-cases check-tools check-floorplan check-floorplan-case signoff signoff-early ci \
        picture clean-flow FORCE
all: gds pictures eco g1 lp compact compact-eco compact-power
flow: $(BUILD)/3_3_repair.def
layout: $(BUILD)/6_final.def
gds: $(BUILD)/6_final.gds
pictures: $(BUILD)/placed.png $(BUILD)/cts.png $(BUILD)/routed.png
FORCE:

# seven-metal stack
stack: $(STACK)/tech_7m.lef
$(STAMPS)/stack: FORCE
	$(call stamp,scripts/derive_stack.tcl $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef,$(PLATFORM_DIR))
$(STACK)/tech_7m.lef: $(STAMPS)/stack
	tclsh scripts/derive_stack.tcl $(PLATFORM_DIR) $(STACK)

check-stack: $(STACK)/tech_7m.lef
	tclsh scripts/check_stack.tcl $(PLATFORM_DIR) $(STACK)

# a derived LEF that keeps an M8 must fail the check
check-stack-case: $(STACK)/tech_7m.lef
	rm -rf $(BUILD)/stack_case && cp -r $(STACK) $(BUILD)/stack_case
	cat tests/cases/stack/extra_layer.lef >> $(BUILD)/stack_case/tech_7m.lef
	! tclsh scripts/check_stack.tcl $(PLATFORM_DIR) $(BUILD)/stack_case

# synthesis
synth: $(BUILD)/1_synth.v
$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(SDC_FUNC) tools/synth.tcl,$(SYNTHESIZE) $(RTL) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))
$(BUILD)/1_synth.v: $(STAMPS)/synth
	mkdir -p $(BUILD)
	$(call run,$(SYNTHESIZE) $(BUILD) $(SDC_FUNC) $(RTL),1_synth)
	grep -E "FLOW-040|^cells|^registers|^area|^worst" $(BUILD)/1_synth.log

# layout stages: NAME, script, stage before, its output, other scripts that it sources
LOAD := flow/load.tcl flow/checks.tcl $(LAYOUT_HOOKS) $(SDC_FUNC) $(SDC_SHIFT) $(STAMPS)/stack $(FLOW_PIN_TABLE)
# settings that the flow scripts read from the environment as FLOW_NAME; a build that sets none
# runs with the 900 MHz layout's values
FLOW_SETTING_NAMES := PIN_TABLE PLACE_DENSITY PLACE_SETUP_MARGIN TREE_MAX_SKEW TREE_CLUSTER_SIZE TREE_CLUSTER_DIAMETER \
    TREE_CORE_LATENCY TREE_CFG_LATENCY TREE_SETUP_MARGIN HOLD_MARGIN ROUTE_SETUP_MARGIN SPARE_PITCH \
    SPARE_ROWS CORE_WIDTH CORE_HEIGHT FLOORPLAN_CHANNEL FLOORPLAN_UTILIZATION
FLOW_SETTINGS := $(foreach name,$(FLOW_SETTING_NAMES),$(if $(FLOW_$(name)),FLOW_$(name)=$(FLOW_$(name))))
export $(addprefix FLOW_,$(FLOW_SETTING_NAMES))
# the floorplan check's ranges are read by the check alone, so they are no input of any stage and a
# check in other ranges (its case) does not lay the build out again
FLOW_CHECK_SETTING_NAMES := FLOORPLAN_CHANNEL FLOORPLAN_UTILIZATION
FLOW_STAGE_SETTINGS := $(foreach name,$(filter-out $(FLOW_CHECK_SETTING_NAMES),$(FLOW_SETTING_NAMES)),$(if $(FLOW_$(name)),FLOW_$(name)=$(FLOW_$(name))))
LAYOUT_SETTINGS := $(LAYOUT) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(CELL_LEFS) $(MACRO_LEFS) $(PLACE_DONT_USE) $(FLOW_STAGE_SETTINGS)
# a part may place with a script of its own
PLACE_SCRIPT ?= flow/place.tcl
define stage
$$(STAMPS)/$(1): $$(STAMPS)/$(3) $$(STAMPS)/stack FORCE
	$$(call stamp,$$(STAMPS)/$(3) $(2) $(5) $$(LOAD),$$(LAYOUT_SETTINGS))
$$(BUILD)/$(1).odb $$(BUILD)/$(1).def &: $$(STAMPS)/$(1) $(4) $$(STACK)/tech_7m.lef
	$$(call run,$$(LAYOUT) $(2),$(1))
	grep -E "^(outline|scan chain|corner|summary)" $$(BUILD)/$(1).log || true
	$$(call summary,$(1))
endef
$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,synth,$(BUILD)/1_synth.v))
$(eval $(call stage,2_2_scan_swap,flow/scan_swap.tcl,2_1_floorplan,$(BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_power,flow/power.tcl,2_2_scan_swap,$(BUILD)/2_2_scan_swap.odb))
$(eval $(call stage,3_1_place,$(PLACE_SCRIPT),2_3_power,$(BUILD)/2_3_power.odb,$(if $(FLOW_SPARE_PITCH),flow/spares.tcl)))
$(eval $(call stage,3_2_scan_stitch,flow/scan_stitch.tcl,3_1_place,$(BUILD)/3_1_place.odb))
$(eval $(call stage,3_3_repair,flow/repair.tcl,3_2_scan_stitch,$(BUILD)/3_2_scan_stitch.odb))
$(eval $(call stage,4_1_cts,flow/cts.tcl,3_3_repair,$(BUILD)/3_3_repair.odb,flow/scan_enable.tcl))
$(eval $(call stage,5_1_grt,flow/grt.tcl,4_1_cts,$(BUILD)/4_1_cts.odb))
$(eval $(call stage,5_2_route,flow/drt.tcl,5_1_grt,$(BUILD)/5_1_grt.odb))
$(eval $(call stage,6_final,flow/fill.tcl,5_2_route,$(BUILD)/5_2_route.odb))

floorplan: $(BUILD)/2_3_power.odb
place: $(BUILD)/3_3_repair.def
cts: $(BUILD)/4_1_cts.def
route: $(BUILD)/5_2_route.def

# GDS: the final DEF streamed with the kit's cell layouts, nothing above M7
$(STAMPS)/gds: $(STAMPS)/6_final FORCE
	$(call stamp,$(STAMPS)/6_final scripts/stream_gds.py,$(CELL_GDS) $(CELL_LEFS) $(MACRO_LEFS))
$(BUILD)/6_final.gds: $(STAMPS)/gds $(BUILD)/6_final.def
	$(call run,$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/6_final.def $(STACK)/tech_7m.lef \
	    "$(CELL_LEFS) $(MACRO_LEFS)" "$(CELL_GDS)" $(PLATFORM_DIR)/KLayout/asap7.lyt $@,6_gds)
	grep -E "^gds" $(BUILD)/6_gds.log

# equivalence with the RTL: the synthesized netlist, and the placed one in functional mode,
# where the scan controls are low and the scan outputs read 0 as the RTL ties them
EQ_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
equivalence: $(BUILD)/1_synth.v
	rm -rf $(BUILD)/eq_synth && mkdir -p $(BUILD)/eq_synth/in
	$(call reference,$(BUILD)/eq_synth) > $(BUILD)/eq_synth/ref.log 2>&1
	cp $(BUILD)/1_synth.v $(BUILD)/eq_synth/in/
	cp -r $(BUILD)/1_synth_stages $(BUILD)/eq_synth/in/stages
	$(EQUIVALENCE_JOB) $(BUILD)/eq_synth/job.yaml 1_synth.v "" $(EQ_LIBS)
	cd $$(realpath $(BUILD)/eq_synth) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -n 5 run.log; false; }
	tail -n 1 $(BUILD)/eq_synth/run.log

equivalence-placed: $(BUILD)/3_3_repair.odb
	rm -rf $(BUILD)/eq_placed && mkdir -p $(BUILD)/eq_placed/in
	$(call reference,$(BUILD)/eq_placed) > $(BUILD)/eq_placed/ref.log 2>&1
	EQ_NETLIST=$(BUILD_DIR)/eq_placed/in/placed.v $(LAYOUT) flow/eq_netlist.tcl > $(BUILD)/eq_placed/netlist.log 2>&1
	cp -r $(BUILD)/1_synth_stages $(BUILD)/eq_placed/in/stages
	$(EQUIVALENCE_JOB) $(BUILD)/eq_placed/job.yaml placed.v "scan_en: 0, scan_mode: 0" $(EQ_LIBS)
	cd $$(realpath $(BUILD)/eq_placed) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -n 5 run.log; false; }
	tail -n 1 $(BUILD)/eq_placed/run.log

# The equivalence job names its reviewed findings by file and expression. A listed finding whose
# line has moved must still pass, and a finding on another expression must stop the job.
equivalence-cases: $(BUILD)/eq_synth/ref.findings
	rm -rf $(BUILD)/eq_cases && mkdir -p $(BUILD)/eq_cases/moved $(BUILD)/eq_cases/unlisted
	sed -E 's/(dce_ingress_queue[.]v):[0-9]+:/\1:999:/' $< > $(BUILD)/eq_cases/moved/ref.findings
	! cmp -s $< $(BUILD)/eq_cases/moved/ref.findings
	$(EQUIVALENCE_JOB) $(BUILD)/eq_cases/moved/job.yaml case.v "" $(EQ_LIBS)
	sed -E 's/read of entry_word/read of entry_copy/' $< > $(BUILD)/eq_cases/unlisted/ref.findings
	! cmp -s $< $(BUILD)/eq_cases/unlisted/ref.findings
	! $(EQUIVALENCE_JOB) $(BUILD)/eq_cases/unlisted/job.yaml case.v "" $(EQ_LIBS) > $(BUILD)/eq_cases/unlisted/job.log 2>&1
	grep "finding not reviewed" $(BUILD)/eq_cases/unlisted/job.log
$(BUILD)/eq_synth/ref.findings:
	$(MAKE) --no-print-directory equivalence

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_3_repair.def
	$(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 || { grep -E "^(FAIL|fail)" $(BUILD)/check_floorplan.log; false; }
	grep -E "^(pass|figure)" $(BUILD)/check_floorplan.log

# a macro turned the wrong way must fail the check
check-floorplan-case: $(BUILD)/3_3_repair.def
	! CHECK_CASE=tests/cases/floorplan/turned_macro.tcl $(LAYOUT) scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1
	grep "^FAIL" $(BUILD)/check_floorplan_case.log

# sign-off's early checks of constraints and taps on the placed design
signoff-early: $(BUILD)/3_3_repair.def
	signoff run signoff/dce.toml --early $(BUILD)/3_3_repair.def

# layout pictures after placement, the tree and routing
define picture
$$(STAMPS)/$(1)_png: $$(STAMPS)/$(2) FORCE
	$$(call stamp,$$(STAMPS)/$(2) scripts/picture.tcl,$(1))
$$(BUILD)/$(1).png: $$(STAMPS)/$(1)_png $$(BUILD)/$(2).def
	PICTURE_DEF=$$(BUILD)/$(2).def PICTURE_PNG=$$(BUILD_DIR)/$(1).png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl > $$(BUILD)/picture_$(1).log 2>&1
endef
$(eval $(call picture,placed,3_3_repair))
$(eval $(call picture,cts,4_1_cts))
$(eval $(call picture,routed,6_final))
picture: pictures

# Every layout and view is built first, one after the other. Then four streams run side by side,
# each in sequence and each sign-off run on four cores: the full sign-off of release 1.0 and of the
# change order on it, the change's equivalence job and the own checks on the change's layout; the
# 1.0 GHz grade's and the low-power part's; the compact part's and its change order's; and the
# power recovery part's. The streams share no source folder, and any failing fails.
SIGNOFF_JOBS ?= -j 4
.PHONY: signoff-layouts signoff-released signoff-grades signoff-parts signoff-power
signoff: gds eco views
	$(MAKE) --no-print-directory signoff-layouts
	$(MAKE) --no-print-directory -j 4 -k --output-sync=recurse signoff-released signoff-grades signoff-parts signoff-power
signoff-layouts: g1 g1-views lp lp-views compact compact-views compact-eco compact-eco-views compact-power compact-power-views
signoff-released:
	status=0; signoff run $(SIGNOFF_JOBS) signoff/dce.toml || status=$$?; \
	signoff run $(SIGNOFF_JOBS) signoff/dce_eco.toml || status=$$?; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) own-eco || status=1; \
	exit $$status
# the grade's run is the longest, so the low-power part's follows the power recovery part's
signoff-grades:
	$(MAKE) g1-signoff
signoff-parts:
	status=0; $(MAKE) compact-signoff || status=1; \
	$(MAKE) compact-eco-signoff || status=1; \
	exit $$status
signoff-power:
	status=0; $(MAKE) compact-power-signoff || status=1; \
	$(MAKE) lp-signoff || status=1; \
	exit $$status

# Continuous integration: sign-off's function checks of every configuration, the flow through
# placement with its checks, the equivalence of the synthesized and the placed netlist with the
# RTL (only a proof passes), and sign-off's early check on each placed DEF. It runs as six
# streams side by side: the function checks, those of the change order on the compact part, those
# of the power recovery part with its proofs, the layouts up to the compact part's, release 1.6's
# layout, and the early checks. A stream waits for the targets whose sources it rebuilds, so that
# no source folder is rewritten while another stream reads it. The copies that two streams make
# are written first, so that the streams find them unchanged.
CI_JOBS := 6
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: ci-streams ci-fn-eco ci-fn-g1 ci-fn-lp ci-fn-dce ci-lay-base ci-route-base ci-lay-g1 ci-lay-lp ci-fn-compact-eco ci-fn-compact-power \
        ci-early-base ci-early-g1 ci-early-lp ci-compact-inputs ci-lay-compact ci-early-compact ci-lay-compact-power ci-early-compact-power
ci:
	$(MAKE) --no-print-directory -j1 eco-source compact-power-source
	$(MAKE) --no-print-directory -j 6 --output-sync=recurse ci-streams
ci-streams: ci-fn-dce ci-early-base ci-early-g1 ci-early-lp ci-early-compact ci-early-compact-power ci-fn-compact-eco ci-fn-compact-power
ci-fn-eco:
	signoff run signoff/dce_eco.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) --out build/signoff/ci.eco
ci-fn-g1: ci-fn-eco
	$(MAKE) --no-print-directory -j1 g1-ci-function
ci-fn-lp: ci-fn-g1
	$(MAKE) --no-print-directory -j1 lp-ci-function
ci-fn-dce: ci-fn-lp
	signoff run signoff/dce.toml --only $(FUNCTION_CHECKS) -j $(CI_JOBS) --out build/signoff/ci
# the change order's copy is a folder of its own, which no other stream rebuilds
ci-fn-compact-eco:
	$(MAKE) --no-print-directory -j1 compact-eco-ci-function CI_JOBS=$(CI_JOBS)
# and so is the power recovery part's copy
ci-fn-compact-power:
	$(MAKE) --no-print-directory -j1 compact-power-ci-function CI_JOBS=$(CI_JOBS)
ci-lay-base:
	$(MAKE) --no-print-directory -j1 check-stack check-stack-case
	$(MAKE) --no-print-directory -j1 flow check-floorplan check-floorplan-case
	$(MAKE) --no-print-directory -j1 equivalence equivalence-placed equivalence-cases
# the routed 900 MHz layout and the change's, whose pins the grade and the part take
ci-route-base: ci-lay-base
	$(MAKE) --no-print-directory -j1 layout eco-layout
ci-early-base: ci-lay-base
	signoff run signoff/dce.toml --early $(BUILD)/3_3_repair.def -j $(CI_JOBS) --out build/signoff/ci.early
ci-lay-g1: ci-route-base ci-fn-g1
	$(MAKE) --no-print-directory -j1 g1-ci-layout
ci-early-g1: ci-lay-g1
	$(MAKE) --no-print-directory -j1 g1-ci-early CI_JOBS=$(CI_JOBS)
ci-lay-lp: ci-lay-g1 ci-fn-lp
	$(MAKE) --no-print-directory -j1 lp-ci-layout
ci-early-lp: ci-lay-lp
	$(MAKE) --no-print-directory -j1 lp-ci-early CI_JOBS=$(CI_JOBS)
# the compact parts take their pins from the low-power part's routed layout, and the compact
# part's directed runs read the low-power part's source folder
ci-compact-inputs: ci-lay-lp ci-early-lp
	$(MAKE) --no-print-directory -j1 compact-inputs
ci-lay-compact: ci-compact-inputs
	$(MAKE) --no-print-directory -j1 compact-ci-layout
ci-early-compact: ci-lay-compact
	$(MAKE) --no-print-directory -j1 compact-ci-early CI_JOBS=$(CI_JOBS)
ci-lay-compact-power: ci-compact-inputs
	$(MAKE) --no-print-directory -j1 compact-power-ci-layout
ci-early-compact-power: ci-lay-compact-power
	$(MAKE) --no-print-directory -j1 compact-power-ci-early CI_JOBS=$(CI_JOBS)

clean-flow:
	rm -rf $(BUILD)
include scripts/own/own.mk
include walker/walker.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include compact/compact.mk
include compact_eco/compact_eco.mk
include compact_power/compact_power.mk
include scripts/views.mk
include tests/directed/directed.mk

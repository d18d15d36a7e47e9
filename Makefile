include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
BUILD := build/flow
STACK := $(BUILD)/stack
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# slow corner in every threshold flavour, macros last
VTS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# cells kept out: the kit's crowded sizes, flops without a scan twin, latches; synthesis also
# leaves out scan flops, which the scan swap puts in, and clock gates, which the RTL instantiates
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*
DONT_USE := $(PLACE_DONT_USE) SDF*

SDC_FUNC := constraints/dce_func.sdc
export STACK_DIR := $(abspath $(STACK))
export BUILD_DIR := $(abspath $(BUILD))
export SDC_FUNC SLOW_LIBS MACRO_LIBS CELL_LEFS MACRO_LEFS PLACE_DONT_USE DONT_USE

# a stage's log stays in the build folder, and its tail shows when it fails
run = $(1) > $(BUILD)/$(2).log 2>&1 || { tail -n 40 $(BUILD)/$(2).log; false; }

.PHONY: flow stack check-stack check-stack-case synth floorplan place eqcheck eqcheck-placed \
        check-floorplan check-floorplan-case signoff-early picture clean-flow
flow: $(BUILD)/3_3_repair.def

# seven-metal stack
stack: $(STACK)/tech_7m.lef
$(STACK)/tech_7m.lef: scripts/derive_stack.tcl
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
$(BUILD)/1_synth.v: $(RTL) $(SDC_FUNC) tools/synth.tcl design.json
	mkdir -p $(BUILD)
	$(call run,$(SYNTHESIZE) $(BUILD) $(SDC_FUNC) $(RTL),1_synth)
	grep -E "FLOW-040|^cells|^registers|^area|^worst" $(BUILD)/1_synth.log

# floorplan, scan swap, taps and grid
LOAD := flow/load.tcl flow/checks.tcl $(STACK)/tech_7m.lef
floorplan: $(BUILD)/2_3_power.odb
$(BUILD)/2_1_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl $(LOAD)
	$(call run,$(LAYOUT) flow/floorplan.tcl,2_1_floorplan)
	grep "^outline" $(BUILD)/2_1_floorplan.log
$(BUILD)/2_2_scan_swap.odb: $(BUILD)/2_1_floorplan.odb flow/scan_swap.tcl $(LOAD)
	$(call run,$(LAYOUT) flow/scan_swap.tcl,2_2_scan_swap)
$(BUILD)/2_3_power.odb: $(BUILD)/2_2_scan_swap.odb flow/power.tcl $(LOAD)
	$(call run,$(LAYOUT) flow/power.tcl,2_3_power)

# global placement, scan stitching, repair
place: $(BUILD)/3_3_repair.def
$(BUILD)/3_1_place.odb: $(BUILD)/2_3_power.odb flow/place.tcl $(LOAD)
	$(call run,$(LAYOUT) flow/place.tcl,3_1_place)
$(BUILD)/3_2_scan_stitch.odb: $(BUILD)/3_1_place.odb flow/scan_stitch.tcl $(LOAD)
	$(call run,$(LAYOUT) flow/scan_stitch.tcl,3_2_scan_stitch)
	grep "^scan chain" $(BUILD)/3_2_scan_stitch.log
$(BUILD)/3_3_repair.odb $(BUILD)/3_3_repair.def: $(BUILD)/3_2_scan_stitch.odb flow/repair.tcl $(LOAD)
	$(call run,$(LAYOUT) flow/repair.tcl,3_3_repair)
	grep -E "^worst|^tns" $(BUILD)/3_3_repair.log

# equivalence with the RTL: the synthesized netlist, and the placed one in functional mode,
# where the scan controls are low and the scan outputs read 0 as the RTL ties them
EQ_LIBS := $(SLOW_LIBS) $(MACRO_LIBS)
eqcheck: $(BUILD)/1_synth.v
	rm -rf $(BUILD)/eq_synth && mkdir -p $(BUILD)/eq_synth/in
	$(REFERENCE) -o $(BUILD)/eq_synth/in/ref.v $(RTL) > $(BUILD)/eq_synth/ref.log 2>&1
	cp $(BUILD)/1_synth.v $(BUILD)/eq_synth/in/
	cp -r $(BUILD)/1_synth_stages $(BUILD)/eq_synth/in/stages
	$(EQUIVALENCE_JOB) $(BUILD)/eq_synth/job.yaml 1_synth.v "" $(EQ_LIBS)
	cd $$(realpath $(BUILD)/eq_synth) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -n 5 run.log; false; }
	tail -n 1 $(BUILD)/eq_synth/run.log

eqcheck-placed: $(BUILD)/3_3_repair.odb
	rm -rf $(BUILD)/eq_placed && mkdir -p $(BUILD)/eq_placed/in
	$(REFERENCE) -o $(BUILD)/eq_placed/in/ref.v $(RTL) > $(BUILD)/eq_placed/ref.log 2>&1
	EQ_NETLIST=$(BUILD_DIR)/eq_placed/in/placed.v $(LAYOUT) flow/eq_netlist.tcl > $(BUILD)/eq_placed/netlist.log 2>&1
	cp -r $(BUILD)/1_synth_stages $(BUILD)/eq_placed/in/stages
	$(EQUIVALENCE_JOB) $(BUILD)/eq_placed/job.yaml placed.v "scan_en: 0, scan_mode: 0" $(EQ_LIBS)
	cd $$(realpath $(BUILD)/eq_placed) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -n 5 run.log; false; }
	tail -n 1 $(BUILD)/eq_placed/run.log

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

# layout picture
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/3_3_repair.def scripts/picture.tcl
	PICTURE_DEF=$(BUILD)/3_3_repair.def PICTURE_PNG=$(BUILD_DIR)/placed.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl > $(BUILD)/picture.log 2>&1

clean-flow:
	rm -rf $(BUILD)

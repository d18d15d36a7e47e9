# release 1.1 change order, on the routed database of release 1.0
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch

.PHONY: eco-source
# the 1.0 RTL and testbench, copied and patched, with a design description that names the copy
eco-source:
	scripts/copy_source.sh $(ECO_SRC) names $(ECO_PATCHES)

ECO_FLOW := $(ECO)/flow

# the hand-off views of release 1.1 come from the change's layout
VIEWS_SOURCE ?= $(ECO_FLOW)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
.PHONY: eco eco-synth eco-layout eco-gds eco-equivalence eco-signoff

eco: eco-source eco-synth eco-gds $(ECO_FLOW)/routed.png

# the patched RTL synthesized anew, the netlist that the change's netlist is compared with
eco-synth: $(ECO_FLOW)/1_synth.v
$(STAMPS)/eco_synth: FORCE
	$(call stamp,$(ECO_PATCHES) $(RTL) $(SDC_FUNC) tools/synth.tcl,$(SYNTHESIZE) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE))
$(ECO_FLOW)/1_synth.v: $(STAMPS)/eco_synth
	$(MAKE) --no-print-directory eco-source
	mkdir -p $(ECO_FLOW)
	$(SYNTHESIZE) $(ECO_FLOW) $(SDC_FUNC) $(ECO_RTL) > $(ECO_FLOW)/1_synth.log 2>&1 || { tail -n 40 $(ECO_FLOW)/1_synth.log; false; }
	grep -E "^cells|^registers|^area|^worst" $(ECO_FLOW)/1_synth.log

# the gate on the routed 1.0 database
eco-layout: $(ECO_FLOW)/6_final.def
$(STAMPS)/eco_layout: $(STAMPS)/6_final FORCE
	$(call stamp,$(STAMPS)/6_final flow/eco_ready.tcl $(LOAD),$(LAYOUT_SETTINGS))
$(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v &: $(STAMPS)/eco_layout $(BUILD)/6_final.odb
	mkdir -p $(ECO_FLOW)
	ECO_DIR=$(abspath $(ECO_FLOW)) $(LAYOUT) flow/eco_ready.tcl > $(ECO_FLOW)/6_final.log 2>&1 || \
	    { tail -n 40 $(ECO_FLOW)/6_final.log; false; }
	grep -E "^(ready|inverted capture|gate|corner|summary)" $(ECO_FLOW)/6_final.log

eco-gds: $(ECO_FLOW)/6_final.gds
$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $(STACK)/tech_7m.lef "$(CELL_LEFS) $(MACRO_LEFS)" "$(CELL_GDS)" \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt $@ > $(ECO_FLOW)/6_gds.log 2>&1 || { tail -n 20 $(ECO_FLOW)/6_gds.log; false; }
	grep -E "^gds" $(ECO_FLOW)/6_gds.log

$(ECO_FLOW)/routed.png: $(ECO_FLOW)/6_final.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl > $(ECO_FLOW)/picture.log 2>&1

# The change's final netlist against the patched RTL, in functional mode; only a proof passes.
# The hints come from the patched RTL's own synthesis, since those of release 1.0 pair the old
# ready with the gated one and leave the proof without an answer.
eco-equivalence: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/1_synth.v
	$(MAKE) --no-print-directory eco-source
	rm -rf $(ECO)/eq_final && mkdir -p $(ECO)/eq_final/in
	$(call reference,$(ECO)/eq_final,$(ECO_RTL)) > $(ECO)/eq_final/ref.log 2>&1
	EQ_DB=$(abspath $(ECO_FLOW))/6_final.odb EQ_NETLIST=$(abspath $(ECO))/eq_final/in/final.v \
	    $(LAYOUT) flow/eq_netlist.tcl > $(ECO)/eq_final/netlist.log 2>&1
	cp -r $(ECO_FLOW)/1_synth_stages $(ECO)/eq_final/in/stages
	$(EQUIVALENCE_JOB) $(ECO)/eq_final/job.yaml final.v "scan_en: 0, scan_mode: 0" $(EQ_LIBS)
	cd $$(realpath $(ECO)/eq_final) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -n 5 run.log; false; }
	tail -n 1 $(ECO)/eq_final/run.log

# the project's own checks on the change's layout
.PHONY: own-eco
own-eco: $(ECO_FLOW)/6_final.gds
	$(MAKE) --no-print-directory own-checks OWN=$(ECO)/own OWN_DEF=$(ECO_FLOW)/6_final.def \
	    OWN_NETLIST=$(ECO_FLOW)/6_final.v OWN_GDS=$(ECO_FLOW)/6_final.gds

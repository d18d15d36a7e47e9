# release 1.5: metal-only change order on the compact part, so that ing_ready falls at the clk_cfg
# edge that clears ENABLE
CECO := build/compact_eco
CECO_SRC := $(CECO)/src
CECO_PATCHES := $(LP_PATCHES) compact_eco/rtl.patch compact_eco/bench.patch

.PHONY: compact-eco-source
# the low-power part's patched copy with the change on top, and its design description
compact-eco-source:
	scripts/copy_source.sh $(CECO_SRC) 1111,2222 $(CECO_PATCHES)
CECO_RTL = $(addprefix $(CECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# The patched RTL synthesized again and taken through the part's floorplan and spare step, so that
# the netlist that sign-off compares with the change's has release 1.4's spare cells under their
# own names (its registers are matched one by one). Only the stages to the spare cells are run.
CECO_SPARES := $(CECO)/spares
ceco_spares_make = $(MAKE) --no-print-directory BUILD=$(CECO_SPARES) RTL="$(CECO_RTL)" SDC_SHIFT=$(LP_SDC)/dce_shift.sdc \
    $(COMPACT_SETTINGS)
.PHONY: compact-eco-spares
compact-eco-spares: compact-inputs compact-eco-source
	$(ceco_spares_make) $(CECO_SPARES)/3_1_place.odb
	EQ_DB=$(abspath $(CECO_SPARES))/3_1_place.odb EQ_NETLIST=$(abspath $(CECO_SPARES))/3_1_spares.v \
	    BUILD_DIR=$(abspath $(CECO_SPARES)) STACK_DIR=$(abspath $(CECO_SPARES))/stack $(LAYOUT) flow/eq_netlist.tcl \
	    > $(CECO_SPARES)/3_1_spares.log 2>&1 || { tail -n 20 $(CECO_SPARES)/3_1_spares.log; false; }
	@grep -o "^ *[A-Za-z0-9_]* spare_[a-z0-9_]* " $(CECO_SPARES)/3_1_spares.v | sort > $(CECO_SPARES)/spares.txt
	@grep -o "^ *[A-Za-z0-9_]* spare_[a-z0-9_]* " $(COMPACT_FLOW)/3_1_spares.v | sort > $(CECO_SPARES)/spares_released.txt
	@echo "spare cells: $$(wc -l < $(CECO_SPARES)/spares.txt) in the change's synthesis netlist, \
	    $$(wc -l < $(CECO_SPARES)/spares_released.txt) in release 1.4's"
	@cmp -s $(CECO_SPARES)/spares.txt $(CECO_SPARES)/spares_released.txt || \
	    { echo "FAIL the spare cells differ from release 1.4's in name or cell"; false; }

# The change on release 1.4's routed database: the gate's connections are made, the changed nets
# are routed in a session of their own with every other net held, and their wiring is spliced into
# the edited DEF. Each step redoes when the hash of its inputs changes.
CECO_FLOW := $(CECO)/flow
CECO_STAMP := $(CECO)/stamps
ceco_layout = ECO_DIR=$(abspath $(CECO_FLOW)) ECO_START_DB=$(abspath $(COMPACT_FLOW))/6_final.odb \
    BUILD_DIR=$(abspath $(CECO_FLOW)) STACK_DIR=$(abspath $(COMPACT_FLOW))/stack $(LAYOUT) $(1) > $(CECO_FLOW)/$(2).log 2>&1 || \
    { tail -n 30 $(CECO_FLOW)/$(2).log; false; }
$(CECO_STAMP)/layout: FORCE
	@mkdir -p $(@D)
	@{ echo '$(LAYOUT) $(CELL_LEFS) $(MACRO_LEFS) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS)'; \
	    cat $(COMPACT_FLOW)/stamps/6_final flow/enable_edit.tcl flow/enable_route.tcl flow/enable_final.tcl \
	    scripts/splice_nets.py flow/load.tcl flow/checks.tcl $(LAYOUT_HOOKS) $(LAYOUT_CHECKS) $(SDC_FUNC); } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
$(CECO_FLOW)/6_final.def $(CECO_FLOW)/6_final.odb $(CECO_FLOW)/6_final.v $(CECO_FLOW)/6_final.spef &: $(CECO_STAMP)/layout
	rm -rf $(CECO_FLOW) && mkdir -p $(CECO_FLOW)
	$(call ceco_layout,flow/enable_edit.tcl,6_1_edit)
	grep -E "^(port signal|ENABLE|spare group|gate|changed nets)" $(CECO_FLOW)/6_1_edit.log
	$(call ceco_layout,flow/enable_route.tcl,6_2_route)
	grep -E "^(held nets|route)" $(CECO_FLOW)/6_2_route.log
	python3 scripts/splice_nets.py $(CECO_FLOW)/6_1_edit.def $(CECO_FLOW)/6_2_route.def $(CECO_FLOW)/changed_nets.txt \
	    $(CECO_FLOW)/6_final.def
	$(call ceco_layout,flow/enable_final.tcl,6_final)
	grep -E "^(path|corner|summary)" $(CECO_FLOW)/6_final.log
$(CECO_FLOW)/6_final.gds: $(CECO_FLOW)/6_final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $(COMPACT_FLOW)/stack/tech_7m.lef "$(CELL_LEFS) $(MACRO_LEFS)" "$(CELL_GDS)" \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt $@ > $(CECO_FLOW)/6_gds.log 2>&1 || { tail -n 20 $(CECO_FLOW)/6_gds.log; false; }
	grep -E "^gds" $(CECO_FLOW)/6_gds.log
$(CECO_FLOW)/routed.png: $(CECO_FLOW)/6_final.def scripts/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/picture.tcl > $(CECO_FLOW)/picture.log 2>&1
# a close-up of the changed nets, which the picture highlights over the area round the change
$(CECO_FLOW)/change.png: $(CECO_FLOW)/6_final.def scripts/picture_change.tcl
	PICTURE_DEF=$< PICTURE_NETS=$(CECO_FLOW)/changed_nets.txt PICTURE_AREA="84 60 150 100" PICTURE_PNG=$(abspath $@) \
	    QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/picture_change.tcl > $(CECO_FLOW)/picture_change.log 2>&1

.PHONY: compact-eco compact-eco-layout
compact-eco-layout: compact-inputs compact-eco-source
	$(compact_make) layout
	$(MAKE) --no-print-directory $(CECO_FLOW)/6_final.def
compact-eco: compact compact-eco-source compact-eco-spares
	$(MAKE) --no-print-directory $(CECO_FLOW)/6_final.gds $(CECO_FLOW)/routed.png $(CECO_FLOW)/change.png

# the directed runs on the change's copy, which the fault of the stale rate reads
.PHONY: compact-eco-directed
compact-eco-directed: LP_SRC = $(CECO_SRC)
compact-eco-directed: compact-eco-source
	@$(call directed_runs,$(CECO_SRC),$(CECO)/directed); [ "$$(cat $(CECO)/directed/failed)" = 0 ]

# The change's final netlist against the patched RTL, in functional mode; only a proof passes. The
# hints come from the patched RTL's own synthesis.
.PHONY: compact-eco-equivalence
compact-eco-equivalence: $(CECO_FLOW)/6_final.odb
	$(MAKE) --no-print-directory compact-eco-spares
	rm -rf $(CECO)/eq_final && mkdir -p $(CECO)/eq_final/in
	$(call reference,$(CECO)/eq_final,$(CECO_RTL)) > $(CECO)/eq_final/ref.log 2>&1
	EQ_DB=$(abspath $(CECO_FLOW))/6_final.odb EQ_NETLIST=$(abspath $(CECO))/eq_final/in/final.v \
	    STACK_DIR=$(abspath $(COMPACT_FLOW))/stack $(LAYOUT) flow/eq_netlist.tcl > $(CECO)/eq_final/netlist.log 2>&1
	cp -r $(CECO_SPARES)/1_synth_stages $(CECO)/eq_final/in/stages
	$(EQUIVALENCE_JOB) $(CECO)/eq_final/job.yaml final.v "scan_en: 0, scan_mode: 0" $(EQ_LIBS)
	cd $$(realpath $(CECO)/eq_final) && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -n 5 run.log; false; }
	tail -n 1 $(CECO)/eq_final/run.log

# hand-off views of the changed layout, and the committed copies that sign-off holds to them
CECO_VIEWS := $(CECO)/views
ceco_views_make = $(compact_make) VIEWS=$(CECO_VIEWS) VIEWS_SOURCE=$(CECO_FLOW) VIEWS_CONFIG=signoff/dce_compact_eco.toml
.PHONY: compact-eco-views compact-eco-views-update compact-eco-views-cases
compact-eco-views: compact-eco
	$(ceco_views_make) views
compact-eco-views-cases: compact-eco
	$(ceco_views_make) views-cases
compact-eco-views-update: compact-eco-views
	mkdir -p views/compact_eco
	cp $(CECO_VIEWS)/dce.lef $(CECO_VIEWS)/dce_ss.lib $(CECO_VIEWS)/dce_tt.lib $(CECO_VIEWS)/dce_ff.lib \
	    $(CECO_VIEWS)/dce_func.sdc $(CECO_VIEWS)/dce_shift.sdc views/compact_eco/

# the project's own checks on the changed layout, with the part's outline figures and floor, and
# the clock figures for the integration notes
CECO_OWN := $(CECO)/own
ceco_own = $(MAKE) --no-print-directory OWN=$(CECO_OWN) OWN_DEF=$(CECO_FLOW)/6_final.def \
    OWN_NETLIST=$(CECO_FLOW)/6_final.v OWN_GDS=$(CECO_FLOW)/6_final.gds OWN_SPEF=$(CECO_FLOW)/6_final.spef \
    OWN_START_DEF=$(COMPACT_FLOW)/2_1_floorplan.def OWN_PLACED_DEF=$(COMPACT_FLOW)/3_3_repair.def \
    OWN_UTILIZATION_MIN=66
.PHONY: own-compact-eco own-compact-eco-cases compact-eco-figures
own-compact-eco: compact-eco
	$(ceco_own) own-checks
own-compact-eco-cases: compact-eco
	$(ceco_own) own-cases
compact-eco-figures: compact-eco
	$(ceco_own) own-figures

# The change's sign-off, the equivalence job, the spare-cell check, the testbench run on release
# 1.4's final netlist and on the change's, and the own checks with the clock figures, each with its
# case where it has one
.PHONY: compact-eco-signoff
compact-eco-signoff: compact-eco compact-eco-views
	status=0; signoff run $(SIGNOFF_JOBS) signoff/dce_compact_eco.toml || status=$$?; \
	$(MAKE) --no-print-directory compact-eco-equivalence || status=1; \
	$(MAKE) --no-print-directory compact-eco-spares-check compact-eco-spares-case || status=1; \
	$(MAKE) --no-print-directory compact-eco-bench-case || status=1; \
	$(MAKE) --no-print-directory compact-eco-gatesim compact-eco-gatesim-fixed || status=1; \
	$(MAKE) --no-print-directory own-compact-eco own-compact-eco-cases compact-eco-figures || status=1; \
	exit $$status

# The change's part of continuous integration: sign-off's function checks on the patched copy,
# with mutants since its RTL differs, and the testbench run on release 1.4's RTL, which must fail
.PHONY: compact-eco-ci-function
compact-eco-ci-function: compact-eco-source
	signoff run signoff/dce_compact_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) \
	    --out build/signoff/ci.compact_eco
	$(MAKE) --no-print-directory compact-eco-bench-case

# The release 1.5 testbench on release 1.4's RTL: its registers run must fail at the edge after a
# write of 0, and nowhere else
CECO_CASE := $(CECO)/bench_case
CECO_MODELS := tests/models/ICGx1_ASAP7_75t_R.v tests/models/ICGx8DC_ASAP7_75t_R.v \
    tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v
.PHONY: compact-eco-bench-case
compact-eco-bench-case:
	rm -rf $(CECO_CASE) && mkdir -p $(CECO_CASE)/src/tests
	cp -r rtl $(CECO_CASE)/src/rtl
	cp -r tests/bench $(CECO_CASE)/src/tests/bench
	for patch in $(LP_PATCHES) compact_eco/bench.patch; do \
	    patch -s -p1 --no-backup-if-mismatch -d $(CECO_CASE)/src < $$patch || exit 1; done
	python3 grade/design_json.py design.json $(CECO_CASE)/src 1111 2222 | \
	    python3 -c 'import json, sys; d = json.load(sys.stdin); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    > $(CECO_CASE)/files.f
	@timeout 600 $(SIMULATE) --timescale 1ns/1ps --top dce_tb -f $(CECO_CASE)/files.f $(CECO_MODELS) \
	    +test=registers +period_ns=1.111 > $(CECO_CASE)/registers.log 2>&1; status=$$?; \
	grep "^FAIL" $(CECO_CASE)/registers.log | head -n 3; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -q "^BENCH FAIL" $(CECO_CASE)/registers.log && \
	    grep -q "^FAIL .* registers: command accepted at W+1 with ENABLE 0$$" $(CECO_CASE)/registers.log && \
	    ! grep "^FAIL" $(CECO_CASE)/registers.log | grep -qv " registers: .* at W+1[ ,]"; then \
	    echo "case release 1.4's RTL fails the registers run at W+1 as it should"; \
	else \
	    echo "FAIL release 1.4's RTL did not fail the registers run at W+1 alone (status $$status)"; false; \
	fi

include compact_eco/spares.mk
include tests/compact_eco/gatesim.mk

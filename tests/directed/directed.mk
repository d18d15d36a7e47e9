# Directed runs on the low-power part's patched RTL: the cycle at which each parameter is read
# (params) and a setup refused at the flow limit on a due record (refused). The same bench is
# sign-off's extra bench of the compact part.
DIRECTED := build/directed
DIRECTED_BENCH := tests/directed/params_tb.sv
DIRECTED_TESTS := params refused
DIRECTED_MODELS := tests/models/ICGx1_ASAP7_75t_R.v tests/models/ICGx8DC_ASAP7_75t_R.v \
    tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v
DIRECTED_FAULT := tests/cases/faults/stale_rate_read_early.patch
# defines of the bench for a part, none for the released compact parts
DIRECTED_DEFINES :=

# directed_list SOURCE,LIST: the RTL files of the copy under SOURCE, from the part's description
directed_list = python3 -c 'import json, sys; print("\n".join(f.replace(sys.argv[2], sys.argv[3], 1) \
    for f in json.load(open(sys.argv[1]))["files"]))' $(LP_SRC)/design.json $(LP_SRC) $(1) > $(2)

# directed_runs SOURCE,FOLDER: every run, each passing only when it exits cleanly and its last
# line is BENCH PASS; the number of failed runs goes to FOLDER/failed
directed_runs = mkdir -p $(2) && $(call directed_list,$(1),$(2)/rtl.f) && failed=0; \
    for test in $(DIRECTED_TESTS); do \
        timeout 120 $(SIMULATE) --timescale 1ns/1ps --top params_tb $(DIRECTED_DEFINES) -f $(2)/rtl.f $(DIRECTED_MODELS) \
            $(DIRECTED_BENCH) +test=$$test +period_ns=1.111 > $(2)/$$test.log 2>&1; status=$$?; \
        if [ $$status -eq 0 ] && [ "$$(sed '/^[[:space:]]*$$/d' $(2)/$$test.log | tail -n 1)" = "BENCH PASS" ]; then \
            echo "PASS directed run $$test"; \
        else \
            grep "^FAIL" $(2)/$$test.log | head -n 5; \
            echo "FAIL directed run $$test, status $$status, see $(2)/$$test.log"; failed=$$((failed + 1)); \
        fi; \
    done; echo $$failed > $(2)/failed

.PHONY: directed directed-case

directed: lp-source
	@$(call directed_runs,$(LP_SRC),$(DIRECTED)/runs); [ "$$(cat $(DIRECTED)/runs/failed)" = 0 ]

# the stale rate read one cycle early must fail the params run
directed-case: lp-source
	rm -rf $(DIRECTED)/case && mkdir -p $(DIRECTED)/case
	cp -r $(LP_SRC) $(DIRECTED)/case/src
	patch -s -p1 -d $(DIRECTED)/case/src < $(DIRECTED_FAULT)
	@$(call directed_runs,$(DIRECTED)/case/src,$(DIRECTED)/case/runs); \
	if grep -q "^FAIL .*RATE_MIN stale rate" $(DIRECTED)/case/runs/params.log && \
	    ! tail -n 1 $(DIRECTED)/case/runs/params.log | grep -q "^BENCH PASS"; then \
	    echo "case stale_rate_read_early fails as it should"; \
	else \
	    echo "FAIL the params run did not fail on the stale rate read one cycle early"; false; \
	fi

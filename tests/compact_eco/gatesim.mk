# The bench's registers run, which ends with the CONTROL write edges, on a final netlist of the
# compact part, from X and with cells of no delay. Release 1.4's netlist must fail it at the edge after a write of 0, and the
# change's netlist, or the one that CECO_NETLIST names, must pass it.
CECO_GATESIM := $(CECO)/gatesim
CECO_NETLIST ?= $(CECO)/flow/6_final.v
CECO_GATE_CELLS := $(CECO_GATESIM)/cells.v
CECO_GATE_MODELS := tests/models/ICGx1_ASAP7_75t_R.v tests/models/ICGx8DC_ASAP7_75t_R.v \
    tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v

# The cell models come from the slow corner's Liberty, as for the project's own netlist checks,
# because the kit's Verilog models cover only the regular threshold voltage cells.
$(CECO_GATE_CELLS): scripts/own/cell_models.tcl $(SLOW_LIBS)
	mkdir -p $(@D)
	OWN_LIBS="$(SLOW_LIBS)" OWN_LEFS="$(CELL_LEFS)" OWN_CELLS=$@ yosys -q -c scripts/own/cell_models.tcl

# ceco_gatesim NETLIST,FOLDER: the run, with its log in FOLDER/registers.log and its exit status
# in FOLDER/status
ceco_gatesim = rm -rf $(2) && mkdir -p $(2) && \
    if [ -r $(1) ]; then \
        timeout 600 $(SIMULATE) --timescale 1ns/1ps --top dce_tb $(1) $(CECO_GATE_CELLS) $(CECO_GATE_MODELS) \
            $(CECO_SRC)/tests/bench/dce_model.sv $(CECO_SRC)/tests/bench/dce_tb.sv +test=registers \
            +period_ns=1.111 > $(2)/registers.log 2>&1; \
        echo $$? > $(2)/status; \
    else \
        echo "missing netlist $(1)" | tee $(2)/registers.log; echo missing > $(2)/status; \
    fi

.PHONY: compact-eco-gatesim compact-eco-gatesim-fixed

# Passes only when the run ends in BENCH FAIL with a command taken at W + 1, and every failure it
# reports is at W + 1. A run that passes, times out or fails elsewhere fails the target.
compact-eco-gatesim: compact-eco-source $(CECO_GATE_CELLS)
	@$(call ceco_gatesim,$(COMPACT_FLOW)/6_final.v,$(CECO_GATESIM)/release_1_4)
	@folder=$(CECO_GATESIM)/release_1_4; log=$$folder/registers.log; status=$$(cat $$folder/status); \
	grep "^FAIL" $$log | head -n 3; \
	if [ "$$status" != 0 ] && [ "$$status" != 124 ] && [ "$$status" != missing ] && grep -q "^BENCH FAIL" $$log && \
	    grep -q "^FAIL .* registers: command accepted at W+1 with ENABLE 0$$" $$log && \
	    ! grep "^FAIL" $$log | grep -qv " registers: .* at W+1[ ,]"; then \
	    echo "$$(grep -c '^FAIL' $$log) failures, all at W+1: release 1.4's netlist fails the registers run as it should"; \
	else \
	    echo "FAIL release 1.4's netlist did not fail the registers run at W+1 alone (status $$status), see $$log"; false; \
	fi

compact-eco-gatesim-fixed: compact-eco-source $(CECO_GATE_CELLS)
	@$(call ceco_gatesim,$(CECO_NETLIST),$(CECO_GATESIM)/fixed)
	@folder=$(CECO_GATESIM)/fixed; log=$$folder/registers.log; status=$$(cat $$folder/status); \
	if [ "$$status" = 0 ] && [ "$$(sed '/^[[:space:]]*$$/d' $$log | tail -n 1)" = "BENCH PASS" ] && \
	    ! grep -qE "^FAIL|BENCH FAIL" $$log; then \
	    echo "PASS the registers run on $(CECO_NETLIST)"; \
	else \
	    grep "^FAIL" $$log | head -n 5; \
	    echo "FAIL the registers run on $(CECO_NETLIST) (status $$status), see $$log"; false; \
	fi

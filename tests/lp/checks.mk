LP_CHECK := $(LP)/check
LP_MODELS := tests/models/ICGx1_ASAP7_75t_R.v tests/models/ICGx8DC_ASAP7_75t_R.v \
    tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v
LP_GATE_RTL := rtl/dce_clock_gate.v rtl/dce_sram_256x128.v rtl/dce_sram_256x64.v rtl/dce_bptr.v rtl/dce_table.v

# gate_proof SOURCE,TOP,LOG: every macro cycle with the chip enable high has the gate open, for
# every register state and input of TOP
gate_proof = yosys -p "read_verilog -lib $(LP_MODELS); read_verilog -sv -formal $(addprefix $(1)/,$(LP_GATE_RTL)); \
    hierarchy -top $(2); script tests/lp/gate_proof.ys" > $(3) 2>&1

.PHONY: lp-gate-proof lp-gate-proof-case lp-duty

lp-gate-proof: lp-source
	@mkdir -p $(LP_CHECK)
	@for top in dce_bptr dce_table; do \
	    if $(call gate_proof,$(LP_SRC),$$top,$(LP_CHECK)/proof_$$top.log) && grep -q "SUCCESS" $(LP_CHECK)/proof_$$top.log; then \
	        echo "PASS gate enable proof of $$top"; \
	    else \
	        echo "FAIL gate enable proof of $$top, see $(LP_CHECK)/proof_$$top.log"; exit 1; \
	    fi; \
	done

# the late way enable of the fault patch must fail the table's proof
lp-gate-proof-case:
	rm -rf $(LP_CHECK)/case && mkdir -p $(LP_CHECK)/case/lp
	cp lp/rtl.patch $(LP_CHECK)/case/lp/rtl.patch
	patch -s -p1 -d $(LP_CHECK)/case < tests/cases/faults/lp_late_way_enable.patch
	$(MAKE) --no-print-directory lp-source LP_SRC=$(LP_CHECK)/case/src LP_PATCHES="$(ECO_PATCHES) $(LP_CHECK)/case/lp/rtl.patch"
	@if $(call gate_proof,$(LP_CHECK)/case/src,dce_table,$(LP_CHECK)/case/proof.log); then \
	    echo "FAIL the table's proof passed on a late gate enable, see $(LP_CHECK)/case/proof.log"; false; \
	elif grep -q "proof did fail" $(LP_CHECK)/case/proof.log; then \
	    echo "case late way enable fails the table's proof as it should"; \
	else \
	    echo "FAIL the table's proof ended without a counterexample, see $(LP_CHECK)/case/proof.log"; false; \
	fi

# cycles with each macro's chip enable and gate enable high in the workload run, reset and clear
# included
lp-duty: lp-source
	@mkdir -p $(LP_CHECK)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    $(LP_SRC)/design.json > $(LP_CHECK)/duty.f
	@timeout 900 $(SIMULATE) --timescale 1ns/1ps --top lp_duty_tb -f $(LP_CHECK)/duty.f $(LP_MODELS) \
	    tests/lp/duty_tb.sv +test=workload +period_ns=1.111 > $(LP_CHECK)/duty.log 2>&1; status=$$?; \
	grep "^FIGURE duty_" $(LP_CHECK)/duty.log; \
	if [ $$status -ne 0 ] || ! grep -q "^BENCH PASS" $(LP_CHECK)/duty.log || [ $$(grep -c "^FIGURE duty_" $(LP_CHECK)/duty.log) -ne 9 ]; then \
	    echo "FAIL duty run ended with status $$status, see $(LP_CHECK)/duty.log"; false; \
	fi

# release 1.6 checks of the table-way gate enables, on the part's patched copy
CPOW_CHECK := $(CPOW)/check
CPOW_MODELS := $(LP_MODELS) tests/models/ICGx8DC_ASAP7_75t_SL.v
CPOW_PAIR := tests/compact_power/compact_power_pair.v

# pair_proof SOURCE,SCRIPT,LOG: the wrappers' assertions on the top that holds the back-pointer and
# table units, for every register state and input
cpow_pair_proof = yosys -p "read_verilog -lib $(CPOW_MODELS); \
    read_verilog -sv -formal $(addprefix $(1)/,$(LP_GATE_RTL)) $(CPOW_PAIR); \
    hierarchy -top compact_power_pair; script tests/compact_power/$(2).ys" > $(3) 2>&1

# implies_proof SOURCE,LOG: each table way's gate enable implies release 1.5's. The checker is bound
# into the table unit, which the Verilog reader of the other proof cannot do.
cpow_implies_proof = yosys -p "read_verilog -lib $(CPOW_MODELS); \
    read_slang $(addprefix $(1)/,$(LP_GATE_RTL)) $(CPOW_PAIR) tests/compact_power/compact_power_implies.sv \
    --top compact_power_pair; hierarchy -top compact_power_pair; script tests/compact_power/implies_proof.ys" > $(2) 2>&1

# case_source FOLDER,PATCH: the part's copy under FOLDER/src with PATCH applied to its RTL patch
cpow_case_source = rm -rf $(1) && mkdir -p $(1)/compact_power && cp compact_power/rtl.patch $(1)/compact_power/ && \
    patch -s -p1 -d $(1) < $(2) && \
    $(MAKE) --no-print-directory compact-power-source CPOW_SRC=$(1)/src CPOW_PATCHES="$(CECO_PATCHES) $(1)/compact_power/rtl.patch $(CPOW_WALKER_PATCHES)"

.PHONY: compact-power-gate-proof compact-power-gate-proof-case compact-power-implies-proof \
    compact-power-implies-proof-case compact-power-exact-proof-case

compact-power-gate-proof: compact-power-source
	@mkdir -p $(CPOW_CHECK)
	@if $(call cpow_pair_proof,$(CPOW_SRC),gate_proof_ways,$(CPOW_CHECK)/gate_proof_ways.log) && \
	    grep -q "Induction step proven: SUCCESS" $(CPOW_CHECK)/gate_proof_ways.log; then \
	    echo "PASS gate enable proof of the table ways on the back-pointer and table top"; \
	else \
	    echo "FAIL gate enable proof of the table ways, see $(CPOW_CHECK)/gate_proof_ways.log"; exit 1; \
	fi
	@if $(call cpow_pair_proof,$(CPOW_SRC),gate_proof_banks,$(CPOW_CHECK)/gate_proof_banks.log) && \
	    grep -q "Induction step proven: SUCCESS" $(CPOW_CHECK)/gate_proof_banks.log; then \
	    echo "PASS gate enable proof of the back-pointer banks on the back-pointer and table top"; \
	else \
	    echo "FAIL gate enable proof of the back-pointer banks, see $(CPOW_CHECK)/gate_proof_banks.log"; exit 1; \
	fi

# the enable without the walker's candidate read must fail the table ways' proof, and the banks'
# proof must still pass
compact-power-gate-proof-case:
	$(call cpow_case_source,$(CPOW_CHECK)/gate_case,tests/cases/faults/compact_power_no_walker_term.patch)
	@if $(call cpow_pair_proof,$(CPOW_CHECK)/gate_case/src,gate_proof_ways,$(CPOW_CHECK)/gate_case/ways.log); then \
	    echo "FAIL the table ways' proof passed without the walker's term, see $(CPOW_CHECK)/gate_case/ways.log"; false; \
	elif ! grep -q "proof did fail" $(CPOW_CHECK)/gate_case/ways.log; then \
	    echo "FAIL the table ways' proof ended without a counterexample, see $(CPOW_CHECK)/gate_case/ways.log"; false; \
	elif ! $(call cpow_pair_proof,$(CPOW_CHECK)/gate_case/src,gate_proof_banks,$(CPOW_CHECK)/gate_case/banks.log); then \
	    echo "FAIL the banks' proof failed on a change to the table alone, see $(CPOW_CHECK)/gate_case/banks.log"; false; \
	else \
	    echo "PASS case enable without the walker's term fails the table ways' gate enable proof as it should"; \
	fi

compact-power-implies-proof: compact-power-source
	@mkdir -p $(CPOW_CHECK)
	@if $(call cpow_implies_proof,$(CPOW_SRC),$(CPOW_CHECK)/implies_proof.log) && \
	    grep -q "Induction step proven: SUCCESS" $(CPOW_CHECK)/implies_proof.log; then \
	    echo "PASS each table way's gate enable implies release 1.5's and its own chip enable"; \
	else \
	    echo "FAIL implication proof of the table ways' gate enables, see $(CPOW_CHECK)/implies_proof.log"; exit 1; \
	fi

# an enable that also opens in the second cycle of a slot must fail the implication
compact-power-implies-proof-case:
	$(call cpow_case_source,$(CPOW_CHECK)/implies_case,tests/cases/compact_power/wide_enable.patch)
	@if $(call cpow_implies_proof,$(CPOW_CHECK)/implies_case/src,$(CPOW_CHECK)/implies_case/proof.log); then \
	    echo "FAIL the implication passed on a wider enable, see $(CPOW_CHECK)/implies_case/proof.log"; false; \
	elif grep -q "proof did fail" $(CPOW_CHECK)/implies_case/proof.log; then \
	    echo "PASS case wider enable fails the implication proof as it should"; \
	else \
	    echo "FAIL the implication proof ended without a counterexample, see $(CPOW_CHECK)/implies_case/proof.log"; false; \
	fi

# an enable that opens after a teardown stays within release 1.5's and must still fail, as wider
# than its chip enable
compact-power-exact-proof-case:
	$(call cpow_case_source,$(CPOW_CHECK)/exact_case,tests/cases/compact_power/teardown_enable.patch)
	@if $(call cpow_implies_proof,$(CPOW_CHECK)/exact_case/src,$(CPOW_CHECK)/exact_case/proof.log); then \
	    echo "FAIL the implication passed on an enable wider than the chip enable, see $(CPOW_CHECK)/exact_case/proof.log"; false; \
	elif grep -q "proof did fail" $(CPOW_CHECK)/exact_case/proof.log; then \
	    echo "PASS case enable after a teardown fails the chip enable bound as it should"; \
	else \
	    echo "FAIL the implication proof ended without a counterexample on the chip enable bound, see $(CPOW_CHECK)/exact_case/proof.log"; false; \
	fi

# the spare way's gate term, as two mutants of sign-off's draw change it, must fail the implication:
# without the teardown term it opens after a teardown of the same QP, and held at 1 in way 3 it
# opens that way's gate in every cycle. Neither shows at the ports, so no bench run catches them.
cpow_walker_case_source = rm -rf $(1) && mkdir -p $(1)/walker && cp walker/compact_power.patch $(1)/walker/ && \
    patch -s -p1 -d $(1) < $(2) && \
    $(MAKE) --no-print-directory compact-power-source CPOW_SRC=$(1)/src \
        CPOW_PATCHES="$(CECO_PATCHES) compact_power/rtl.patch $(1)/walker/compact_power.patch walker/bench.patch"
.PHONY: compact-power-spare-proof-case
compact-power-spare-proof-case:
	@for case in spare_teardown_enable spare_gate_open; do \
	    $(call cpow_walker_case_source,$(CPOW_CHECK)/$$case,tests/cases/compact_power/$$case.patch) > /dev/null || exit 1; \
	    if $(call cpow_implies_proof,$(CPOW_CHECK)/$$case/src,$(CPOW_CHECK)/$$case/proof.log); then \
	        echo "FAIL the implication passed on case $$case, see $(CPOW_CHECK)/$$case/proof.log"; exit 1; \
	    elif grep -q "proof did fail" $(CPOW_CHECK)/$$case/proof.log; then \
	        echo "PASS case $$case fails the implication proof as it should"; \
	    else \
	        echo "FAIL the implication proof ended without a counterexample on case $$case, see $(CPOW_CHECK)/$$case/proof.log"; exit 1; \
	    fi; \
	done

# Release 1.6's RTL against release 1.5's, with each table way's gate enable tied to 1 in copies of
# both, so that the job sees every change but the enables. Release 1.5's RTL is the golden and
# release 1.6's is synthesized, because the job takes a netlist as the revised design.
CPOW_EQ := $(CPOW_CHECK)/equivalence
CPOW_EQ_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# hold SOURCE,COPY: the RTL with the four table wrappers' clock_enable tied to 1
cpow_hold = rm -rf $(2) && mkdir -p $(2) && cp -r $(1)/rtl $(2)/rtl && \
    sed -i "s/[.]clock_enable(clock_enable[^)]*)/.clock_enable(1'b1)/" $(2)/rtl/dce_table.v && \
    [ $$(grep -c "[.]clock_enable(1'b1)" $(2)/rtl/dce_table.v) -eq 4 ] && \
    [ $$(grep -c "[.]clock_enable(" $(2)/rtl/dce_table.v) -eq 4 ]

# equivalence FOLDER,REVISED: the job on the held golden and the synthesized REVISED copy, its exit
# status in FOLDER/status
cpow_equivalence = rm -rf $(1) && mkdir -p $(1)/job/in && \
    $(call reference,$(1)/job,$(addprefix $(CPOW_EQ)/released/,$(CPOW_EQ_FILES))) > $(1)/ref.log 2>&1 && \
    $(SYNTHESIZE) $(1)/synth $(SDC_FUNC) $(addprefix $(2)/,$(CPOW_EQ_FILES)) > $(1)/synth.log 2>&1 && \
    cp $(1)/synth/1_synth.v $(1)/job/in/ && cp -r $(1)/synth/1_synth_stages $(1)/job/in/stages && \
    $(EQUIVALENCE_JOB) $(1)/job/job.yaml 1_synth.v "" $(EQ_LIBS) > $(1)/job.log 2>&1 && \
    { cd $$(realpath $(1)/job) && $(EQUIVALENCE) job.yaml > run.log 2>&1; echo $$? > ../status; }

.PHONY: compact-power-equivalence-rtl compact-power-equivalence-rtl-case
compact-power-equivalence-rtl: compact-power-base-source compact-power-source
	@$(call cpow_hold,$(CPOW_BASE_SRC),$(CPOW_EQ)/released) || { echo "FAIL release 1.5's table gate enables not held"; exit 1; }
	@$(call cpow_hold,$(CPOW_SRC),$(CPOW_EQ)/revised) || { echo "FAIL release 1.6's table gate enables not held"; exit 1; }
	@$(call cpow_equivalence,$(CPOW_EQ)/rtl,$(CPOW_EQ)/revised) || \
	    { echo "FAIL the equivalence job could not start, see the logs in $(CPOW_EQ)/rtl"; exit 1; }
	@tail -n 1 $(CPOW_EQ)/rtl/job/run.log
	@if [ "$$(cat $(CPOW_EQ)/rtl/status)" = 0 ]; then \
	    echo "PASS release 1.6's RTL equals release 1.5's with every table gate enable held at 1"; \
	else \
	    echo "FAIL equivalence with release 1.5's RTL ended with exit $$(cat $(CPOW_EQ)/rtl/status), see $(CPOW_EQ)/rtl/job/run.log"; \
	    exit 1; \
	fi

# one inverted capture bit in the revised copy must end as not equivalent (exit 1), not as no answer
compact-power-equivalence-rtl-case: compact-power-base-source compact-power-source
	@$(call cpow_hold,$(CPOW_BASE_SRC),$(CPOW_EQ)/released) || { echo "FAIL release 1.5's table gate enables not held"; exit 1; }
	@$(call cpow_hold,$(CPOW_SRC),$(CPOW_EQ)/case_revised) || { echo "FAIL release 1.6's table gate enables not held"; exit 1; }
	@patch -s -p1 -d $(CPOW_EQ)/case_revised < tests/cases/compact_power/capture_bit.patch
	@$(call cpow_equivalence,$(CPOW_EQ)/case,$(CPOW_EQ)/case_revised) || \
	    { echo "FAIL the equivalence job could not start, see the logs in $(CPOW_EQ)/case"; exit 1; }
	@tail -n 1 $(CPOW_EQ)/case/job/run.log
	@if [ "$$(cat $(CPOW_EQ)/case/status)" = 1 ]; then \
	    echo "PASS case inverted capture bit fails the equivalence as it should"; \
	else \
	    echo "FAIL the equivalence ended with exit $$(cat $(CPOW_EQ)/case/status) on an inverted capture bit, see $(CPOW_EQ)/case/job/run.log"; \
	    exit 1; \
	fi

# duty SOURCE,NAME: the workload run of the duty bench on a copy, its log in the check folder
cpow_duty = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
    $(1)/design.json > $(CPOW_CHECK)/duty_$(2).f && \
    timeout 900 $(SIMULATE) --timescale 1ns/1ps --top lp_duty_tb -f $(CPOW_CHECK)/duty_$(2).f $(CPOW_MODELS) \
    tests/lp/duty_tb.sv +test=workload +period_ns=1.111 > $(CPOW_CHECK)/duty_$(2).log 2>&1

# Cycles with each table way's chip enable and gate enable high in the workload run, reset and clear
# included, on release 1.5's copy and on release 1.6's. Both runs go side by side at four threads each.
.PHONY: compact-power-duty
compact-power-duty: compact-power-base-source compact-power-source
	@mkdir -p $(CPOW_CHECK)
	@{ $(call cpow_duty,$(CPOW_BASE_SRC),1.5); echo $$? > $(CPOW_CHECK)/duty_1.5.status; } & \
	{ $(call cpow_duty,$(CPOW_SRC),1.6); echo $$? > $(CPOW_CHECK)/duty_1.6.status; } & \
	wait; \
	failed=0; \
	for release in 1.5 1.6; do \
	    grep "^FIGURE duty_way" $(CPOW_CHECK)/duty_$$release.log | sed "s/^\(FIGURE duty_way[0-3]\) /\1 release $$release /"; \
	    if [ "$$(cat $(CPOW_CHECK)/duty_$$release.status)" != 0 ] || ! grep -q "^BENCH PASS" $(CPOW_CHECK)/duty_$$release.log || \
	        [ $$(grep -c "^FIGURE duty_" $(CPOW_CHECK)/duty_$$release.log) -ne 9 ]; then \
	        echo "FAIL duty run of release $$release ended with status $$(cat $(CPOW_CHECK)/duty_$$release.status), see $(CPOW_CHECK)/duty_$$release.log"; \
	        failed=1; \
	    fi; \
	done; \
	[ $$failed = 0 ] && echo "PASS duty runs of releases 1.5 and 1.6"

# the enable without the walker's candidate read must fail the duty run of release 1.6 at the
# wrapper's assertion, and release 1.5's run must pass
.PHONY: compact-power-duty-case
compact-power-duty-case:
	rm -rf $(CPOW_CHECK)/duty_case && mkdir -p $(CPOW_CHECK)/duty_case/compact_power
	cp compact_power/rtl.patch $(CPOW_CHECK)/duty_case/compact_power/
	patch -s -p1 -d $(CPOW_CHECK)/duty_case < tests/cases/faults/compact_power_no_walker_term.patch
	@if $(MAKE) --no-print-directory compact-power-duty CPOW_CHECK=$(CPOW_CHECK)/duty_case CPOW_SRC=$(CPOW_CHECK)/duty_case/src \
	    CPOW_PATCHES="$(CECO_PATCHES) $(CPOW_CHECK)/duty_case/compact_power/rtl.patch $(CPOW_WALKER_PATCHES)" > $(CPOW_CHECK)/duty_case/make.log 2>&1; then \
	    echo "FAIL the duty run passed without the walker's term, see $(CPOW_CHECK)/duty_case/make.log"; false; \
	elif grep -q "^FAIL duty run of release 1.6" $(CPOW_CHECK)/duty_case/make.log && \
	    ! grep -q "^FAIL duty run of release 1.5" $(CPOW_CHECK)/duty_case/make.log && \
	    grep -q "dce_sram_256x128.v:[0-9]*: .*assertion failed" $(CPOW_CHECK)/duty_case/duty_1.6.log; then \
	    echo "PASS case enable without the walker's term fails release 1.6's duty run at the wrapper's assertion as it should"; \
	else \
	    echo "FAIL the duty run did not fail at the wrapper's assertion alone, see $(CPOW_CHECK)/duty_case/make.log"; false; \
	fi

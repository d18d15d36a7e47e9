# timer tick of the grade, timed at the egress port
G1_TICK := $(G1)/tick
TICK_MODELS := tests/models/ICGx1_ASAP7_75t_R.v tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v

# A tick is TIMER_PRESCALER + 1 slots of two clk_core cycles. At 1.0 ns the reset value 6187
# gives 12,376 ns, and software writes 6874 for 13,750 ns.
TICK_EXPECT := +expect_reset_ns=12376 +expect_written_ns=13750 +prescaler=6874

# tick_run CORE_PS,NAME: the bench on the grade's RTL, clk_cfg at twice the clk_core period
tick_run = mkdir -p $(G1_TICK) && \
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
        $(G1_SRC)/design.json > $(G1_TICK)/$(2).f && \
    timeout 300 $(SIMULATE) --timescale 1ns/1ps --top tick_tb -f $(G1_TICK)/$(2).f $(TICK_MODELS) \
        tests/grade/tick_tb.sv +core_ps=$(1) $(TICK_EXPECT) > $(G1_TICK)/$(2).log 2>&1

.PHONY: g1-tick g1-tick-case

g1-tick: g1-source
	@echo "== timer tick at clk_core 1.0 ns"
	@$(call tick_run,1000,tick); status=$$?; \
	grep -E "^(FIGURE|PASS|FAIL) " $(G1_TICK)/tick.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(G1_TICK)/tick.log | grep -q "^PASS "; then \
	    tail -n 3 $(G1_TICK)/tick.log; echo "FAIL tick run ended with status $$status, see $(G1_TICK)/tick.log"; false; \
	fi

# the 900 MHz clock against the grade's figures must measure both ticks and fail on them alone
g1-tick-case: g1-source
	@echo "== timer tick case at clk_core 1.111 ns"
	@$(call tick_run,1111,tick_case); status=$$?; \
	grep -E "^(FIGURE|PASS|FAIL) " $(G1_TICK)/tick_case.log; \
	if [ $$status -ne 0 ] && grep -qE "^FIGURE tick_reset_ns [0-9.]+$$" $(G1_TICK)/tick_case.log && \
	    grep -qE "^FIGURE tick_written_ns [0-9.]+$$" $(G1_TICK)/tick_case.log && \
	    grep -q "^FAIL tick_reset_ns " $(G1_TICK)/tick_case.log && grep -q "^FAIL tick_written_ns " $(G1_TICK)/tick_case.log && \
	    ! grep "^FAIL " $(G1_TICK)/tick_case.log | grep -qvE "^FAIL (tick_(reset|written)_ns |[0-9]+ checks failed$$)"; then \
	    echo "case tick_case fails as it should"; \
	else \
	    echo "FAIL the tick check did not fail on the 900 MHz clock for its figures, see $(G1_TICK)/tick_case.log"; false; \
	fi

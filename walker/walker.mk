# The walker's mend in release 1.6 and the 1.0 GHz grade: a pointer for each way, a turn and a spare
# way, so that a candidate whose way the command reads waits for the first slot that leaves it free
# while the spare way reads another way's record. walker/rtl.patch mends the grade's copy and
# release 1.5's, which release 1.6's checks compare with; walker/compact_power.patch mends release
# 1.6's copy and opens the spare way's macro clock. The bench patch gives the model the same rule
# and adds the blocked-record cases.
WALKER_PATCHES := walker/rtl.patch walker/bench.patch
CPOW_WALKER_PATCHES := walker/compact_power.patch walker/bench.patch

# The blocked-record cases on each part's copy without walker/rtl.patch. The walker run must fail
# with the cases' own lines, each part raising the rate where the cut is due, and with no other
# line but the model's comparisons, which an unmended walk also fails.
WALKER_CASE := build/walker_case
walker_case_patches = $(filter-out $(WALKER_PATCHES) $(CPOW_WALKER_PATCHES),$(1)) walker/bench.patch
WALKER_CASE_LINES := \
    'walker case 1: record 320 had no record update within 1040 slots of 31 of 31 period ticks' \
    'walker case 1: CNP event in slot 792466 sent rate 49168 for record 320' \
    'walker case 2: record 800 had no record update within 1040 slots of 19 of 19 period ticks' \
    'walker case 2: CNP event in slot 5402 sent rate 49168 for record 800'
# the other lines that a run may fail with: its cases' and the model's comparisons
walker_case_comparisons = ^FAIL \[cycle [0-9]+, [0-9]+\] (walker case [$(1)]: |(unexpected |missing )?(flow|record) update|counter at [0-9a-f]+ read )
WALKER_CASE_ENDING := Assertion failed in dce_tb\.finish_now: [0-9]+ checks failed|Verilog \$$stop

# walker_case FOLDER,CORE_PS,CFG_PS,PATCHES,LINES,CASES: the walker run must fail with each of LINES
# and with no line of a case outside CASES
define walker_case
scripts/copy_source.sh $(1)/src $(2),$(3) $(4)
mkdir -p $(1)/obj
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module dce_tb \
    -Mdir $(1)/obj -o dce_tb \
    $$(python3 -c 'import json; d = json.load(open("$(1)/src/design.json")); print(" ".join(d["files"]))') \
    tests/models/*.v \
    $$(python3 -c 'import json; d = json.load(open("$(1)/src/design.json")); print(" ".join(d["bench"]["files"]))') \
    > $(1)/build.log 2>&1 || { grep "%Error" $(1)/build.log | head -n 20; false; }
timeout 300 $(1)/obj/dce_tb +test=walker \
    +period_ns=$$(python3 -c 'import json; print(json.load(open("$(1)/src/design.json"))["clocks"][0]["period_ns"])') \
    > $(1)/walker.log 2>&1; echo $$? > $(1)/walker.status
@[ "$$(cat $(1)/walker.status)" != 0 ] && grep -qx "BENCH FAIL" $(1)/walker.log || \
    { echo "FAIL $(1): the walker run did not end in BENCH FAIL with a non-zero exit"; false; }
@for line in $(5); do \
    grep -qF "$$line" $(1)/walker.log || { echo "FAIL $(1): no line '$$line' in walker.log"; exit 1; }; \
done
@if grep "^FAIL" $(1)/walker.log | grep -vE '$(call walker_case_comparisons,$(6))' | head -n 5 | grep .; then \
    echo "FAIL $(1): the walker run failed for another reason"; false; fi
@if grep "%Error" $(1)/walker.log | grep -vE '$(WALKER_CASE_ENDING)' | head -n 5 | grep .; then \
    echo "FAIL $(1): the simulator stopped for another reason"; false; fi
@echo "$(1): the walker run fails as the cases expect, $$(grep -c "^FAIL.*walker case" $(1)/walker.log) of its $$(grep -c "^FAIL" $(1)/walker.log) failed checks from the cases"
endef

.PHONY: walker-bench-case walker-bench-case-grade walker-bench-case-compact-power
walker-bench-case: walker-bench-case-grade walker-bench-case-compact-power
walker-bench-case-grade:
	$(call walker_case,$(WALKER_CASE)/grade,$(G1_CORE_PS),$(G1_CFG_PS),$(call walker_case_patches,$(G1_PATCHES)),$(WALKER_CASE_LINES),12)
walker-bench-case-compact-power:
	$(call walker_case,$(WALKER_CASE)/compact_power,1111,2222,$(call walker_case_patches,$(CPOW_PATCHES)),$(WALKER_CASE_LINES),12)

# Case 3 on the grade's copy with a walk that holds a due candidate for one slot, once, in place of
# the mend: the run must fail with case 3's lines, and cases 1 and 2 must pass.
WALKER_HOLD_LINES := \
    'walker case 3: record 800 had no record update within 1040 slots of' \
    'walker case 3: CNP event in slot 5402 sent rate 49168 for record 800'
.PHONY: walker-bench-case-hold
walker-bench-case-hold:
	$(call walker_case,$(WALKER_CASE)/hold,$(G1_CORE_PS),$(G1_CFG_PS),$(ECO_PATCHES) tests/cases/walker/hold_once.patch walker/bench.patch,$(WALKER_HOLD_LINES),3)

Destination congestion engine: design review
============================================

The plan was reviewed three times by reviewers who had no part in it and
were given only the requirements and the plan. The first review (rows R1 to
R10) read the first plan, the second (rows S1 to S5) read the same plan for
the cases that it had missed, and the third (rows D1 to D7) read this
project's plan and interface after the first two sets of fixes. Rows E1 to
E3 were found while the plan was written, and row E4 by a testbench case
written after RTL freeze, which changed the RTL for it. Row E5 is the fault
that the release 1.1 change order fixes, and rows C1 to C6 come from a
review of that change by a reviewer who was given only the interface and the
change's plan. Rows G1 to G5 are the risks of the release 1.2 speed grade
at 1.0 GHz, and row G6 a fault in its hand-off views found while the
release 1.3 views were written. Rows L1 to L7 are the risks of the release
1.3 low-power part. Rows F1 and F2 come from a review of the released
function against the interface, and rows K1 to K5 from a review of the
release 1.4 compact part. Rows N1 to N3 come from a second review of the
released function against the interface, at limits, on errors and at mode
changes, and rows M1 to M4 from a review of the release 1.5 change order
that fixes N1. Rows P1 to P6 come from a review of the release 1.6 power
recovery of the compact part. Row W1 is a fault of the walker found by
directed cases after release 1.6 was laid out, which the walker's mend fixes
in release 1.6 and the 1.0 GHz grade. Each row gives the failing case,
its severity, the fix and the testbench run or layout run that shows the
fix. Runs named here are the ``+test=`` runs of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two setups of one new key in consecutive slots both miss and take two
       ways. A teardown of a way's last flow followed by a setup to that set
       sees a live way. An event behind the eviction of its record passes
       its generation check on old data.
     - serious
     - Tag, valid, generation and flow count are decided at the match and
       forwarded from the match registers of the commands ahead. Staleness
       is decided on the forwarded generation.
     - ``hazards``: setup burst to one key, last teardown then setup one and
       two slots later, events behind an eviction
   * - R2
     - A setup of QP 20 followed one slot later by a command of QP 20 or 21
       reads the back-pointer word before the setup's entry exists.
     - serious
     - Back-pointer writes merge the entries that the commands ahead
       decided. A command one slot behind a setup of the same QP reads the
       setup's set and takes the way at its match. Two slots behind, the
       pick forwards the entry.
     - ``hazards``: word neighbours one and two slots behind a setup
   * - R3
     - A destination in every fifth slot keeps the walker from its record,
       so its rate is never raised.
     - serious
     - The walker is forwarded like a command and is blocked only in a slot
       whose command reads its way. A command to a due record applies the
       increase itself (see S4).
     - ``walker``: one destination in every fifth slot
   * - R4
     - A setup in slot k-1 evicts the record that the walker reads in slot
       k, and the walker's write puts the old record back.
     - serious
     - The walker forwards from the commands ahead like a command, and its
       write follows theirs. A setup that writes a new record clears the
       record's due bit, so the walker leaves the new tenant alone.
     - ``walker``: walker and evicting setup in both orders
   * - R5
     - One lost slot in 10,000 misses 450 M/s, and so does timing from the
       first accept to the last update.
     - minor
     - No rule stalls issue. The figure counts accepts over a window in
       which the queue never empties.
     - ``workload``, figure ``throughput_meps``
   * - R6
     - After the generation wraps, a silent QP's stale entry matches the new
       tenant.
     - serious
     - The generation has 5 bits. A stale event clears its entry and sends
       the stale rate with ``egr_stale``. The alias after 32 reuses is
       stated in the interface.
     - ``hazards``: stale event, stale teardown, 32-reuse alias
   * - R7
     - A second setup of a live QP adds a flow that no teardown removes.
     - serious
     - A setup of a QP whose entry is not empty is refused and counted.
     - ``hazards``: duplicate setup, then teardowns
   * - R8
     - ``rst_core_n`` captured directly in ``clk_core`` leaves under 100 ps
       after the 1.0 ns input delay.
     - serious
     - Both resets are captured in ``clk_cfg`` at the pin, and the engine
       reset then crosses to ``clk_core`` over a full cycle.
     - sign-off slack in ``func`` at SS, ``core_reset``
   * - R9
     - After a write, a register reset leaves the bank's clock gate closed,
       so the bank keeps the written value. Counters behave alike under the
       engine reset.
     - minor
     - Each domain's registered reset opens every clock gate in that
       domain.
     - ``cfg_reset``: defaults after writes; ``core_reset``: counters after
       traffic
   * - R10
     - 100 flows at rate 24 give a share of 0, and the last teardown divides
       by zero.
     - minor
     - The divisor is at least 1 and the share at least 1.
     - ``limits``: many flows at a low rate, last teardown
   * - S1
     - Alpha rises only with the ECN mark, but a CNP usually comes with
       ``ing_ecn`` at 0. 32 CNPs from alpha 0.5 lower alpha to 0.06 and the
       cut to 3%.
     - serious
     - The mark is ``ing_ecn`` or ``ing_cnp``. A new record starts at alpha
       1023. The cut uses the new alpha.
     - ``recovery``: 32 CNPs from alpha 0.5, one a decrease window
   * - S2
     - A refused second setup of QP 5 followed by a teardown of QP 5 takes
       the refused setup's set and way, so the real record keeps a phantom
       flow. A setup one slot after a teardown of the same QP sees the old
       entry and is refused.
     - serious
     - A command one slot behind a setup of the same QP reads that setup's
       set only when the setup found the QP free. One slot behind a
       teardown of the same QP, the entry is empty.
     - ``hazards``: refused setup then teardown, teardown then setup
   * - S3
     - After the eviction of a record with live flows, the pacer applies the
       new tenant's record updates to the old QPs, and a QP whose entry went
       stale cannot tell.
     - serious
     - Updates carry ``egr_generation``, so the pacer ignores record
       updates of another generation. A stale event sets ``egr_stale``, and
       the interface states that the QP must be torn down and set up again.
     - ``recovery``: new tenant visited, old QP stale
   * - S4
     - The walker's deferred list fills with quiet records when one way is
       read in every slot, and then the walker loses increases or stops.
     - serious
     - The list is replaced by a due bit per record, set at each period
       tick and cleared by a visit, by a command to the record or by a new
       record. The first free way searched starts at set mod 4.
     - ``walker``: one destination in every slot, twenty quiet ones
   * - S5
     - The 7-bit last-decrease stamp wraps, so a CNP 130 ticks after a cut
       reads an age of 2 and is not cut.
     - serious
     - The code 127 stands for no recent cut, counts as outside the window
       and in hyper increase, starts every new record, and is written by any
       write that finds an age of 64 or more. The walker visits each record
       once a period.
     - ``recovery``: a cut, then a CNP more than 127 ticks later
   * - D1
     - A stale event on QP 5 followed in the next slot by a setup of QP 5
       refuses the setup, and an event or teardown there reports the old
       record.
     - serious
     - At its match, a command one slot behind an event of the same QP
       takes the entry from that event's match register. The walker's
       free-way rule states that the follower still reads the old way.
     - ``hazards``: a setup right behind a stale event and a stale teardown
   * - D2
     - A restoring divider in three stages needs six 13-bit subtractions in
       a row in each cycle, about twice the cycle at the slow corner.
     - serious
     - The back-pointer read moves to the issue edge, which frees a cycle
       for a fourth divider stage, and the divider is radix 4 with the
       divisor's multiples formed at the match stage.
     - layout run ``trial-place``: worst path in the divider, +33 ps
   * - D3
     - Multiply, subtract, minimum clamp and write-back select in the second
       rate cycle make about 30 gate levels.
     - serious
     - One product forms the cut as 2048 R + 2047 - R x A', its partial
       products are formed in the first cycle, and the clamp compares the
       sum with the minimum in parallel. Alpha and RTT leave the loop.
     - layout runs ``trial-place`` and ``first-pass``
   * - D4
     - A command taken at the edge where the engine enters reset is lost,
       and a counter read at that edge returns the old count.
     - minor
     - The counter read path is closed from the reset's pin capture, one
       cycle ahead of the engine. Ingress ready was closed only one edge
       after the capture in release 1.0, so a command was still taken at
       E + 1 (row E5); release 1.1 gates ready with the capture.
     - ``core_reset``
   * - D5
     - With ``ENABLE`` at 0 through the end of the clear, the slot count of
       the plan and of the interface differ.
     - minor
     - Slot 0 is fixed from the end of the clear, whatever ``ENABLE`` is.
     - ``cfg_reset``: ENABLE low stops acceptance only
   * - D6
     - The stated bound on age exactness ignores the walker's 1,023 slots
       per pass.
     - minor
     - The interface states the bound with the pass included.
     - stated limit, not tested
   * - D7
     - At exactly 900 MHz one command a slot is 450.00 M/s, with no margin.
     - minor
     - None beyond R5. The clock is 1.111 ns, which gives 450.05.
     - ``workload``
   * - E1
     - With a capture register after the back-pointer read, the plan's stage
       list gives 14 cycles, not the 13 that it states.
     - minor
     - The back-pointer data feeds the table address in its own cycle.
     - ``latency``, figure ``latency_cycles``
   * - E2
     - A command that issues one cycle after its acceptance is delayed one
       cycle at egress and can take the cycle that a walker update needs.
     - minor
     - Walker updates wait in a two-entry buffer for a free cycle.
     - ``walker``, ``workload``
   * - E3
     - The AXI ready outputs, driven from the valid inputs, leave 190 ps
       between the 1.0 ns budgets.
     - minor
     - Every ready and valid output of the slave is a flip-flop.
     - ``registers``
   * - E4
     - A write or read offered in the cycle before the first edge that
       samples ``rst_cfg_n`` low raises its ready at that edge, because the
       ready flip-flops see the captured reset one edge late, so the slave
       takes a transfer in reset and never answers it.
     - serious
     - The ready flip-flops also clear on ``rst_cfg_n`` as sampled at that
       edge.
     - ``cfg_reset``
   * - E5
     - A command offered in the cycle after the first edge E that samples
       ``rst_core_n`` low is taken at E + 1 and then flushed, because the
       ingress ready flip-flop sees the captured reset one ``clk_core`` edge
       late. The sender counts as delivered a command that never runs.
     - serious
     - Release 1.1: ``ing_ready`` and the queue's write enable are the ready
       flip-flop gated by the reset's pin capture, one gate added by change
       order on the 1.0 layout.
     - ``core_reset`` (1.1 testbench), which fails on the 1.0 RTL at E + 1
   * - C1
     - With a command offered in every cycle the queue fills, and ready is
       then high in one cycle of each slot. If that cycle is not the one
       after E, release 1.0 also takes nothing after E, so the test passes
       without the fix.
     - serious
     - The test brings E with the queue not full, for three points of the
       reset's fall, and checks ``ing_ready`` in the cycle after E
       directly. E falls in one phase of the slot only, because the slots
       begin 259 cycles after a ``clk_cfg`` edge.
     - ``core_reset`` (1.1 testbench)
   * - C2
     - A counter read whose data is registered at E returns the count from
       before the reset, against the text that counters read 0 from E.
     - minor
     - The interface states that data registered at E holds the old counts
       and data registered at any later ``clk_cfg`` edge reads 0.
     - stated; the testbench reads counters within a 24-cycle window, so
       this edge is not tested
   * - C3
     - With ``ENABLE`` at 0 when the clear ends, slot 0 could be read as the
       end of the clear or as the later edge where ``ing_ready`` first rises.
     - minor
     - The interface fixes slot 0 at the edge where ``ing_ready`` would
       first be sampled high if ``ENABLE`` were 1, as row D5 decided.
     - ``cfg_reset``
   * - C4
     - The text raised ``ing_ready`` and ``STATUS.READY`` together, which
       fails with ``ENABLE`` at 0, and gave no edge for ``STATUS.READY`` to
       fall or its behaviour under ``rst_cfg_n``.
     - minor
     - The interface gives the edges of ``STATUS.READY`` and the conditions
       of ``ing_ready`` separately.
     - stated; the edges of ``STATUS.READY`` are not tested
   * - C5
     - The plan did not show that ready stays low at the edges after R,
       where the capture is already 0.
     - minor
     - The plan names the accept enable's terms: the engine reset holds
       ready low at R + 1 and the clear's done flag after it.
     - ``core_reset``, with a reset of one ``clk_cfg`` sample
   * - C6
     - "The first edge at which ``rst_core_n`` is sampled low" does not name
       E for a second reset, such as one during the clear.
     - editorial
     - Each reset begins at the first edge that samples the pin low after
       one that sampled it high; the clear restarts after each reset.
     - ``core_reset``
   * - G1
     - At 1.0 GHz the increase timer's tick is 10% shorter with the reset
       value of ``TIMER_PRESCALER``, and software that expects 13.75 us gets
       12.376 us.
     - major
     - The interface and the integration notes give the tick at both
       grades and the value 6874 for 13.75 us at 1.0 GHz.
     - ``make g1-tick``: 12,376 ns at the reset value and 13,750 ns after
       6874 is written, at 1.0 ns; ``make g1-tick-case`` fails at 1.111 ns
   * - G2
     - The top balances its tree to the block's insertion delay, so a grade
       with another insertion delay is no drop-in.
     - major
     - The grade's flow delays the ``clk_core`` root up to the 900 MHz
       tree's latency when it comes out short, and an own check compares the
       mean insertion of both clocks at SS and FF with release 1.1's layout.
     - ``make g1-insertion``, within 10 ps; ``make g1-insertion-case``
       fails with the base 11 ps later
   * - G3
     - A copy of the constraints for the grade can drift from the 900 MHz
       budgets.
     - major
     - make writes the grade's constraints from the 900 MHz ones, changing
       the two periods alone, and the rule stops on a clock it does not find
       once.
     - sign-off's ``[[fault]]``: a kinder ingress budget in the 900 MHz
       constraints alone fails the grade's ``sdc`` check;
       ``make g1-constraints-case``
   * - G4
     - CI could judge the 900 MHz builds alone while the grade breaks.
     - major
     - ``make ci`` also runs sign-off's function checks on the grade at
       1.0 ns, the grade's flow through placement with its checks, the
       equivalence proof of its synthesized and placed netlists, the tick
       run and the early check.
     - ``make g1-ci``, part of ``make ci``
   * - G5
     - The flow scripts take the grade's settings, which could move the
       released layouts.
     - major
     - Every setting defaults to the 900 MHz value, so the released builds
       run the same commands.
     - 900 MHz DEFs rebuilt after the change equal those before, byte for
       byte; ``make signoff`` passes ``signoff/dce.toml`` and
       ``signoff/dce_eco.toml``
   * - G6
     - The hand-off constraints of every part were written from the 900 MHz
       constraints, so release 1.2's ``views/1g/dce_func.sdc`` declared
       ``clk_core`` at 1.111 ns and ``clk_cfg`` at 2.222 ns, and a top would
       have timed the grade at 900 MHz.
     - major
     - The views take each mode's constraints from the build (``SDC_FUNC``,
       ``SDC_SHIFT``), so the grade hands off 1.000 and 2.000 ns and the
       low-power part its own shift line. The 900 MHz views are unchanged.
     - ``views/1g/dce_func.sdc`` rebuilt at 1.0 ns and held by the grade's
       ``[[rebuilt]]``; the 900 MHz hand-off constraints rebuilt equal
       those before
   * - L1
     - A table way's exact read enable depends on back-pointer read data of
       the same cycle. A gate enable that comes a cycle late leaves the
       macro unclocked at the read, and the capture takes the old word.
     - critical
     - The way's gate opens on an enable built from flip-flops that holds
       the exact enable term by term, and ``ce_in`` keeps the exact one. Each
       wrapper asserts that a high chip enable finds its gate open.
     - sign-off's ``[[fault]]`` with the way enable registered fails the
       testbench (``workload``); ``make lp-gate-proof`` proves the assertion
       and ``make lp-gate-proof-case`` fails on the late enable
   * - L2
     - A 1x gate in front of a macro's clock pin (about 28 fF with its wire)
       takes about 200 ps at SS and misses the clock slew limit, and a gate
       hung on a register leaf clocks the macro late by its own insertion,
       which moves hold at the 848 macro input pins.
     - major
     - Each wrapper instantiates ``ICGx8DC_ASAP7_75t_R``. The tree stage
       hangs each gate on the tree net whose arrival is nearest the register
       mean less the gate's insertion, and hold is repaired at FF with the
       new arrivals.
     - run ``lp-1.3``: gate insertion 43 to 50 ps at SS, macro clock pins
       210 to 243 ps against a register mean of 219 ps; sign-off's
       ``slack`` and ``electrical`` checks
   * - L3
     - Spare flops behind shut gates could drop out of the chains, or be
       clocked in the functional mode, or leave the gating share short.
     - major
     - Each spare flop is a scan flop in a chain behind its own gate, with
       the enable on a low tie and the test enable on ``scan_en``. The shift
       constraints set the tied enables to 1, which is the clock that the
       open gate passes in that mode.
     - own scan shift and gating checks on the part's layout; sign-off's
       ``constrained`` check
   * - L4
     - The kit has no multiplexer cell, so a metal-only change that needs a
       multiplexer would find no spare for it.
     - minor
     - Each group holds two ``AO22`` and two ``OA22`` cells and three
       inverters, and one of each with an inverter on the select stands in
       for a multiplexer.
     - ``make lp-spares`` checks each group's mix and fails on the cases of
       ``make lp-spares-case``
   * - L5
     - Gated macros, a new tree stage and spare gates move the clock
       insertion, so the part would not drop into release 1.1's place.
     - major
     - The part's flow holds ``clk_core`` to at least 246.7 ps and
       ``clk_cfg`` nearest to 250.7 ps on placement wires, the 900 MHz
       tree's figures.
     - ``make lp-insertion``, within 10 ps of release 1.1 at SS and FF;
       ``make lp-insertion-case``
   * - L6
     - Gates held open by a fault in the enables would leave the part at
       release 1.1's power with every check passing.
     - major
     - The power goal is judged by sign-off on the part's layout.
     - sign-off's ``[[fault]]`` with every gate held open fails the
       ``power_mw`` goal
   * - L7
     - The new flow steps could move the released layouts.
     - major
     - Each new step runs only under a setting that the released builds do
       not give.
     - 900 MHz, change order and 1.0 GHz DEFs rebuilt after the change equal
       those of release 1.2, byte for byte
   * - F1
     - The interface said that a command or a walker visit uses the
       parameters present at its rate stage, four cycles after it issues.
       The stale rate reads ``RATE_MIN`` at egress, a new record takes
       ``RATE_INIT`` at the match and the increase thresholds lag the
       registers by two flip-flops, so a write near a command gave another
       outcome than the text.
     - low
     - The interface states the cycle after the issue at which each
       parameter is read. No logic changed.
     - directed run ``params`` (``make directed``, the compact part's extra
       bench), which writes each parameter under traffic so that it lands
       at, before and after its stated cycle; ``make directed-case`` and
       sign-off's ``[[fault]]`` with the stale rate read one cycle early
   * - F2
     - The walker section said that a setup that finds the key applies the
       increase and clears the due bit, but a setup refused at the flow
       limit leaves a due record due and the walker visits it later.
     - low
     - The text says a setup that gains a flow. A refused setup changes
       nothing.
     - directed run ``refused``, which checks the later walker visit, its
       update and every counter
   * - K1
     - A core sized at 1.6:1 with the eight-row margin added gives a die of
       about 1.58:1, which fails the floorplan and outline checks.
     - serious
     - The die is 181.440 x 113.400 um, exactly 1.6:1, round a core of
       177.120 x 109.080 um (404 rows).
     - sign-off goal ``die_aspect``; ``make check-floorplan`` and the own
       outline check on the part
   * - K2
     - A core sized from the cell area at a fixed utilization needs one row
       more than the place at the top allows.
     - serious
     - The outline is fixed by the place (20,575.3 um2), and the starting
       utilization is a result: 67.7%.
     - sign-off goal ``die_area_um2``; the own outline check prints the
       starting, placed and final utilization
   * - K3
     - The floorplan check holds channels to 28 to 34 um and placed
       utilization to 50 to 65%, which the part's 23.9 um channels and 69%
       fail at once.
     - moderate
     - The part's ranges (channels 23 to 25 um, placed utilization 66 to
       76%, aspect 1.6 within 1%) are settings of the check. The released
       parts keep theirs.
     - ``make check-floorplan`` and its turned-macro case in the part's
       settings in CI; ``make compact-floorplan-case``, where the released
       ranges fail the part
   * - K4
     - Release 1.3's pin table is absolute, so about a third of the ingress
       pins, every egress pin and the north pins east of 181.44 um would lie
       off the die.
     - serious
     - A table made from release 1.3's final layout, scaled along each edge
       into the new band and snapped to tracks; ``[frozen]`` keeps
       ``ports`` and ``pin_order``.
     - sign-off ``frozen`` and ``routing`` on the part; sign-off's
       ``[[fault]]`` with two ingress pins swapped fails ``frozen``
   * - K5
     - Release 1.3's 24 um spare grid would leave about 21 groups on the
       smaller core, and its group names do not carry over.
     - moderate
     - A grid of 20 um with seven rows gives 31 groups (496 cells), every
       cell within 20 um of one; the part's list is generated from its own
       layout.
     - ``make compact-spares`` with its three cases; the list
       ``doc/compact_spare_cells.rst``
   * - N1
     - With ``ing_valid`` held high, a write of 0 to ``CONTROL`` taken at
       ``clk_cfg`` edge W leaves ``ing_ready`` high in the ``clk_core`` cycle
       from W to W + 1, because ``ENABLE`` reaches the port only through the
       queue's registered ready. The command offered then is accepted at
       W + 1 and executed. Every part up to release 1.4 does this, and the
       released testbench skips its ready check for eight cycles round a
       ``CONTROL`` write.
     - moderate
     - The port is open only while the registered ready is high, the reset
       capture is low and ``ENABLE`` is 1 (``compact_eco/rtl.patch``), made
       on the compact part's routed layout by a metal-only change order
       with two spare cells (release 1.5). The interface states the fixed
       edge and the window of releases 1.0 to 1.4 as an erratum.
     - the ``registers`` run of the release 1.5 testbench
       (``compact_eco/bench.patch``), which ends with the ``CONTROL`` write
       edges and fails on release 1.4's RTL as sign-off's ``[[fault]]`` and
       ``make compact-eco-bench-case``, and on its final netlist in
       gate-level simulation (``make compact-eco-gatesim``)
   * - N2
     - The counter table says that ``WALKER_BLOCKED`` counts slots in which a
       due candidate's way was not free, but a slot whose own command writes
       the candidate record is not counted, by the RTL and the model alike.
     - low
     - The counter table and the walker's rules say so.
     - the testbench's counter checks, unchanged
   * - N3
     - The interface does not say at which edge ``ing_ready`` rises after
       ``ENABLE`` returns to 1, by a write or by a reset of the registers.
     - low
     - The interface states it: one ``clk_core`` edge after the edge that
       takes a write of 1, first sampled high one edge later, and for a
       register reset from the first ``clk_cfg`` edge after the one that
       samples ``rst_cfg_n`` low.
     - the release 1.5 testbench's ``registers`` run, at writes of 1 and at
       register resets of one and three samples
   * - M1
     - A synthesis netlist of the patched RTL alone has no partner for
       release 1.4's 31 spare flip-flops, so sign-off's ``equiv`` leaves
       their next state undecided.
     - serious
     - The synthesis netlist is the patched RTL synthesized again and taken
       through the part's floorplan and spare step, which adds release
       1.4's spare cells under their own names (``make compact-eco-spares``
       checks that the count matches).
     - sign-off ``equiv`` and ``rtl`` on ``dce_compact_eco``; the project's
       equivalence job on the final netlist (``make
       compact-eco-equivalence``)
   * - M2
     - A new sink on the ``ENABLE`` net makes the router reroute that net
       whole and move neighbours and clock trunks, up to M7, so held masks
       on M6 and M7 change.
     - moderate
     - The gate takes the ``CONTROL`` register's own QN net, which runs on M2
       and M3, rather than the net after its inverter, which runs on M6 and
       M7. The changed nets are routed on M2 to M5 in a session read from
       the DEF with every other net held as special wiring, and their wiring
       is spliced into the edited DEF. Fill is not touched.
     - sign-off ``frozen`` with ``base_layers``, ``clock_tree`` and M6, M7,
       V5 and V6 held; the ``[[fault]]`` that reroutes the inverted
       ``ENABLE`` net too fails ``frozen``
   * - M3
     - The part's own spare-cell check requires every spare input tied and
       every output open, so the pins put in use fail it, and writing the
       list again into release 1.4's document would change a released file.
     - moderate
     - The check takes the list of spare cells in use as an allowance
       (``compact_eco/spares_in_use.txt``). Release 1.5 has its own list,
       ``doc/compact_eco_spare_cells.rst``, which marks them.
     - ``make compact-eco-spares-check`` and its cases, among them an
       unlisted spare connected
   * - M4
     - The one-cycle window appears only when the queue is not full at W,
       since a full queue keeps the registered ready low. A case that writes
       ``CONTROL`` under the saturating workload alone may not show it.
     - moderate
     - The testbench run writes ``CONTROL`` with the queue part full under
       traffic, from one command queued to a full queue, with commands
       filled in every cycle or held at one a slot, taken at W or offered
       after it. W itself can fall only on the second edge of a slot.
     - the ``registers`` run and its ``[[fault]]`` on release 1.4's RTL;
       42 of its 48 writes of 0 fail there, the six others find the queue
       full
   * - P1
     - The exact enable of a table way's SRAM gate depends on back-pointer
       read data of the same cycle. With the standard-Vt ``ICGx8DC`` and its
       clock 43 to 50 ps ahead of the macro's, it would land near zero slack
       and become the part's worst path.
     - serious
     - The table wrappers take the super-low-Vt ``ICGx8DC``. The picked
       entry's valid bit and way are decoded from each bank's read data and
       selected by registers, the flip-flop terms are ORed first and the
       lookup term joins last, and the last gate stands beside the SRAM
       gate at the clock pin (release 1.6).
     - the way-enable path group in run ``compact-power-trial`` (+204 ps at
       SS on the global-route database) and in sign-off's timing of run
       ``compact-power-ways`` (+203.7 ps setup at SS, +101.7 ps hold at FF);
       ``make compact-power-paths`` on the flow's extraction
   * - P2
     - A placement region that holds only the capture and forwarding cells
       pushes the write multiplexers, SRAM gates, spare groups and hold
       buffers out of the channels, and about 790 nets then cross a pair's
       channel top against about 850 usable tracks.
     - serious
     - Not as the review proposed. Fixing the capture flip-flops at their
       pins left 568 M6 edges over the reserve, and a region per way with
       every way cell left 121, because the buses that every way takes
       crossed over the middle ways at the read-data pins. Global placement
       keeps each way's input cells (write and address multiplexers, SRAM
       gate and enable) on its side of the channel and every other cell out
       of the channels, and the capture and forwarding cells go to the
       corridor above. The regions are removed after global placement. The
       part's plan counts the channel's tracks.
     - ``make compact-power-reserve`` and its case on release 1.4's global
       route (18 on M6): 0 edges in run ``compact-power-1.6``, 10 on M6 in
       the layout with the per-way walker (run ``compact-power-ways``), an
       open item; run ``compact-power-trial`` with the three placements
   * - P3
     - An RTL equivalence with the macros as black boxes and their clock
       pins left out cannot see the new enable, which drives only the gate.
     - serious
     - Three proofs: the gate enable proof on a top that holds the
       back-pointer and table units, a proof that each new enable implies
       release 1.5's and its own chip enable, and the equivalence job with
       every table gate's enable held at 1 in both RTLs.
     - ``make compact-power-gate-proof``, ``compact-power-implies-proof`` and
       ``compact-power-equivalence-rtl`` with their cases (walker term left
       out; enable open in a slot's second cycle; enable open after a
       teardown; one capture bit inverted)
   * - P4
     - The compact flow set no insertion target, and the drop-in insertion
       check compared with release 1.1.
     - moderate
     - The tree settings are named (``TREE_CORE_LATENCY`` 241.9 ps and
       ``TREE_CFG_LATENCY`` 241.0 ps on placement wires, sink clusters of 30
       within 60 um), and the check
       measures release 1.5's layout (211.1 and 122.0 ps, 216.6 and
       123.8 ps) beside the part's.
     - ``make compact-power-insertion`` (largest difference 5.3 ps) and its
       case, release 1.5's figures moved 11 ps away
   * - P5
     - A new synthesis and placement restitch the scan chains by location,
       so the chains cannot be release 1.5's.
     - low
     - The part keeps eight chains with their ports and clocks, and the
       integration notes say that the top generates its patterns again.
     - the own scan shift check on the part (8 of 8)
   * - P6
     - A setup target that yields to the enable path when that path is the
       worst leaves the share divider unbounded.
     - low
     - The target is on the divider's own worst path.
     - sign-off's timing of run ``compact-power-ways`` (+145.9 ps at SS on
       ``u_share.third_remainder[11]``, release 1.5: +87.6 ps); ``make
       compact-power-paths`` against release 1.5's figure on the flow's
       extraction (+136.7 ps against +71.4 ps)
   * - W1
     - The walker's candidate is record n mod 1024 in slot n, so a due record
       whose way the command of its slot reads waits a whole pass, and a
       stream that reads its way in each of its candidate slots (an event
       every fourth slot to another record of the way) keeps it from the
       walker. After 127 ticks its age comes round, and a CNP 128 ticks
       after a cut raises the rate. Rows S4 and S5 rested on a visit in
       every period.
     - serious
     - The walker keeps a pointer for each way, a turn and a spare way. The
       candidate, at the turn's way and pointer, waits for the first slot
       that leaves its way free, whatever the phase of the traffic, while
       the spare way reads another way's record in each slot in which the
       candidate's way is busy, so that a way busy in every slot stops only
       the walk of its own records (row S4). The stated limit counts the
       slots in which the candidate's way is busy. The model takes the same
       rule. Releases 1.0 to 1.5 and the grade as tagged in release 1.2 keep
       the fault, which the interface lists as an erratum.
     - ``walker``: cases 1 (reset values, one event every fourth slot) and 2
       (three refused setups in the candidate slots), which fail on the
       unmended walker (``make walker-bench-case``), and 3 (refused setups
       in two slots running), which fails on a walk that holds a due
       candidate for one slot, once (``make walker-bench-case-hold``)

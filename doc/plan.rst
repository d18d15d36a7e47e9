Destination congestion engine: design plan
==========================================

The destination congestion engine (``dce``) keeps one congestion record per
destination for the four 400G ports of the NIC. Every queue pair (QP) that
sends to a destination shares that record, so flows to one endpoint back off
together and a new flow starts at the rate already learned. The block is one
flat level named ``dce`` in ASAP7 on a seven-metal stack, with about 25,600
synthesized standard cells and eight SRAM macros. Its ports, commands, rate rules
and registers are specified in the interface document. This plan describes
how they are built.

Clocks and resets
-----------------

``clk_core`` runs at 900 MHz (1.111 ns) and clocks the engine, the SRAMs and
the counters. ``clk_cfg`` runs at 450 MHz (2.222 ns) and clocks the AXI4-Lite
slave and the parameter registers. It is divided outside the block, its rising
edges coincide with every second edge of ``clk_core``, and both clocks are
declared from their ports and timed together. Paths between them are ordinary
timed paths (parameters into the engine, counters and status into the read
multiplexer, the engine reset), so the block has no synchronizer.

Both resets are synchronous and timed on ``clk_cfg``. Each is first captured
in a ``clk_cfg`` flip-flop next to its pin. ``rst_cfg_n`` also clears the AXI
ready flip-flops directly, at the edge that first samples it low, because the
captured reset reaches them one edge late and a ready raised at that edge
would take a transfer while the registers are in reset. The captured ``rst_core_n`` then
passes to a ``clk_core`` flip-flop over a full 1.111 ns path, because a direct
capture in ``clk_core`` would leave under 100 ps after the 1.0 ns input delay.
Since release 1.1 the captured ``rst_core_n`` also gates ``ing_ready`` and the
queue's write enable, for the same reason as the AXI readies: the ingress
ready flip-flop sees the capture one edge late.
Every flip-flop has a synchronous reset or none, since no ASAP7 scan
flip-flop has an asynchronous one. Each domain's registered reset also opens
every clock gate in that domain, so that gated banks see the reset.

Release 1.2 adds a speed grade with ``clk_core`` at 1.0 GHz and ``clk_cfg``
at 500 MHz, built from the same RTL and scripts with its own settings. Its
plan, with the trial of the 900 MHz layout at the new clock, is in the
document on the 1.0 GHz speed grade.

Release 1.3 is a low-power 900 MHz part that gates each SRAM's clock by its
chip enable and carries spare cells for metal-only changes. Its plan, with
the power of release 1.1 by group and macro, is in the document on the
low-power part.

Modes
-----

In ``func`` mode ``scan_en`` and ``scan_mode`` are 0. In ``shift`` mode both
clocks run at 100 MHz, both scan inputs are 1, every clock gate is open
through its test enable, and the SRAM chip enables are held low. Every
flip-flop is a scan flip-flop on one of eight chains, stitched by location
after the first global placement: chains 0 to 6 on ``clk_core`` and chain 7
on ``clk_cfg``, so no chain mixes clocks.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Contents
   * - Destination table
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - one way each, 256 sets
   * - Back-pointers
     - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - 4,096 QPs, four entries a word

The macros are single-ported, with 218 ps clock-to-output and 50 ps setup
and hold, from a typical-only Liberty view that is derated by 10%. Every
timing figure that rests on them is an estimate. Each sits behind a wrapper
(``dce_sram_256x128``, ``dce_sram_256x64``). Writes have no mask, so every
write is a whole word. Their total area is 8,426.9 um2.

Record layout (128 bits):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [127:72]
     - tag, upper 56 bits of the key mix
   * - [71]
     - valid
   * - [70:66]
     - generation
   * - [65:54]
     - flow count
   * - [53:40]
     - current rate
   * - [39:26]
     - target rate
   * - [25:16]
     - alpha
   * - [15:7]
     - smoothed RTT
   * - [6:0]
     - last-decrease stamp

The mix is invertible and its lower 8 bits give the set, so the tag and the
set together give back the whole key. A back-pointer entry is 16 bits: valid
[15], way [14:13], set [12:5] and generation [4:0]. QP bits [11:10] select the
bank, bits [9:2] the word and bits [1:0] the entry, at bits
[16 e + 15 : 16 e] of the word. An empty entry is all zeros.

Slot schedule
-------------

The engine issues at most one command in every slot of two cycles. Slot
edges are fixed from the end of the SRAM clear. Every SRAM is read at an edge
of one parity and written at an edge of the other, so that one command's
read and an older command's write never meet at a macro. With I the edge at
which a command issues, its stages are:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Edge
     - Unit
     - Work in the cycle ending at this edge
   * - I
     - ``dce_issue``, ``dce_bptr``
     - The queue head is taken into the issue register. The back-pointer
       bank captures the read of the head's word, addressed from the queue
       head.
   * - I+1
     - ``dce_hash``, ``dce_bptr``, ``dce_table``
     - The key is mixed into set and tag. The word is merged with the entry
       decided two slots ahead, the entry is picked, and the table ways
       capture the read of one or all four ways. The walker's read goes to a
       way that the command leaves free.
   * - I+2
     - ``dce_table``, ``dce_lru``
     - Each way's read data is captured beside the macro, with tag, valid,
       generation and flow count forwarded from the match registers of the
       commands one and two slots ahead. The set's use order is read.
   * - I+3
     - ``dce_table``
     - Match: tag compare, victim choice, staleness, new tag, valid,
       generation and flow count, the back-pointer entry, the use order and
       the due bit.
   * - I+4
     - ``dce_rate``
     - Rate fields are forwarded, then alpha, smoothed RTT, age, the cut
       decision and the increase target are computed, and the cut product is
       reduced to carry-save form.
   * - I+5
     - ``dce_rate``, ``dce_bptr``
     - The product is completed, clamped at the minimum rate and selected
       against the increase into the result register. The back-pointer bank
       captures its write.
   * - I+6
     - ``dce_table``, ``dce_share``
     - The way captures the record write. The first divider stage.
   * - I+7 to I+9
     - ``dce_share``
     - Divider stages two to four.
   * - I+10
     - ``dce_egress``
     - The update register is loaded, or at I+11 for a command that
       issued one cycle after it was accepted.

A command accepted at edge e issues at e+1 or e+2, depending on the slot
phase, or later when the queue holds older commands. Its update register is
loaded at I+10, one cycle later when I = e+1, so the update is sampled at
e+13 for either phase. The count of 13 cycles without contention leaves one
cycle of margin to the limit of 14. The back-pointer read is addressed from
the queue head, one cycle ahead of the issue register, and its data feeds the
table address in the next cycle without a capture register. That cycle holds
the bank select, one forwarding multiplexer, the entry select and the address
multiplexer after the macro's 218 ps.

Reads of the table are captured at I+1 and writes at I+6, so a command's
write reaches the macro after the reads of the two commands behind it. The
back-pointer bank is read at I and written at I+5, which leaves the same two
commands to forward.

Forwarding
----------

Commands and walker visits behave as if each completed before the next one
starts, in the order command of slot n, walker visit of slot n, command of
slot n+1. No hazard stalls issue, so every value that an older operation has
not yet written is forwarded at the stage that uses it.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Stage
     - Fields
     - Sources, newest first
   * - Back-pointer pick (I to I+1)
     - the QP's word
     - the entry decided by the command two slots ahead, then the macro
   * - Back-pointer write (I+4 to I+5)
     - the QP's word
     - the entry decided by the command one slot ahead, then the picked
       word
   * - Table capture (I+1 to I+2)
     - the whole record of each way read
     - match register of the command one slot ahead for tag, valid,
       generation, flow count, alpha and smoothed RTT, then the result
       registers of the command and walker two slots ahead, then the macro
   * - Rate stage (I+3 to I+4)
     - current and target rate, last decrease
     - result registers of the command and walker one slot ahead, then the
       captured record

Alpha and the smoothed RTT depend only on the event and their own old
values, so they are updated at the match stage and reach the command one
slot behind through its capture. Only the current and target rate and the
last decrease stay in the rate loop. The selects are decided at the match
stage and registered, so the loop holds a multiplexer of three sources. The
cut is computed as R' = max(``RATE_MIN``, ceil(R x (2048 - A') / 2048)),
which equals the rule in the interface document. The first cycle forms the
partial products of R with the two halves of A' and the increase target,
and the second forms 2048 R + 2047 - R x A', compares it with
``RATE_MIN`` x 2048 and selects among the cut, the increase and the
unchanged rate. A third rate stage would break back-to-back commands to one
record.

A back-pointer entry is decided at the match stage, too late for the pick of
the command one slot behind. The pick of a command X therefore applies the
command X-1 of the slot just before it by rule:

* X-1 is a teardown of the same QP. The entry is empty for X.
* X-1 is a setup of the same QP and the entry that X picked is empty. X-1
  either allocates or refuses, which is known only at X-1's match. X reads all
  four ways of X-1's set (known at issue from the hash), and at its own match
  takes the way and generation from X-1's match register, or an empty entry
  if X-1 was refused.
* X-1 is an event of the same QP. X reads the way of the entry that it
  picked. At its own match X takes the entry from X-1's match register,
  which is empty when X-1 found the entry stale.
* Otherwise X-1 leaves the entry as X picked it.

A setup always reads all four ways of its own set, and is refused at its
match when the entry, after the rule above, is not empty.

Victim choice and use order
---------------------------

``dce_lru`` keeps six bits for each set in flip-flops: for each pair of ways,
which was used more recently. The row is read at I+2 and written at I+3, two
cycles before the next command reads it, so it needs no forwarding. The
victim search for a free way starts at way (set mod 4), so the first
destinations of different sets fall into different ways.

Increase-timer walker
---------------------

``dce_walker`` holds one due bit for each record (1,024 flip-flops), the tick
and period counters and the candidate pointer, which advances one record in
every slot. A period tick sets every due bit at I+2 of the slot it precedes,
between the match stages of the commands before and after it. The walker
reads its candidate at I+1 whenever the slot's command leaves that way free,
and decides at its match stage (I+3), with the forwarded valid bit and the
due bit, whether to commit. A committed visit runs its increase beside the
command's rate stage, writes its way at I+6, and passes its share through
the divider one cycle after the command's.

Because the walker is forwarded to the commands behind it and forwards from
the commands ahead of it, it needs no blocking window around busy records.
It is blocked only in a slot whose command reads its way. A record that is
busy in most slots is raised by its own commands, which apply the increase
when the record is due.

Share and egress
----------------

``dce_share`` divides four times the current rate (16 bits) by the flow count
(12 bits, at least 1) in a radix-4 divider of four stages, two quotient digits
a stage, one operation a cycle: the command's in the first cycle of the slot
and the walker's in the second. The flow count is known at the match stage,
two cycles before the rate, so its multiples by two and three are formed
ahead and each digit needs three parallel trial subtractions and a select. A
radix-2 divider in three stages would need six subtractions in a row in each
cycle. The quotient is clamped to at least 1.

``dce_egress`` sends each command's update at its fixed latency. The walker's
record updates wait in a two-entry buffer for a cycle without a command
update. Each slot carries at most one command update and one record update in
two cycles, so the buffer holds at most one update at the end of a slot.

SRAM clear
----------

After a reset of the engine, ``dce_clear`` writes zeros into all 256 words of
the eight macros, one word a cycle, with the issue and walker held off. The
queue does not accept a command until the clear is done.

Clock gating
------------

Every register bank with an enable is clocked through ``dce_clock_gate``,
which wraps the ASAP7 integrated clock gate with its test enable on
``scan_en``. Gated banks are the queue entries, the use-order rows in groups
of four sets, the due bits in groups of 32, the capture and match registers,
the rate, share and egress pipelines, the parameters and the counters. The
aim is that at least 85% of the flip-flops sit behind a clock gate.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Records
     - 1,024 (4 ways x 256 sets)
   * - QPs
     - 4,096
   * - Queue
     - ``INGRESS_DEPTH`` entries of 90 bits: 20, the largest allowed depth
       (16 planned, 8 to 20 allowed), nearest the first planned size
   * - Synthesized cells
     - 25,597 at full function, before scan, the tree and repair; the limits
       allow 52,000, twice this size. The first plan of about 50,000 cells
       was not met by any allowed queue depth (26,615 cells at 20 entries and
       25,161 at 8 in the first synthesis), and nothing was added to reach it
   * - Use-order state
     - 1,536 flip-flops
   * - Due bits
     - 1,024 flip-flops
   * - Counters
     - 12 x 32 bits
   * - Latency
     - 13 cycles, limit 14
   * - Throughput
     - one command a slot, 450.05 M/s at 1.111 ns

Floorplan
---------

The die is a rectangle with an aspect ratio of 1.6, long axis west to east.
Its core holds the macro area and the scan-inserted cell area at 52%
utilization, and is inset 2.16 um (eight rows) on every side. The outline
was fixed at RTL freeze (commit e588519), from the synthesis of that RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Scan-inserted cells
     -
     -
     - 4,646.6
   * - Macros
     -
     -
     - 8,426.9
   * - Core needed at 52%
     -
     -
     - 25,141.3
   * - Core
     - 202.176
     - 124.740
     - 25,219.4
   * - Die
     - 206.496
     - 129.060
     - 26,650.4

The core width is a whole number of sites and of the 0.432 um macro step,
and its height a whole number of rows (462), so the core starts at 51.8%.
Taps, the clock tree and repair bring it to about 55%. A later RTL change
keeps this outline.

The eight macros stand in one row along the south edge, in data-flow order.
The back-pointer banks come first, stacked two high in two columns whose pin
edges face a shared logic channel. The four table ways follow as two facing
pairs, each pair mirrored so that its pin edges face a channel. The row
leaves about 40 um of the core width free, which the three channels share,
so each is about 31 um wide. Left as a strip at the east edge, that width
held no cells (run first-pass), while in the channels it gives the logic
beside the macros' pins room and shortens its wires (runs bal4 and bal6).
The capture flip-flops and forwarding multiplexers of each way sit in
that channel, so the 128-bit read buses stay short and run on M2 to M5 beside
the macros. The corridor north of the macros holds the logic: from west to
east the queue and issue logic, the back-pointer logic, the match, use-order
and rate logic above the table, and the share divider and egress at the east
edge. The registers sit near the north pins.

Ingress pins are on M4 on the west edge, egress pins on M4 on the east edge,
and the AXI, clock, reset and scan pins on M5 on the north edge. Signals
route on M2 to M7. The power grid has M1 and M2 rails, M5 straps that also
reach the macros' M4 supply pins, M6 straps, and M7 straps that are the
block's supply pins. Straps on M6 and on M7 each take at most a quarter of
that layer's tracks. Static IR drop must stay within 3% on each rail,
counting 3 mW for each 256x128 macro and 2 mW for each 256x64 macro.

Technology
----------

A script derives the technology LEF and the router views from the installed
ASAP7 platform. It removes M8, M9, V7, V8 and V9 with their vias and via
rules, and nothing else. The derived views are written under ``build/`` and
named under ``[platform]`` in the sign-off configuration, so the kit's DRC
and LVS decks still apply.

Verification
------------

The testbench is written from the interface document. Its scoreboard is a
reference model that executes commands and walker visits one slot at a time
in the order given above, and predicts every update, its cycle for flow
updates and its order for record updates, and every counter.

The RTL was frozen at commit e588519. Its testbench reaches 100% of lines and
branches, and sign-off's coverage and mutant checks run in CI from then on.

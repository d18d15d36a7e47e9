Destination congestion engine: interface
========================================

The destination congestion engine (``dce``) keeps one congestion record per
destination and sends each queue pair (QP) its share of that record's rate. It
takes commands from the receive parser on the west side, sends rate updates to
the transmit pacer on the east side, and holds its parameters and counters
behind an AXI4-Lite slave on the north side. This document gives everything
that is seen at the ports and registers. The implementation is described in
the design plan.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Engine clock, 900 MHz (1.111 ns), or 1.0 GHz (1.000 ns) in the
       1.0 GHz grade.
   * - ``clk_cfg``
     - in
     - 1
     -
     - Register clock, 450 MHz (500 MHz in the 1.0 GHz grade), divided
       from ``clk_core`` outside the block.
       Its rising edges coincide with every second rising edge of
       ``clk_core``.
   * - ``rst_core_n``
     - in
     - 1
     - ``clk_cfg``
     - Synchronous reset of the engine, active low.
   * - ``rst_cfg_n``
     - in
     - 1
     - ``clk_cfg``
     - Synchronous reset of the registers, active low.
   * - ``ing_valid``
     - in
     - 1
     - ``clk_core``
     - A command is offered.
   * - ``ing_ready``
     - out
     - 1
     - ``clk_core``
     - The engine accepts the command offered in this cycle.
   * - ``ing_op``
     - in
     - 2
     - ``clk_core``
     - 0 event, 1 flow setup, 2 flow teardown, 3 refused and counted.
   * - ``ing_qp``
     - in
     - 12
     - ``clk_core``
     - Queue pair, 0 to 4,095.
   * - ``ing_key``
     - in
     - 64
     - ``clk_core``
     - Destination key of a setup. Ignored for other commands.
   * - ``ing_ecn``
     - in
     - 1
     - ``clk_core``
     - ECN mark of an event.
   * - ``ing_cnp``
     - in
     - 1
     - ``clk_core``
     - The event is a congestion notification packet (CNP).
   * - ``ing_rtt_valid``
     - in
     - 1
     - ``clk_core``
     - The event carries an RTT sample.
   * - ``ing_rtt``
     - in
     - 16
     - ``clk_core``
     - RTT sample in nanoseconds.
   * - ``egr_valid``
     - out
     - 1
     - ``clk_core``
     - A rate update is sent in this cycle. There is no ready.
   * - ``egr_flow``
     - out
     - 1
     - ``clk_core``
     - 1 for an update of one QP, 0 for an update of a whole record.
   * - ``egr_qp``
     - out
     - 12
     - ``clk_core``
     - QP of a flow update, 0 in a record update.
   * - ``egr_record``
     - out
     - 10
     - ``clk_core``
     - Record index, set times four plus way.
   * - ``egr_generation``
     - out
     - 5
     - ``clk_core``
     - Generation of the record.
   * - ``egr_rate``
     - out
     - 16
     - ``clk_core``
     - Rate of each flow of the record, in units of a quarter of a rate
       unit.
   * - ``egr_stale``
     - out
     - 1
     - ``clk_core``
     - The QP of this flow update has no record. The NIC must tear the QP
       down and set it up again.
   * - ``s_axi_*``
     -
     -
     - ``clk_cfg``
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``,
       ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``,
       ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``,
       ``araddr[11:0]``, ``rvalid``, ``rready``, ``rdata[31:0]``,
       ``rresp[1:0]``.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 0 in functional mode.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Holds the SRAM chip enables low. 0 in functional mode.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Scan chains 0 to 6 on ``clk_core``, chain 7 on ``clk_cfg``.
   * - ``VDD``, ``VSS``
     -
     -
     -
     - Supply pins on M7.

Units
-----

A rate unit is 400 Gb/s divided by 16,384 (about 24.4 Mb/s). Record rates are
14-bit numbers of rate units. ``egr_rate`` carries four times the per-flow
rate, so it has two fractional bits.

A slot is two ``clk_core`` cycles. The engine issues at most one command in
each slot. Time in the rate rules is counted in ticks, and a tick is
``TIMER_PRESCALER`` + 1 slots.

Commands
--------

A command is accepted in a cycle in which ``ing_valid`` and ``ing_ready`` are
both high at the rising edge of ``clk_core``. Accepted commands are executed
one at a time in the order of acceptance. Each has exactly the effect that it
would have if every command before it had completed, so two commands to one
QP, one record, one set or one back-pointer word may follow each other in any
slots. The outcomes below are those of this sequential order.

Each QP has a back-pointer entry, which is either empty or names a record
(set and way) and a generation. A record is live for a QP when the record is
valid and its generation equals the entry's generation. Otherwise the entry
is stale.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Command
     - Condition
     - Outcome
   * - event
     - entry live
     - The record's state is updated by the event rules. A flow update is
       sent with the new share.
   * - event
     - entry stale
     - No record changes. The entry is cleared, ``STALE_EVENTS`` counts, and
       a flow update is sent with ``egr_stale`` = 1, the entry's record and
       generation and the stale rate.
   * - event
     - entry empty
     - As for a stale entry, with record and generation 0.
   * - setup
     - entry not empty
     - Refused. ``REFUSED_DUPLICATE`` counts. Nothing else changes and no
       update is sent.
   * - setup
     - key found, record below 4,095 flows
     - The record gains a flow and is marked most recently used. The entry
       names it. A flow update is sent with the new share.
   * - setup
     - key found, record at 4,095 flows
     - Refused. ``REFUSED_FLOW_LIMIT`` counts. Nothing else changes and no
       update is sent.
   * - setup
     - key not found
     - A way is chosen by the victim rule and a new record is written there.
       ``EVICTIONS`` counts if that way held a valid record. The entry names
       the new record. A flow update is sent with the new share.
   * - teardown
     - entry live
     - The record loses a flow (a count of 0 stays 0) and is marked most
       recently used. The entry is cleared. A flow update with rate 0 is
       sent.
   * - teardown
     - entry stale or empty
     - The entry is cleared and ``UNKNOWN_TEARDOWNS`` counts. A flow update
       with rate 0 is sent, with the entry's record and generation (0 for an
       empty entry).
   * - op 3
     -
     - ``INVALID_OPS`` counts. Nothing else changes and no update is sent.

``egr_stale`` is 0 in every update other than those of stale or empty
events. Events, setups, teardowns and op 3 are also counted by type when accepted
(``EVENTS``, ``SETUPS``, ``TEARDOWNS``, ``INVALID_OPS``). A live event or a
live teardown does not use the key.

Destination key and record index
--------------------------------

The key is mixed by three invertible steps on 64-bit words (shifts are
logical, and bits shifted beyond bit 63 are lost)::

   x1 = key ^ (key >> 31)
   x2 = x1 ^ (x1 << 23)
   x3 = x2 ^ (x2 >> 17)

The set is ``x3[7:0]`` and the stored tag is ``x3[63:8]``. The record index
sent on ``egr_record`` is set x 4 + way.

Record state
------------

Each record holds a valid bit, a 5-bit generation, a 12-bit flow count F, the
current rate R and target rate T (14 bits each), the ECN-fraction estimate A
(10 bits, 1024 stands for 1.0), the smoothed RTT S (9 bits, in units of
128 ns) and the last-decrease stamp L (7 bits). After a reset of the engine
every record is invalid, with generation 0.

A new record starts with F = 1, R = T = ``RATE_INIT``, A = 1023, S = 0,
L = 127 and the generation of the replaced record plus one (modulo 32).

Time
~~~~

The engine counts slots from the end of the SRAM clear that follows its
reset. Slot 0 begins at the first rising edge after the reset that samples
``ing_ready`` high, or that would sample it high if ``ENABLE`` were 1, and
slot n begins 2n cycles later. ``ENABLE`` does not move the slots. A tick occurs before slot n whenever
n > 0 and n is a multiple of ``TIMER_PRESCALER`` + 1. The tick counter
``now`` starts at 0 and counts ticks modulo 127, so it runs from 0 to 126.
Every ``INCREASE_PERIOD``-th tick (with 0 taken as 1) is a period tick.

L holds the value of ``now`` at the record's last rate cut, or 127 for no
recent cut. The age of a record is::

   age = 127                        when L = 127
   age = (now - L) mod 127          otherwise, and then
   age = 127                        when that is 64 or more

Whenever the engine writes a record whose age is 127, it writes L = 127. A
record that is written at least once in every 63 ticks therefore never reads
a wrong age.

Event rules
~~~~~~~~~~~

For a live event, in this order, with the mark m = ``ing_ecn`` | ``ing_cnp``:

#. A' = min(1023, A - floor(A / 16) + 64 m).
#. If ``ing_rtt_valid``, with s = min(511, floor(``ing_rtt`` / 128)),
   S' = S + floor((s - S) / 8). Otherwise S' = S.
#. If ``ing_cnp`` and age >= ``DECREASE_WINDOW``, the rate is cut:
   T' = R, R' = max(``RATE_MIN``, R - floor(R x A' / 2048)) and L' = now.
   The new alpha A' is used.
#. Otherwise, if the record is due (see the walker), the increase rule is
   applied to R, T and L.
#. Otherwise R, T and L are unchanged, apart from the age rule for L.

A cut clears the record's due bit without an increase.

Increase rule
~~~~~~~~~~~~~

With thresholds T1 = min(127, ``FAST_RECOVERY`` x P) and
T2 = min(127, 2 x ``FAST_RECOVERY`` x P), where P is ``INCREASE_PERIOD`` (0
taken as 1):

* age < T1, fast recovery: T' = T.
* T1 <= age < T2, additive increase: T' = min(16383, T + ``STEP_ADDITIVE``).
* age >= T2, hyper increase: T' = min(16383, T + ``STEP_HYPER``).

Then R' = floor((R + T' + 1) / 2). L is unchanged apart from the age rule.
T1 and T2 above 64 act as 64.

A setup that gains a flow and a live teardown also apply the increase rule
when the record is due, before the flow count changes.

Share
~~~~~

The share sent on ``egr_rate`` by live events, accepted setups and walker
visits is max(1, floor(4 R / max(1, F))), with R and F after the command. It
is never 0 and the divisor is never 0. The stale rate is
max(1, 4 x ``RATE_MIN``). Teardowns send 0.

Victim rule
~~~~~~~~~~~

A setup that misses looks for a way whose record is invalid or has no flows,
starting at way (set mod 4) and going up modulo 4. If there is none, it takes
the least recently used way of the set. Each set keeps the order of use of
its four ways. After a reset of the engine, way 0 is the least recently used
and way 3 the most recently used in every set. A live event, a live teardown
and an accepted setup mark their way most recently used. The walker does not.

Increase-timer walker
---------------------

Each record has a due bit. A period tick sets every due bit. A record has an
index from 0 to 1023 (set = index / 4, way = index mod 4). The walker keeps
a pointer for each way, a set from 0 to 255, a turn, which is a way, and a
spare pointer, which is a way too; a reset of the engine sets all of them to
0. In each slot the candidate is the record at the turn's way and that way's
pointer, and the spare way is the spare pointer's way, or the way after it,
modulo 4, when that is the turn's way. In slot n the walker reads:

* the candidate, when its way is free in slot n (see below). The turn then
  moves to the next way, modulo 4, and the pointer of the candidate's way to
  the next set, modulo 256;
* otherwise the record at the spare way and its pointer, when the spare way
  is free in slot n. That pointer moves to the next set, the spare pointer
  moves to the way after the spare way, and the turn stays;
* otherwise no record, and the turn and the pointers stay.

Without commands the walker reads the records in index order, one a slot,
from record 0 after a reset of the engine. A candidate whose way is busy
stays the candidate until the first slot that leaves its way free, whatever
the phase of the traffic, and the spare way goes on reading the other ways
meanwhile. After the command of slot n, if any, the walker visits the record
that it reads when all of these hold:

* its due bit is set,
* the record is valid.

A visit applies the increase rule, clears the due bit, counts in
``WALKER_VISITS`` and sends a record update (``egr_flow`` = 0, ``egr_qp`` = 0)
with the record's index, generation and share. A record that the walker reads
but which is not due or not valid has its due bit cleared and is not visited.
A candidate that is due but whose way is not free counts in
``WALKER_BLOCKED`` and stays due, unless the command of slot n writes the
candidate record itself. That slot is not counted.

A way is free in slot n unless the command of slot n reads it. A setup
reads all four ways. An event or a teardown reads all four ways when the
command of slot n - 1 was a setup of the same QP that found the QP's entry
empty. An event or a teardown whose entry was cleared by a stale event
of the same QP in slot n - 1 reads the way that the entry named before.
After an event that found the entry empty, it reads nothing. Otherwise an
event or a teardown reads the way of its entry if the entry is not empty, and
nothing if it is empty. Op 3 reads nothing. A slot
without a command reads nothing.

A command to a due record (a live event, a live teardown or a setup that
gains a flow) applies the increase in its own update, unless the event cuts
the rate, and clears the due bit. A setup that writes a new record clears its
due bit. A refused setup changes nothing, so a record that is due stays due
after a setup refused at the flow limit, and the walker visits it later.

Erratum of releases 1.0 to 1.5, the 1.0 GHz grade of release 1.2 included:
in these parts the walker has no pointer for each way and no spare way: the
candidate of slot n is record n mod 1024, whatever the commands, and a slot
whose command reads the candidate's way reads no record. A due record whose way the command of its
slot reads waits a whole pass of 1,024 slots, and traffic that reads its way
in each of its candidate slots (a stream whose period divides 1,024 slots,
in some of its phases) keeps it from the walker. Its age then comes round
after 127 ticks, and a CNP can raise its rate where it should cut it. In
these parts the age is exact while ``INCREASE_PERIOD`` +
ceil(1023 / (``TIMER_PRESCALER`` + 1)) is 63 or less only for a record whose
way is free in its first candidate slot after each period tick.

Timing
------

A command accepted at rising edge e issues at the start of the first slot
that begins at e + 1 or later and follows the issue of the command before it.
A command that issues at edge e + 1 or e + 2 sends its flow update in the
cycle sampled at rising edge e + 13: the latency is 13 cycles whatever the
command's type and arrival phase. A command that waited longer in the queue
sends its update 11 cycles after the edge at which it issued.

A record update of the walker's visit in slot n is sent after the flow update
of the command of slot n would be, in a cycle without a flow update, and
within five cycles of it. In a slot without a command that edge is S + 11, S
being the slot's first edge. Record updates keep the order of their visits.

The queue holds ``INGRESS_DEPTH`` commands (20). ``ing_ready`` is low while
the queue is full, while ``ENABLE`` is 0, and while the engine is in reset or
clearing its SRAMs. With a command offered in every cycle, the engine accepts
exactly one command every two cycles (450 M commands/s at 900 MHz and
500 M commands/s at 1.0 GHz).

``ENABLE`` takes a written value at the ``clk_cfg`` edge W that takes the
write, which is also a ``clk_core`` edge. After a write of 0, ``ing_ready`` is
low in the cycle that begins at W, so a command taken at W is the last one
accepted, and none is taken at W + 1 or at any later edge while ``ENABLE`` is
0. When a write of 1 is taken at W, ``ing_ready`` rises at W + 1 if the
queue has room and the engine is out of reset, so that it is first sampled
high at W + 2. A reset of the registers returns ``ENABLE`` to 1 at the first
``clk_cfg`` edge after E, the first edge that samples ``rst_cfg_n`` low, also
while the reset goes on, so ``ing_ready`` is first sampled high at E + 4. A
write that leaves byte 0 out does not change ``ENABLE`` and moves neither
edge.

Erratum of releases 1.0 to 1.4: in these parts ``ENABLE`` reaches the port
only through the queue's registered ready. After a write of 0 taken at W,
``ing_ready`` stays high in the cycle from W to W + 1 if the queue was not
full at W, and a command offered in that cycle is accepted at W + 1 and
executed. Nothing is lost, but software that writes 0 to close the port must
allow for one more command. Release 1.5 closes the port at W as described
above. The edge at which ``ing_ready`` rises after ``ENABLE`` returns to 1 is
the same in every release.

Registers
---------

The registers are 32-bit words on ``clk_cfg``. Address bits [1:0] are
ignored. Write strobes select the bytes written. Reading an unused address
returns 0, and writing an unused or read-only address changes nothing. Both
are answered with SLVERR (``2'b10``). Every other access is answered with
OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 12 48

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x000
     - ``CONTROL``
     - [0]
     - 1
     - ``ENABLE``: the engine accepts commands.
   * - 0x004
     - ``STATUS``
     - [0]
     - 0
     - ``READY``, read-only: the engine is out of reset and its SRAMs are
       clear.
   * - 0x008
     - ``RATE_INIT``
     - [13:0]
     - 16383
     - Rate of a new record.
   * - 0x00C
     - ``RATE_MIN``
     - [13:0]
     - 41
     - Lowest rate after a cut, and the stale rate.
   * - 0x010
     - ``STEP_ADDITIVE``
     - [13:0]
     - 2
     - Target step of additive increase.
   * - 0x014
     - ``STEP_HYPER``
     - [13:0]
     - 20
     - Target step of hyper increase.
   * - 0x018
     - ``FAST_RECOVERY``
     - [3:0]
     - 5
     - Increase periods of fast recovery.
   * - 0x01C
     - ``INCREASE_PERIOD``
     - [6:0]
     - 4
     - Ticks between period ticks.
   * - 0x020
     - ``DECREASE_WINDOW``
     - [6:0]
     - 4
     - Least age, in ticks, at which a CNP cuts the rate. Values above 64
       act as 64.
   * - 0x024
     - ``TIMER_PRESCALER``
     - [15:0]
     - 6187
     - A tick is this value plus one slots. The reset value gives 13.75 us
       at 900 MHz and 12.376 us at 1.0 GHz, where 6874 gives 13.75 us.
   * - 0x100 to 0x12C
     - counters
     - [31:0]
     - 0
     - Read-only, in the order of the table below.

Unused bits read as 0. The defaults give an increase period of 55 us and a
decrease window of the same length.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Address
     - Counter
     - Counts
   * - 0x100
     - ``EVENTS``
     - accepted events
   * - 0x104
     - ``SETUPS``
     - accepted setups
   * - 0x108
     - ``TEARDOWNS``
     - accepted teardowns
   * - 0x10C
     - ``INVALID_OPS``
     - accepted commands with op 3
   * - 0x110
     - ``REFUSED_DUPLICATE``
     - setups of a QP whose entry was not empty
   * - 0x114
     - ``REFUSED_FLOW_LIMIT``
     - setups of a record at 4,095 flows
   * - 0x118
     - ``EVICTIONS``
     - new records written over a valid record
   * - 0x11C
     - ``STALE_EVENTS``
     - events with a stale or empty entry
   * - 0x120
     - ``UNKNOWN_TEARDOWNS``
     - teardowns with a stale or empty entry
   * - 0x124
     - ``WALKER_VISITS``
     - walker visits
   * - 0x128
     - ``WALKER_BLOCKED``
     - slots in which the walker's candidate was due and its way was not
       free, other than slots whose own command writes the candidate record
   * - 0x12C
     - ``EGRESS_UPDATES``
     - cycles with ``egr_valid`` high, counted at the edge that samples
       ``egr_valid`` high

Counters are 32 bits and wrap. A command's counts are made before its flow
update is sent. A command without a flow update makes its counts by the edge
at which its update would be sampled. Counters are cleared only by the engine's reset. With E the
first edge of an engine reset (see Resets), read data registered at E holds
the counts from before the reset, and read data registered at any later
``clk_cfg`` edge until the clear ends is 0. A read returns a value that the counter held in the two
``clk_core`` cycles before the read data is registered.

The parameters are read by the engine directly. A register takes a written
value at the ``clk_cfg`` edge that takes the write, which is also a rising
edge of ``clk_core``. Let I be the edge at which a command or a walker visit
issues. It reads each parameter in the ``clk_core`` cycle that begins at edge
I + n, with n from the table below, so a write taken at I + n or earlier is
used and one taken at I + n + 1 or later is not. Slots begin at the
``clk_core`` edges between ``clk_cfg`` edges, so a write can be taken at
I + n itself only when n is odd.

.. list-table::
   :header-rows: 1
   :widths: 36 50 14

   * - Parameter
     - Use
     - n
   * - ``FAST_RECOVERY``, ``INCREASE_PERIOD``
     - thresholds T1 and T2 of the increase rule
     - 1
   * - ``RATE_INIT``
     - rate of a new record
     - 2
   * - ``STEP_ADDITIVE``, ``STEP_HYPER``
     - target step of the increase rule
     - 3
   * - ``DECREASE_WINDOW``
     - whether a CNP cuts the rate
     - 3
   * - ``RATE_MIN``
     - lowest rate after a cut
     - 4
   * - ``RATE_MIN``
     - stale rate of a stale or empty event
     - 9

A walker visit reads only the thresholds and the steps. The share reads no
parameter. For example, an event with an empty entry that issues at I, with
``RATE_MIN`` written from 41 to 100 in a write taken at I + 9, sends a stale
rate of 400, and with the write taken at I + 11 it sends 164. The timer
counters count slots since the last tick and ticks since the last period
tick, so a change of ``TIMER_PRESCALER`` or ``INCREASE_PERIOD`` keeps the
slot numbering above only when it is made while the engine is in reset. The
timer reads both in the ``clk_core`` cycle that ends at the first edge S of
each slot, so a write taken at S - 1 or earlier is used for the tick before
that slot and one taken at S + 1 or later is not. A value lowered below the
count already reached gives a tick before the next slot, or makes the next
tick a period tick.

AXI4-Lite slave
~~~~~~~~~~~~~~~

No input of the slave reaches one of its outputs in the same cycle, because
the 1.0 ns budgets on both sides leave no time for a path from pin to pin.
``awready``, ``wready`` and ``arready`` are flip-flop outputs, and ``bvalid``
and ``rvalid`` are flip-flop outputs gated by the captured register reset.

The slave looks at a valid only at a ``clk_cfg`` edge that samples
``rst_cfg_n`` high and follows an edge that also sampled it high. When
``awvalid`` and ``wvalid`` are both high at such an edge and no write
response is waiting, ``awready`` and ``wready`` are high together for the
next cycle, which takes the write. A response counts as waiting from the edge
that takes its transfer to the edge that takes the response, both included. ``bvalid`` follows in the cycle after and
stays high until ``bready``. When ``arvalid`` is high at such an edge and no
read response is waiting, ``arready`` is high for the next cycle, which
takes the read, and ``rvalid`` with the data follows in the cycle after and
stays high until ``rready``. A register read during a write to it in the
same cycle returns the old value.

Let E be the first edge at which ``rst_cfg_n`` is sampled low, and R the
first edge after it at which ``rst_cfg_n`` is sampled high. Every ready and
valid output is low from edge E until edge R, and the ready outputs stay
low in the cycle after R. A transfer taken at E or earlier whose response
has not been given by E is dropped, with no response. A write taken at E
takes effect until the reset values return. A transfer that is
not taken by E, including one first offered in the cycle before E, is taken
at R + 2 at the earliest.

Resets
------

Both resets are sampled at rising edges of ``clk_cfg``. Each reset begins
at the first edge that samples its pin low after an edge that sampled it
high, and ends at the first edge after that which samples it high again. A
pin that is low from power-up is a reset from the first edge.

A reset of the engine alone (``rst_core_n`` low) flushes the queue and the
pipeline. Let E be the edge at which it begins and R the edge at which it
ends. ``ing_ready`` is low from the cycle after E, so a command taken at E is
the last one accepted, and no command is taken at E + 1 or at any later edge
until the SRAM clear has ended. Flow and record updates may still be sampled
at E + 1 and E + 2, and none after them. Every command that has not sent its
flow update by then, the one taken at E included, is lost: it sends no
update, and the records that it may have changed are cleared. The counters,
due bits, use order and timers are cleared. ``STATUS.READY`` falls at E + 2,
so read data registered at E + 4 or later returns 0 until the clear ends.
The registers keep their values, and the AXI slave keeps working.

When ``rst_core_n`` rises, the engine writes zeros into every word of its
eight SRAMs, which takes 256 cycles. The clear restarts from its first word
after each reset, also one that begins while a clear is running. The clear
ends at R + 257, where ``STATUS.READY`` rises, and ``ing_ready`` rises at the
next edge if ``ENABLE`` is 1, so that it is first sampled high at R + 259. A
command offered in the first cycle in which ``ing_ready`` is high again is
accepted at the edge that ends that cycle and is the first command executed
after the reset, with the timing of any other command.

A reset of the registers alone (``rst_cfg_n`` low) returns every parameter
register to its reset value at the first ``clk_cfg`` edge after E, the edge
at which the reset begins. ``STATUS.READY`` follows the engine and is not
changed by it. The engine keeps running and uses the reset values from
then on. The AXI slave takes no transfer while it is in reset, and a
transfer whose response is waiting when the reset arrives is lost, with no
response. The cycles are given in the section on the AXI4-Lite slave.

Both resets together do both.

Stated limits
-------------

The generation has 5 bits. A QP that stays silent while its record's way is
reused 32 times finds its generation again and is taken for a flow of the new
record. Its events then change the new record, and its teardown removes one of
the new record's flows.

The age is exact only for a record written at least once in 63 ticks. After
each period tick the walker reaches every record within 1,023 + B slots, B
being the slots in that time in which the command reads the way of the
walker's candidate. The age is therefore exact while ``INCREASE_PERIOD`` +
ceil((1023 + B) / (``TIMER_PRESCALER`` + 1)) is 63 or less. A setup reads
all four ways, and a way read in every slot holds the turn: its records then
wait, while the spare way reads those of the other three ways. The reset
values give 4 + 1 while B is at most 5,165.

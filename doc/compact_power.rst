Compact part with exact table-way clock gates (release 1.6)
===========================================================

Release 1.6 is release 1.5's function in release 1.5's outline, with each
table way's SRAM clock gate opened by the way's exact chip enable instead of
an enable built from flip-flops a cycle ahead, and with the walker's mend. It
is a drop-in for release 1.5: the outline, the pins with their shapes, the
pin order, the registers, the port behaviour cycle for cycle (latency 13)
apart from the records that the walker reads in each slot, and the mean register insertion
of each clock within 10 ps stay. The part is synthesized and laid
out again, so its placement, scan chains and spare-cell places are new. Its
limits are the compact part's with a power goal of at most 34.0 mW, and its
sign-off configuration is ``dce_compact_power``.

RTL
---

The RTL is release 1.5's (the released RTL with the change order's, the
low-power part's and release 1.5's patches) with ``compact_power/rtl.patch``
and then the walker's mend (``walker/compact_power.patch``) applied, on a
copy in ``build/compact_power/src`` (``make compact-power-source``). With the
mend the walker keeps a pointer for each way: a candidate whose way is busy
waits for the first slot that leaves its way free, and a spare way reads
another way's record meanwhile (interface, section Increase-timer walker).
The spare way's read depends on the lookup's way, so its macro clock opens
on the picked entry's decoded way in the last gate, beside the way's own
enable. The proofs and the duty run compare with release 1.5's RTL with the
grade's form of the mend (``walker/rtl.patch``), whose gate enable from
flip-flops names the candidate's way. The testbench is release 1.5's with
``walker/bench.patch``, which gives the model the same rule and adds the
blocked-record cases.

A table way's chip enable is high on a read of the way, a write and the
clear. A lookup reads the way named by the picked back-pointer entry, which
is read data of the same cycle, so the exact enable is a path from the
back-pointer bank's clock to the gate's enable pin. The patch builds that path
as follows.

* The back-pointer unit decodes the valid bit and the way field of each of
  the four entries of every bank's word, and of the forwarded word, then
  selects with the registered bank, entry and forwarding choice
  (``picked_way_hit`` and ``picked_invalid``). The picked way is known a few
  gates after the banks' read, without the 16-bit entry multiplexer.
* The table unit ORs the terms that come from flip-flops first (a setup's
  read of every way, the walker's candidate, the writes and the clear) and
  joins the lookup term last, so the read data passes one gate into the
  enable.
* The table wrappers take the super-low-Vt ``ICGx8DC``, whose enable setup
  at SS is the shortest of the three flavours. The back-pointer banks keep
  the standard-Vt gate on their exact enables.

Read data is used only after a cycle in which the way was read, as before,
and the chip enable on ``ce_in`` is unchanged.

Proofs
------

Three proofs bound the change. Each has a case that must fail.

.. list-table::
   :header-rows: 1

   * - Proof
     - Target
     - Case that must fail
   * - Each table gate's enable covers its chip enable in every state, on a
       top that holds the back-pointer and table units (flip-flops as free
       inputs); the banks' gates on the same top
     - ``compact-power-gate-proof``
     - the walker's candidate term left out
   * - Each table gate's enable implies release 1.5's enable and its own chip
       enable
     - ``compact-power-implies-proof``
     - an enable that also opens in a slot's second cycle; an enable that
       opens after a teardown (within release 1.5's, wider than the chip
       enable); the spare way's term without its teardown term, and way 3's
       spare term held at 1 (``compact-power-spare-proof-case``). The
       checker reads each SRAM wrapper's own gate enable pin.
   * - Release 1.6's RTL equals release 1.5's with the walker's mend, with
       every table gate's enable held at 1 in both (equivalence job, release
       1.5 as the golden side)
     - ``compact-power-equivalence-rtl``
     - one capture bit inverted

The duty run (``make compact-power-duty``) measures each way's gate-open
share against its chip enable's in the workload run, on both releases'
copies.

Layout
------

The part is laid out in ``build/compact_power/flow`` by the project's flow
scripts with the compact part's settings (``make compact-power``). Four
settings differ. Placement runs ``flow/place_ways.tcl``, the tree is held
to the compact part's tree-stage latencies on placement wires
(``TREE_CORE_LATENCY`` 241.9 ps and ``TREE_CFG_LATENCY`` 241.0 ps), and
its sinks are clustered 30 within 60 um in place of 20 within 40 um, which
gave a tree of seven levels on the mended RTL; so the insertion stays
within 10 ps of release 1.5's. On the per-way walker a ``clk_cfg`` setting
of 250.5 ps put ``clk_cfg`` 10.4 ps after release 1.5's at SS on extracted
wires; 241.0 ps puts it within 2 ps (run ``compact-power-ways``). Repair at
global and detailed route keeps a setup margin of 90 ps
(``ROUTE_SETUP_MARGIN``), as placement and the tree stage do: with the
flow's 40 ps the share divider's worst path ended at +48.6 ps on the flow's
extraction, below release 1.5's +71.4 ps, and with 90 ps at +136.7 ps.

Each pair of table ways faces one channel of 23.888 um between the macros'
pin edges. The vertical layers give 663 tracks on M3, 497 on M5 and 373 on
M7 across it, about 860 on M3 and M5 after the router's quarter reserve. In
the final global route of run ``compact-power-1.6`` 559 and 462 nets cross the tops of the western and
eastern channels (release 1.4: 459 and 470). The command and walker results
and the match record (349 nets) reach every way, at the read-data pins for
forwarding and at the write-data pins for the write multiplexers. The two
channels lie 36 um apart, over way 1 and way 2, where only M6 runs across
the macros.

Global placement keeps each way's input cells in a region from the macro's
halo to the channel's middle. The input cells are every gate whose loads
are all the way's macro inputs or cells already taken: the write and
address multiplexers, the SRAM gate and its enable, 151 or 152 cells a way.
Every other cell stays out of the channels while the global placer runs,
so the shared buses come down from the corridor into each channel. The
regions are removed after global placement, so the legalizer, the repairs
and the tree place their cells anywhere. The SRAM gate is then put 2 um off
the clock pin, where the tree stage puts it, with the enable's last gate
beside it.

The capture and forwarding cells are not kept in the channels. With them
in each way's region as well, global route left 121 M6 edges over the
reserve, because every shared bus crossed over the middle ways a second
time at the read-data pins. Fixing the capture flip-flops at their read-data
pins left 568. The trials are in the run record ``compact-power-trial``.
With this placement the layout before the walker's mend (run
``compact-power-1.6``) left no M6 or M7 edge over the reserve. With the
per-way walker the layout at a ``clk_cfg`` setting of 250.5 ps left none
either, the layout at 241.0 ps left two, and with the route margin of 90 ps
(run ``compact-power-ways``) ten, all over way 1's western edge (x = 102.0
to 104.9 um; eight in two gcell rows at y = 62.7 to 63.8 um and two at
y = 77.0 to 77.5 um), each with free tracks. The nets there cross over ways 1 and 2 from one channel to the
other at the heights of write-data bits: the buses' nets, their hold
buffers' nets and repair buffers'. Seven of the 21 nets there are outputs
of hold buffers that global-route repair placed in the eastern channel and
that drive loads in the western one, whose input nets come from the west:
such a bit crosses the middle ways twice. Each way also takes its own set
pointer from the walker, where one candidate set reached all four before,
so eight more nets cross to the eastern channel. Keeping each hold buffer
on its driver's side was not tried.

The spare grid keeps release 1.4's pitch, mix and group names (31 groups,
496 cells, all free), and the part's list is
``doc/compact_power_spare_cells.rst``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
   * - gcell edges over the router's reserve on M6 and M7, from the final
       global route; release 1.4's route must fail
     - ``compact-power-reserve``, ``compact-power-reserve-case``
   * - way-enable path group, setup at SS at least +20 ps and hold at FF;
       share divider's own worst setup path at SS, at least release 1.5's
       on the flow's extraction
     - ``compact-power-paths``, ``compact-power-paths-case``
   * - mean register insertion of each clock within 10 ps of release 1.5's
       at SS and FF; release 1.5's figures moved 11 ps away must fail
     - ``compact-power-insertion``, ``compact-power-insertion-case``
   * - spare cells, count, reach and ties
     - ``compact-power-spares``
   * - own checks and their cases, clock figures
     - ``own-compact-power``, ``own-compact-power-cases``,
       ``compact-power-figures``

Sign-off
--------

``signoff/dce_compact_power.toml`` includes the locked
``signoff/dce_compact_power.limits.toml``. Its ``[frozen]`` start is release
1.5's final layout, keeping ``ports``, ``pins``, ``pin_order`` and
``outline``. ``files.synth`` is the netlist after the part's spare step, whose
spare flip-flops the final netlist's match. The directed runs are the extra
bench. The faults are release 1.5's flop-built enable restored and every
SRAM gate held open (each must miss the power goal, judged by sign-off's
power and goal checks on the copy's own layout), the enable without the
walker's candidate read and release 1.4's port (each must fail the bench),
and the stale rate read (must fail the directed run).

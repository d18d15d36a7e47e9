Release 1.3
===========

Tag ``v1.3`` on commit cd12674. A fresh clone of that commit was made beside
the project's locked files, so that the ``lock`` check had the lock to
compare with, on a machine whose build folders had all been emptied, so that
its build folder started empty. ``make signoff`` rebuilt release 1.0 to GDS,
applied the change order, built the hand-off views of release 1.1, laid out
the 1.0 GHz grade and the low-power part with their views, and ran the four
configurations, the change's equivalence job, the grade's insertion check and
timer tick run, the part's insertion check, gate enable proof, spare-cell
check and duty run, each check with its cases, and the own checks on the
change's, the grade's and the part's layouts, in 7,956 s, with exit status
0::

   SIGNOFF PASS dce: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dce_eco: 32 passed; not applicable: antenna, levels
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0
   own checks pass
   SIGNOFF PASS dce_1g: 32 passed; not applicable: antenna, levels
   PASS every mean insertion within 10 ps of the layout replaced
   case late_base fails as it should
   PASS tick at clk_core 1.000 ns: 12376 ns at the reset value, 13750 ns at 6874
   case tick_case fails as it should
   own checks pass
   SIGNOFF PASS dce_lp: 32 passed; not applicable: antenna, levels
   PASS every mean insertion within 10 ps of the layout replaced
   case late_base fails as it should
   PASS gate enable proof of dce_bptr
   PASS gate enable proof of dce_table
   case late way enable fails the table's proof as it should
   PASS spare mix: 30 groups of 16 cells each, all fixed
   PASS spare reach: 34697 cells within 20 um of a group, the farthest hold8935 at 18.01 um
   PASS spare pins: 1050 inputs tied or on their scan and clock nets, outputs open apart from the chain and the gated clock
   case untied_input fails as it should
   case moved_group fails as it should
   case no_spares fails as it should
   own checks pass

``lock`` passed and ``record`` passed 17 of 17 figures against
``runs/signoff.csv`` in each of the four configurations. In the part's
configuration both faults failed as they should (``faults`` 2 of 2): the
table-way gate whose enable comes a cycle late failed the bench, and the
gates held open failed the power goal.

The part's sign-off report gives the figures of run ``lp-1.3``: 35.246 mW
in the workload run (goal 38.0 mW), setup +124.0 ps at SS, hold +17.4 ps,
0.65% IR drop, 28,181 cells in sign-off's own synthesis and 293,831 um of
wire. Its insertion check gave a largest difference of 4.3 ps from release
1.1's mean register insertion, and its duty run the same chip-enable and
gate duties as in ``lp-1.3`` (ways' gates open in 60.8% to 64.3% of cycles,
banks' as their chip enables, 1.2% to 27.8%).

Rebuilt layouts
---------------

The clone's final DEFs of release 1.0, of the change order and of the grade
were compared by SHA-256 with those of a second fresh clone of ``v1.2``
(commit f75fdac), built on the same machine with ``make layout eco-layout
g1-layout``. All three are identical, so the flow scripts' changes for the
part left the released layouts as they were:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (first 16 digits), ``v1.2`` and ``v1.3``
   * - 900 MHz, release 1.0
     - d874c8666b00bef8
   * - change order, release 1.1
     - b7fba2e9b76e6731
   * - 1.0 GHz, release 1.2
     - 4b191a47c2bbc5cd

The working build of run ``lp-1.3`` was lost with its machine, so the part's
DEF could not be compared with it. The clone's picture of the part's routed
layout is byte for byte the one committed with run ``lp-1.3``, and its
sign-off figures are the same to the last digit recorded.

Release sign-off
----------------

``signoff run signoff/dce_lp.toml --release`` then ran in the clone, in
2,221 s, with ``record`` 17 of 17 and both faults caught::

   SIGNOFF PASS dce_lp: 32 passed; not applicable: antenna, levels

DRC draws
---------

Sign-off's DRC runs the deck on 55 of the die's 273 windows a draw. On the
part's layout four draws ran in run ``lp-1.3``, the default one and
``--seed`` 2 to 4, each with ``signoff run signoff/dce_lp.toml --only drc``,
and the default draw ran again in both release runs. Every draw passed with
no violation. The report does not say which windows a draw took, so the
windows that no draw took were not checked.

.. image:: ../lp-1.3/routed.png

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed on a fresh clone of 4445e62 (the
tagged tree with this record's first version), with nothing else running, in
1,439 s, over the 20-minute aim for CI; release 1.2's CI, without the
low-power part, had taken 615 s. CI was then split into three streams side
by side (commit 1090cc4, after the tag), and ``.ci/run`` on a fresh clone of
that tree passed in 696 s, every check and case as before.

Not checked
-----------

Not checked in the release runs: the windows left out of the DRC draws, the
views of any part in a top-level run, flat timing of the block inside a top,
a mutant that only widens an SRAM gate's enable (none is drawn, and no extra
bench looks for one), and the four product registers that sign-off's ``rtl``
check leaves to random runs.

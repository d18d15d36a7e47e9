Release 1.4
===========

Tag ``v1.4`` on commit cf3c2bb. A fresh clone of that commit was made beside
the project's locked files, so that the ``lock`` check had the lock to
compare with, with its build folder a new, empty folder. ``make signoff``
rebuilt release 1.0 to GDS, applied the change order, built the hand-off
views of release 1.1, laid out the 1.0 GHz grade, the low-power part and the
compact part with their views, and ran the five configurations, the change's
equivalence job, the grade's insertion check and timer tick run, the
low-power part's insertion check, gate enable proof, spare-cell check and
duty run, the compact part's floorplan case, gate enable proof and
spare-cell check, each check with its cases, and the own checks on the
change's, the grade's, the low-power part's and the compact part's layouts,
with the compact part's clock figures, in 6,197 s, with exit status 0::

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
   case untied_input fails as it should
   case moved_group fails as it should
   case no_spares fails as it should
   own checks pass
   SIGNOFF PASS dce_compact: 32 passed; not applicable: antenna, levels
   case released ranges fails as it should
   PASS gate enable proof of dce_bptr
   PASS gate enable proof of dce_table
   case late way enable fails the table's proof as it should
   PASS spare mix: 31 groups of 16 cells each, all fixed
   PASS spare reach: 36174 cells within 20 um of a group, the farthest rebuffer2425 at 16.08 um
   case untied_input fails as it should
   case moved_group fails as it should
   case no_spares fails as it should
   own checks pass
   case scan_bypass, unreset_output, slvt_swap, dense_straps, m8_shape, sparse_core, ungated_flops fail as they should

``lock`` passed in each configuration, and ``record`` passed 17 of 17
figures against ``runs/signoff.csv`` in the four earlier configurations and
18 of 18 in the compact part's. Every fault was caught: six at ``dce``, one
at ``dce_eco``, two at ``dce_1g`` and at ``dce_lp``, and four at
``dce_compact`` (a parameter sampled a cycle early fails the directed run,
the late table-way gate enable fails the bench, two swapped ingress pins
fail ``frozen``, gates held open fail the power goal). The compact part's
figures are those of run ``compact-1.4``: 35.41 mW, setup +87.6 ps at SS,
hold +19.2 ps at FF, 450.05 M/s, 13 cycles, 28,267 cells in sign-off's
synthesis.

In this clone the compact part's released-ranges floorplan case laid the
part out again with the released ranges, since the check's ranges were
inputs of the layout stages, and the next target laid it out again with the
part's own; the layout came out the same each time (the final DEF's SHA-256
below is that of run ``compact-1.4``). Commit b9e6d0a, after the tag, takes
the check's ranges out of the stages' inputs.

Released layouts
----------------

The clone's final DEFs were compared by SHA-256 with those of release 1.3
(``runs/release-1.3``) and, for the compact part, with run ``compact-1.4``.
Each is identical, so the flow scripts' changes for the compact part left the
released layouts as they were:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (first 16 digits), ``v1.3``
     - ``v1.4``
   * - 900 MHz, release 1.0
     - d874c8666b00bef8
     - d874c8666b00bef8
   * - change order, release 1.1
     - b7fba2e9b76e6731
     - b7fba2e9b76e6731
   * - 1.0 GHz, release 1.2
     - 4b191a47c2bbc5cd
     - 4b191a47c2bbc5cd
   * - low-power part, release 1.3
     - 9f47b0671e61ae82
     - 9f47b0671e61ae82
   * - compact part, release 1.4
     - (none)
     - 2c772425e0655875 (run ``compact-1.4``: the same)

Release sign-off
----------------

``signoff run signoff/dce_compact.toml --release`` then ran in the clone, in
1,123 s, with ``record`` 18 of 18 and all four faults caught::

   SIGNOFF PASS dce_compact: 32 passed; not applicable: antenna, levels

DRC draws
---------

Sign-off's DRC runs the deck on 46 of the compact die's 228 windows a draw.
On the part's layout four draws ran in run ``compact-1.4``, the default one
and ``--seed`` 2 to 4, each with ``signoff run signoff/dce_compact.toml
--only drc``, and the default draw ran again in both release runs. Every draw
passed with no violation. The report does not say which windows a draw took,
so the windows that no draw took were not checked.

.. image:: ../compact-1.4/routed.png

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed on a fresh clone of 1290810 (the
compact part's flow, directed runs and early check as tagged; later commits
up to the tag changed an own check, documents and the record) in 775 s,
within the 20-minute aim, while the part's layout and its record sign-off
ran on the same machine. On a fresh clone of 2c1f044 (after the tag, with
the floorplan check's ranges out of the stage inputs and this record's first
version), with nothing else running, it passed in 634 s.

Not checked
-----------

Not checked in the release runs: the windows left out of the DRC draws, the
views of any part in a top-level run, flat timing of the block inside a top,
a mutant that only widens an SRAM gate's enable, the four product registers
that sign-off's ``rtl`` check leaves to random runs, and, for the compact
part, a run of the extra bench by sign-off's ``bench`` check (``coverage``
runs it, as do CI and ``make directed``), the one-cycle-late sample of
parameters read at odd cycles and the early sample of those read at even
cycles, and parameter writes around a walker visit. The 18 gcell edges over
the router's M6 reserve were not removed.

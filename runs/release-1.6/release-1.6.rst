Release 1.6
===========

Tag ``v1.6`` on commit c1b2766. A fresh clone of that commit was made beside
the project's locked files, with its build folder a new, empty folder, and
``make signoff`` ran in it with an empty ``HOME``. It laid out release 1.0,
the change order of release 1.1, the 1.0 GHz grade, the low-power part, the
compact part, release 1.5's change order and release 1.6's part, with their
views, one after the other (21 minutes), and then ran four streams side by
side, each sign-off run on four cores: the 900 MHz and change-order
configurations with the change's equivalence job and own checks; the
grade's and the low-power part's; the compact part's and release 1.5's;
and release 1.6's, each with its own checks and cases. It started at 17:28 UTC; the
layouts and views took 21 minutes. The first, third and fourth streams ended
with every sign-off run at SIGNOFF PASS and every own check and case
passed. The second stream's grade run passed with its own checks, and its
low-power part's run (started at 20:47 UTC, after the grade's) had
not ended when this record was written, so ``make signoff`` did **not**
run to its end in this session: its exit status and total time are not
known. From the streams' logs::

   spare cells: 496 in the change's synthesis netlist, 496 in release 1.4's
   SIGNOFF PASS dce: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dce_eco: 32 passed; not applicable: antenna, levels
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0
   own checks pass
   SIGNOFF PASS dce_1g: 32 passed; not applicable: antenna, levels
   PASS every mean insertion within 10 ps of the layout replaced
   PASS tick at clk_core 1.000 ns: 12376 ns at the reset value, 13750 ns at 6874
   own checks pass
   SIGNOFF PASS dce_compact: 32 passed; not applicable: antenna, levels
   own checks pass
   SIGNOFF PASS dce_compact_eco: 32 passed; not applicable: antenna, levels
   PASS spares in use: 2 listed cells are spares, every input off the ties and every output driving a net
   42 failures, all at W+1: release 1.4's netlist fails the registers run as it should
   PASS the registers run on build/compact_eco/flow/6_final.v
   own checks pass
   SIGNOFF PASS dce_compact_power: 32 passed; not applicable: antenna, levels
   PASS every mean insertion within 10 ps of the layout replaced
   PASS gate enable proof of the table ways on the back-pointer and table top
   PASS each table way's gate enable implies release 1.5's and its own chip enable
   PASS release 1.6's RTL equals release 1.5's with every table gate enable held at 1
   PASS duty runs of releases 1.5 and 1.6
   PASS no gcell edge over the router's reserve on M6, M7
   PASS way enable setup at SS 171.0 ps, at least 20 ps
   PASS share divider setup at SS 125.5 ps, at least 71.4 ps
   PASS way enable hold at FF 81.5 ps, at least 0 ps
   PASS spare count: 496 cells
   own checks pass

Each case in these streams failed as it should (17 case lines in the
fourth stream's log and the others' in theirs).

To judge the low-power part on the same commit before the stream reached
it, ``make lp-signoff`` was started at 19:55 UTC with an empty ``HOME`` in
the second clone (below), on its copy of the first clone's build folder.
When this record was written its sign-off run had passed every check up to
``goals`` (mutants at 3,254 s) and was running ``faults``; its verdict and
the part's own checks are not known. Release 1.3's layout in that clone is
the released one (SHA-256 9f47b0671e61ae82, as below).

In this run the second stream (the grade, then the low-power part) was the
longest: the grade's sign-off took from 17:54 to 20:36 UTC under four
streams, while the fourth stream's sign-off run had ended at 19:07. After the tagged
commit, ``make signoff`` runs the low-power part after release 1.6's part
in the fourth stream instead; that order has not been run.

``lock`` passed and ``record`` passed in each configuration against
``runs/signoff.csv`` (18 of 18 for ``dce_compact_power``).

A first attempt on commit fadaeb0 stopped in its fourth stream: every
stream re-made the low-power part's source copy on its way to its layout,
and one stream emptied the copy while another patched it. Commit c1b2766
replaces a source copy only when its content changes
(``scripts/copy_source.sh``); the copies equal those of the old recipe, and
the layouts were not changed by it. That attempt was stopped and its build
folder deleted; the run above started again on an empty folder.

Released layouts
----------------

The clone's final DEFs were compared by SHA-256 with those of release 1.5
(``runs/release-1.5``) and, for release 1.6, with run ``compact-power-1.6``
(the working build). Each is identical:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (first 16 digits), ``v1.5``
     - ``v1.6``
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
     - 2c772425e0655875
     - 2c772425e0655875
   * - change order on the compact part, release 1.5
     - df8f8c5d3c6edeb8
     - df8f8c5d3c6edeb8
   * - exact table-way gates, release 1.6
     - (none)
     - 72f9190e10f21f92 (run ``compact-power-1.6``: the same)

Release sign-off
----------------

``signoff run -j 4 signoff/dce_compact_power.toml --release`` ran with an
empty ``HOME`` on a second fresh clone of the same commit, beside the locked
files, whose build folder was a copy of the first clone's taken once its
streams had started (sign-off's own folders left out), so that it could run
while the first clone's streams were still writing. It started at
19:21 UTC and gave SIGNOFF PASS in 4,279 s::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  faults       5 of 5 items passed, 1636 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dce_compact_power: 32 passed; not applicable: antenna, levels

Continuous integration
----------------------

``.ci/run`` on a clean checkout of e5ddeec with an empty ``HOME`` passed in
1,105 s when that commit landed. It was not run on c1b2766 before the tag;
the tagged commit changes the source-copy recipes that CI also runs.

Not checked
-----------

Not checked in the release runs: the windows left out of the DRC draws
(the part's four draws are in run ``compact-power-1.6``; the release runs
drew the default windows only), the views of any part in a top-level run,
flat timing of the block inside a top, the product registers that
sign-off's ``rtl`` check leaves to random runs, a write of ``CONTROL`` at
the edge of a register or engine reset, W on the first edge of a slot,
which no write can reach, and the part's surviving mutants listed in run
``compact-power-1.6``.

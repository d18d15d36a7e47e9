Release 1.5
===========

Tag ``v1.5`` on commit 5fa3722. A fresh clone of that commit was made beside
the project's locked files, with its build folder a new, empty folder, and
``make signoff`` ran in it with an empty ``HOME``. It laid out release 1.0,
the change order of release 1.1, the 1.0 GHz grade, the low-power part, the
compact part and release 1.5's change order on it, with their views, one
after the other, and then ran two streams side by side: the 900 MHz and
change-order configurations with the change's equivalence job and own
checks, then the grade's; and the low-power part's, the compact part's and
release 1.5's, each with its own checks and cases. It ended with exit status
0 in 12,029 s (the layouts and views took 17 minutes)::

   spare cells: 496 in the change's synthesis netlist, 496 in release 1.4's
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
   PASS spare mix: 30 groups of 16 cells each, all fixed
   PASS spare reach: 34697 cells within 20 um of a group, the farthest hold8935 at 18.01 um
   PASS spare pins: 1050 inputs tied or on their scan and clock ...
   case untied_input fails as it should
   case moved_group fails as it should
   case no_spares fails as it should
   own checks pass
   SIGNOFF PASS dce_compact: 32 passed; not applicable: antenna, levels
   case released ranges fails as it should
   PASS gate enable proof of dce_bptr
   PASS gate enable proof of dce_table
   PASS spare mix: 31 groups of 16 cells each, all fixed
   PASS spare reach: 36174 cells within 20 um of a group, the farthest rebuffer2425 at 16.08 um
   PASS spare pins: 1085 inputs tied or on their scan and clock ...
   case untied_input fails as it should
   case moved_group fails as it should
   case no_spares fails as it should
   own checks pass
   case scan_bypass, unreset_output, slvt_swap, dense_straps, m8_shape, sparse_core, ungated_flops fail as they should
   spare cells: 496 in the change's synthesis netlist, 496 in release 1.4's
   SIGNOFF PASS dce_compact_eco: 32 passed; not applicable: antenna, levels
   spare cells: 496 in the change's synthesis netlist, 496 in release 1.4's
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0
   PASS spare mix: 31 groups of 16 cells each, all fixed
   PASS spare reach: 36174 cells within 20 um of a group, the farthest rebuffer2425 at 16.08 um
   PASS spare pins: 1082 inputs of the cells not in use tied or on their scan and clock nets, outputs open ...
   FIGURE spares_in_use 2
   PASS spares in use: 2 listed cells are spares, every input off the ties and every output driving a net
   case unlisted_in_use fails as it should
   case list_short fails as it should
   case listed_tied fails as it should
   case listed_unconnected fails as it should
   case untied_input fails as it should
   case moved_group fails as it should
   case no_spares fails as it should
   42 failures, all at W+1: release 1.4's netlist fails the registers run as it should
   PASS the registers run on build/compact_eco/flow/6_final.v
   spare cells: 496 in the change's synthesis netlist, 496 in release 1.4's
   own checks pass

``lock`` passed in each configuration and ``record`` passed in each against
``runs/signoff.csv``. Every fault was caught: six at ``dce``, one at
``dce_eco``, two at ``dce_1g`` and at ``dce_lp``, four at ``dce_compact`` and
five at ``dce_compact_eco`` (release 1.4's port fails the registers run, a
parameter sampled a cycle early fails the directed run, the late table-way
gate enable fails the bench, rerouting the inverted ``ENABLE`` net changes
M6, and gates held open fail the power goal).

The streams ran side by side for the first time in this release. The
release 1.4 record gave 6,197 s for five configurations in sequence on
another machine.

Released layouts
----------------

The clone's final DEFs were compared by SHA-256 with those of release 1.4
(``runs/release-1.4``) and, for release 1.5, with run ``compact-eco-1.5``.
Each is identical:

.. list-table::
   :header-rows: 1

   * - Layout
     - SHA-256 (first 16 digits), ``v1.4``
     - ``v1.5``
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
     - (none)
     - df8f8c5d3c6edeb8 (run ``compact-eco-1.5``: the same)

Release sign-off
----------------

``signoff run signoff/dce_compact_eco.toml --release`` ran on a second fresh
clone of the same commit, beside the locked files, whose build folder was a
copy of the first clone's (sign-off's own folders left out), so that it
could run while the first clone's streams were still writing. It took
2,459 s::

   PASS  faults       5 of 5 items passed, 1515 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS dce_compact_eco: 32 passed; not applicable: antenna, levels

Continuous integration
----------------------

``.ci/run`` with an empty ``HOME`` passed on a fresh clone of 5fa3722 in
1,582 s, while the release run's two streams ran on the same machine. That
is over the 20-minute aim; release 1.4's tree took 634 s with nothing else
running. 

Not checked
-----------

Not checked in the release runs: the windows left out of the DRC draws
(whether the change lay in a drawn window is not known), the views of any
part in a top-level run, flat timing of the block inside a top, the product
registers that sign-off's ``rtl`` check leaves to random runs, a write of
``CONTROL`` at the edge of a register or engine reset, and W on the first
edge of a slot, which no write can reach.

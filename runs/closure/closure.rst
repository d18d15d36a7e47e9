Closing run
===========

Commit 70b718c, whose layout inputs are those of commit c692dab: ``make all``
on eight threads, ``make views``, ``make own-checks check-floorplan``, then
``signoff run signoff/dce.toml --record -j 10``. The layout stages took about
three minutes and the sign-off run 14 minutes. This run's figures stand in
``runs/signoff.csv``.

.. image:: placed.png
.. image:: cts.png
.. image:: routed.png

Sign-off passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 55 of the die's 273 windows; --seed draws others
   PASS  faults       6 of 6 items passed
   figures: synth_cells=25589 cell_area_um2=5417.3 power_mw=47.081 period_ns=1.111
            setup_slack_ns=0.12491 hold_slack_ns=0.017018 latency_spread_cycles=0
   SIGNOFF PASS dce: 30 passed; not applicable: frozen, antenna, levels, record

A first run at commit c692dab failed the crossings check alone, on 2,035
crossings between the two clocks: the ``[vars]`` table added for trial
layouts had taken ``related_clocks`` in as a variable. Commit 70b718c put it
back at the top of the configuration, and nothing else changed between the
two runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - first-pass
     - closure
   * - Setup slack, SS (ps)
     - +17.8
     - +124.9
   * - Hold slack, worst (ps)
     - +9.5
     - +17.0
   * - Worst scan-enable slew, SS (ps)
     - 324.2
     - 78.6
   * - Slew misses
     - 3
     - 0
   * - Cell area (um2)
     - 5,299
     - 5,417
   * - Utilization (%)
     - 54.8
     - 55.3
   * - IR drop (%)
     - 0.96
     - 1.00
   * - Power (mW)
     - 47.2
     - 47.1

The scan-enable slews were read from sign-off's SS parasitics of each run,
without case analysis on the port, by a short timing session outside the
project; on first-pass it gives the 324.2 ps that sign-off reported.

The project's own checks passed on this layout: scan shift through 8 of 8
chains, no unknown control output after reset, SLVT 4.66%, straps on 7.14%
of M6 and 6.20% of M7 tracks, no shapes on M8, M9, V7 or V8, utilization
55.3% at 1.600:1, and 98.9% of flip-flops gated. The floorplan and scan
check passed, and both equivalence checks ended in a proof. ``make views``
rebuilt the abstract and the timing models, which sign-off's ``rebuilt``
check found equal to the committed ones.

DRC ran on 55 of the 273 windows in this run. Two more draws on the same
layout (``signoff run signoff/dce.toml --only drc --seed 2`` and ``--seed 3``)
passed with no violation each; their windows may repeat, so at most 165 of
the 273 windows were checked, and the rest were not.

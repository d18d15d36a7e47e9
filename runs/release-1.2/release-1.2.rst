Release 1.2
===========

Tag ``v1.2`` on commit f75fdac. A fresh clone of that commit was made beside
the project's locked files, so that the ``lock`` check had the lock to
compare with, and its build folder started empty. ``make signoff`` rebuilt
release 1.0 to GDS, applied the change order, built both sets of views,
laid out the 1.0 GHz grade, and ran the three configurations, the change's
equivalence job, the grade's insertion check and timer tick run with their
cases, and the own checks on the change's and the grade's layouts, in
3,164 s, with exit status 0::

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

``lock`` passed in all three configurations, and ``record`` passed 17 of 17
figures in each against ``runs/signoff.csv``. The clone's final DEFs are
identical to those of the working builds: the 900 MHz layout to the one
built before the flow scripts took the grade's settings (release 1.1's
inputs), the change order's to run ``eco-1.1``'s rebuild, and the grade's to
run ``g1-1.2``'s. The grade's figures are therefore those of run
``g1-1.2``: setup +80.6 ps at SS, hold +16.5 ps, 52.3 mW and 1.11% IR drop.
``.ci/run`` with an empty ``HOME`` passed on the same commit in 615 s.

``signoff run signoff/dce_1g.toml --release`` then ended, in 1,276 s::

   SIGNOFF PASS dce_1g: 32 passed; not applicable: antenna, levels

DRC draws
---------

Sign-off's DRC runs the deck on 55 of the die's 273 windows a draw. On the
grade's layout four draws ran, the default one (run ``g1-1.2``, and again in
the release runs) and ``--seed`` 2 to 4, each with ``signoff run
signoff/dce_1g.toml --only drc``. Every draw passed with no violation. The
report does not say which windows a draw took, so how many of the 273
windows the draws covered together is not known, and the windows that no
draw took were not checked.

.. image:: ../g1-1.2/routed.png

Not checked in the release runs: the windows left out of the DRC draws, the
views of either grade in a top-level run, flat timing of the block inside a
top, and the four product registers that sign-off's ``rtl`` check leaves to
random runs.

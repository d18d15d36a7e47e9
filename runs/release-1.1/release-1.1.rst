Release 1.1
===========

Tag ``v1.1`` on commit 55c422e. A fresh clone of that commit was made beside
the project's locked files, so that the ``lock`` check had the lock to
compare with, and its build folder started empty. In the clone,
``.ci/run`` with an empty ``HOME`` passed in 355 s. ``make signoff`` then
rebuilt release 1.0 to GDS, applied the change order, built the hand-off
views from the change's layout, and ran both configurations, the change's
equivalence job and the own checks on the change's layout, in 1,586 s::

   SIGNOFF PASS dce: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS dce_eco: 32 passed; not applicable: antenna, levels
   Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, scan_mode=0
   own checks pass

``lock`` passed in both configurations. ``record`` passed 17 of 17 figures
in both against ``runs/signoff.csv``, so the clean rebuild reproduced the
1.0 layout of run ``closure`` and the change of run ``eco-1.1``: setup
+124.9 ps at SS, hold +17.0 ps, 5,417.4 um2 of cells, 47.08 mW and 1.00% IR
drop. ``signoff run signoff/dce_eco.toml --release -j 10`` then ended::

   SIGNOFF PASS dce_eco: 32 passed; not applicable: antenna, levels

DRC draws
---------

Sign-off's DRC runs the deck on 55 of the die's 273 windows a draw. On the
change's layout seven draws ran, the default one (run ``eco-1.1``, and again
in the release runs) and ``--seed`` 2 to 7, each with
``signoff run signoff/dce_eco.toml --only drc``. Every draw passed with no
violation; the markers in the 13 rules that stock blocks also break (25,177
to 25,898 a draw) are not judged. The report does not say which windows a
draw took, so it is not known whether the new gate at (5.56, 98.55) um lay
in one, nor how many of the 273 windows the seven draws covered together.
The windows that no draw took were not checked.

.. image:: ../eco-1.1/routed.png

Not checked in the release runs: the windows left out of the DRC draws, the
views in a top-level run, flat timing of the block inside a top, and the
four product registers that sign-off's ``rtl`` check leaves to random runs.

Release 1.0
===========

Tag ``v1.0`` on commit e9ee516. A clean clone of that commit, with an empty
build folder, ran ``make signoff``: synthesis, the layout to GDS, the
hand-off views, ``signoff run signoff/dce.toml`` and the project's own
checks. It then ran ``signoff run signoff/dce.toml --release -j 10``. Both
ended with::

   SIGNOFF PASS dce: 30 passed; not applicable: lock, frozen, antenna, levels

and ``make signoff`` printed ``own checks pass``. The ``record`` check passed
17 of 17 figures against ``runs/signoff.csv`` of run closure, so the clean
rebuild reproduced that run's layout: setup +124.9 ps at SS, hold +17.0 ps,
25,589 synthesized cells, 5,417.3 um2 of cells, 47.1 mW and 1.00% IR drop.
The clone lies outside the project's folder tree, so the ``lock`` check had
no lock to compare with there; it passed in run closure.

.. image:: routed.png

Not checked in the release runs: DRC beyond the sample of 55 of the 273
windows (three draws on this layout passed, see run closure), the views in a
top-level run, and flat timing of the block inside a top.

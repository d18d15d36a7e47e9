Runs
====

Each row is one layout run. Slack is in ps at SS (setup) and at the worst
corner (hold), area is the standard-cell area in um2 without fill. A run
that decided something has its own record in the folder of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``trial-place``
     - 3911549
     - placement and repair
     - +33.4
     - 0
     - not timed
     - not routed
     - not routed
     - 4,841
   * - ``first-pass``
     - 04859e6
     - GDS and full sign-off
     - +17.8
     - 0
     - +9.5
     - 0
     - 0
     - 5,299

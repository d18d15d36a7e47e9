Runs
====

Each row is one layout run. Slack is in ps at SS (setup) and at the worst
corner (hold), area is the standard-cell area in um2 without fill. A run
that decided something has its own record in the folder of its name; the
trials ``scan1`` and ``bal1`` to ``bal6`` share the record
``closure-setup``. Their area is the flow's final cell area less the macros.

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
   * - ``scan1``
     - 04859e6 with the scan-enable tree
     - GDS, slack and electrical
     - +42.6
     - 0
     - +10.5
     - 0
     - 0
     - 5,362
   * - ``bal1``
     - 3a4b611
     - GDS, slack and electrical
     - +65.2
     - 0
     - +10.3
     - 1
     - 0
     - 5,300
   * - ``bal2``
     - 83bec3d with 90 ps of setup kept
     - GDS, slack and electrical
     - +105.9
     - 0
     - +10.0
     - 1
     - 0
     - 5,364
   * - ``bal3``
     - bal2 with useful skew
     - global route, stopped
     - not timed
     -
     -
     - 5 (stale count)
     - not routed
     -
   * - ``bal4``
     - bal2 with wider channels
     - GDS, slack and electrical
     - +118.0
     - 0
     - +10.5
     - 1
     - 0
     - 5,264
   * - ``bal5``
     - bal2 with 20 ps of hold kept
     - GDS, slack and electrical
     - +104.2
     - 0
     - +16.5
     - 1
     - 0
     - 5,469
   * - ``bal6``
     - bal4 and bal5 together
     - GDS, slack and electrical
     - +118.4
     - 0
     - +17.2
     - 0
     - 0
     - 5,386
   * - ``closure``
     - 70b718c
     - GDS and full sign-off
     - +124.9
     - 0
     - +17.0
     - 1
     - 0
     - 5,417
   * - ``release``
     - e9ee516 (``v1.0``)
     - GDS, full sign-off and --release, clean checkout
     - +124.9
     - 0
     - +17.0
     - 1
     - 0
     - 5,417
   * - ``eco-1.1``
     - a8e5a7b
     - change order on the routed 1.0 database, GDS and full sign-off
     - +124.9
     - 0
     - +17.0
     - not measured (incremental route of three nets)
     - 0
     - 5,417
   * - ``release-1.1``
     - 55c422e (``v1.1``)
     - both configurations, full sign-off and --release, clean clone
     - +124.9
     - 0
     - +17.0
     - not measured (incremental route of three nets)
     - 0
     - 5,417
   * - ``g1-trial``
     - 739ac52
     - release 1.1's routed layout timed at 1.0 GHz, SS and FF
     - -0.4
     - -0.4
     - +17.9
     - as 1.1
     - as 1.1
     - 5,417
   * - ``g1-1.2``
     - ce52095
     - 1.0 GHz grade, GDS and full sign-off
     - +80.6
     - 0
     - +16.5
     - 5 (0 short of tracks)
     - 0
     - 5,428
   * - ``release-1.2``
     - f75fdac (``v1.2``)
     - three configurations, full sign-off, and --release of the grade, clean clone
     - +80.6
     - 0
     - +16.5
     - 5 (0 short of tracks)
     - 0
     - 5,428
   * - ``lp-trial``
     - f75fdac (``v1.2``)
     - release 1.1's sign-off power read by group and macro
     - +124.9
     - 0
     - +17.0
     - as 1.1
     - as 1.1
     - 5,417
   * - ``lp-1.3``
     - 2cacc52
     - GDS and full sign-off of the low-power part
     - +124.0
     - 0
     - +17.4
     - 1 (0 short of tracks)
     - 0
     - 5,491
   * - ``release-1.3``
     - cd12674 (``v1.3``)
     - four configurations, full sign-off, and --release of the low-power part, clean clone
     - +124.0
     - 0
     - +17.4
     - 1 (0 short of tracks)
     - 0
     - 5,491
   * - ``compact-trial``
     - 79caf84
     - compact part to global route, six and seven spare rows
     - +65.3
     - 0
     - +17.9
     - 18 (0 short of tracks)
     - not routed
     - 5,537
   * - ``compact-1.4``
     - 1290810
     - GDS and full sign-off of the compact part
     - +87.6
     - 0
     - +19.2
     - 18 (0 short of tracks)
     - 0
     - 5,620
   * - ``release-1.4``
     - cf3c2bb (``v1.4``)
     - five configurations, full sign-off, and --release of the compact part, clean clone
     - +87.6
     - 0
     - +19.2
     - 18 (0 short of tracks)
     - 0
     - 5,620
   * - ``compact-eco-1.5``
     - f9274c9
     - change order on the routed compact database, GDS and full sign-off
     - +87.6
     - 0
     - +19.2
     - 0 (five nets routed alone, every other net held)
     - 0
     - 5,620
   * - ``release-1.5``
     - 5fa3722 (``v1.5``)
     - six configurations, full sign-off in two streams, and --release of the change order, clean clones
     - +87.6
     - 0
     - +19.2
     - 0 (five nets routed alone)
     - 0
     - 5,620
   * - ``compact-power-trial``
     - b82b427 (third pass)
     - global route, three placements of the table ways' cells
     - +36.6, +57.5, +82.2
     - 0
     - +16.9, +16.5, +16.4
     - 689, 184, 0 (0 short of tracks)
     - not routed
     - 5,562 (third pass, sign-off)
   * - ``compact-power-1.6``
     - b82b427
     - GDS and full sign-off (first run faults 4 of 5, no record row; second run at e5ddeec SIGNOFF PASS with --record)
     - +95.1
     - 0
     - +16.3
     - 0
     - 0
     - 5,562
   * - ``release-1.6``
     - c1b2766 (not tagged)
     - seven configurations, full sign-off in four streams on a clean clone (the low-power part's run not ended in the stream; see the record), and --release of the part
     - +95.1
     - 0
     - +16.3
     - 0
     - 0
     - 5,562
   * - ``g1-walker``
     - b269810
     - 1.0 GHz grade with the walker's mend, GDS and full sign-off (SIGNOFF PASS with --record)
     - +64.4
     - 0
     - +16.5
     - 12 (0 short of tracks)
     - 0
     - 5,447
   * - ``compact-power-walker``
     - b269810
     - release 1.6 with the walker's mend, GDS and full sign-off (SIGNOFF PASS with --record; the reserve check failed with 8 M6 edges, and the own scan check's trace, mended, then passed)
     - +115.6
     - 0
     - +17.2
     - 8 (0 short of tracks)
     - 0
     - 5,494
   * - ``g1-ways``
     - a88a1c4
     - 1.0 GHz grade with the per-way walker, GDS and full sign-off (SIGNOFF PASS with --record, views of 11acc4c)
     - +40.7
     - 0
     - +16.0
     - 15 (0 short of tracks)
     - 0
     - 5,472
   * - ``compact-power-ways``
     - b656bef
     - release 1.6 with the per-way walker, GDS and full sign-off (SIGNOFF PASS with --record; the reserve check failed with 10 M6 edges)
     - +142.1
     - 0
     - +16.7
     - 10 (0 short of tracks)
     - 0
     - 5,692

Runs
====

One row for each run that decided something. Slacks are at the slow corner
(SS, 0.63 V, 100 C) in functional mode with 5% derates and 30 ps setup
uncertainty, from OpenSTA on the database named, with placement parasitics
and ideal clocks unless the row says otherwise. Area is standard-cell area
without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - trial-1
     - 7bf28d4
     - detailed placement
     - -153
     - -0.69
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 46,047
     - 6,736
     - :doc:`trial-netlist`
   * - trial-2
     - e4db223
     - detailed placement
     - -50
     - -0.83
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 46,459
     - 6,786
     - :doc:`trial-netlist`
   * - trial-3
     - 9876550
     - detailed placement
     - -25
     - -0.04
     - not timed (ideal clocks)
     - not routed
     - not routed
     - 46,575
     - 6,844
     - :doc:`trial-netlist`
   * - CI trial
     - 0963d32
     - global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 46,485
     - 6,821
     - ``make ci`` in a fresh clone, 7 passed, 0 failed
   * - cts-1
     - e4db223
     - clock tree, hold repair
     - -30
     - -0.69
     - -10.95 ps at FF (flow's check, estimated parasitics)
     - not routed
     - not routed
     - 53,049
     - not counted
     - :doc:`trial-netlist`
   * - cts-2
     - 9876550
     - clock tree, hold repair
     - -30
     - -0.22
     - not timed
     - not routed
     - not routed
     - 51,674
     - 7,411
     - :doc:`trial-netlist`
   * - route-1
     - 9876550
     - global route; failed in the repair after it
     - not timed
     - not timed
     - not timed
     - 0 on every layer
     - not routed
     - 51,674 before repair
     - 7,411
     - :doc:`route-1`
   * - full-1
     - 9876550
     - GDS, full ``signoff run`` (detailed route capped at 3 iterations)
     - -81 (sign-off, extracted)
     - -2.06 (sign-off, 76 endpoints)
     - -6.5 ps at FF (sign-off, 4 endpoints)
     - 0 on every layer
     - 1,687 router violations
     - 51,745
     - 7,477
     - :doc:`full-1`
   * - fp2
     - 9876550
     - global route, stopped by GRT-0116 after timing repair
     - +1.2 (global-route estimates, after repair)
     - 0.0
     - met after repair (global-route estimates)
     - 0 before repair; congestion after it
     - not routed
     - 52,720
     - not recorded
     - :doc:`closure-1`
   * - closure-1
     - 9876550
     - GDS, full ``signoff run`` (clean checkout of eb49831, uncapped route)
     - -40 (sign-off, extracted)
     - -0.32 (sign-off, 14 endpoints)
     - -27 ps at SS, -25 ps at FF (sign-off)
     - 0 on every layer
     - 2 router markers; DRC and LVS clean
     - 52,573
     - 7,543
     - :doc:`closure-1`
   * - closure-2
     - 9876550
     - GDS and closure ECO, full ``signoff run`` (clean checkout; base at 8f78240, ECO and checks at 1403736)
     - +2.8 (sign-off, extracted; base before the ECO -47.2)
     - 0.0 (sign-off)
     - met: +22.9 SS, +16.1 TT, +7.6 FF func; +0.7 FF shift (sign-off)
     - 0 on every layer (base)
     - routing, DRC and LVS clean (sign-off)
     - 51,884
     - 7,480
     - :doc:`closure-2`
   * - closure-3
     - 9876550
     - GDS and closure ECO, full ``signoff run`` (clean build folder; base at 70f772a, ECO and checks at 0ce682b)
     - +0.9 (sign-off, extracted; base before the ECO -47.2)
     - 0.0 (sign-off)
     - met: +22.6 SS, +16.3 TT, +7.8 FF func; +0.9 FF shift (sign-off)
     - 0 on every layer (base)
     - routing, DRC and LVS clean (sign-off)
     - 51,884
     - 7,480
     - :doc:`closure-3`
   * - eco-1
     - 9876550
     - kit-update ECO on closure-3's closed database, full ``signoff run`` of ``rce_eco`` (a351ae3)
     - +9.4 (sign-off, updated views; -18.5 before the ECO)
     - 0.0 (sign-off)
     - met: +22.4 SS, +16.5 TT, +8.2 FF func; +0.6 FF shift (sign-off)
     - 0 (router), 606 nets rerouted
     - routing, DRC and LVS clean (sign-off)
     - 51,897
     - 7,482
     - :doc:`eco-1`
   * - compact-trial-1
     - 9876550
     - global route, compact derivative on the updated kit: 1.4 : 1 at 64%, base west column
     - +24.1 placed; -1.5 after the clock tree
     - 0.0 placed; -0.002 after the tree
     - not timed
     - 0 on every layer, usage 25.41%
     - not routed
     - 51,994
     - 7,481
     - :doc:`compact-trial-1`
   * - compact-trial-2
     - 9876550
     - global route, compact derivative on the updated kit: 1.55 : 1 at 64%, trig table in the row
     - -115.0 placed; -52.2 after the clock tree
     - -0.92 placed; -0.37 after the tree
     - not timed
     - 0 on every layer, usage 28.79%
     - not routed
     - 52,882
     - 7,622
     - :doc:`compact-trial-2`
   * - compact-trial-3
     - 9876550
     - global route, compact derivative on the updated kit: 1.3 : 1 at 64%, base west column (chosen)
     - +11.3 placed; +0.05 after the clock tree
     - 0.0
     - not timed
     - 0 on every layer, usage 25.23%
     - not routed
     - 52,930
     - 7,562
     - :doc:`compact-trial-3`
   * - release-1.0.1
     - 9876550
     - ``make signoff`` from a clean checkout of 35c29a5: GDS, closure ECO, kit-update ECO and checks; both sign-off steps stopped (``--record`` with ``--release``)
     - +2.4 closed, +8.9 ECO (ECO's own per-corner timing, extracted)
     - not recorded
     - met in both modes: closed +9.0, ECO +9.5 at FF (ECO's own timing)
     - 0 on every layer (base)
     - 0 router violations in each ECO route
     - 51,896
     - 7,481
     - :doc:`release-1.0.1`
   * - release-1.0.1b
     - 9876550
     - ``make signoff NUM_CORES=8`` from a clean checkout of b82ea3c: GDS, closure ECO, kit-update ECO, both sign-offs and the checks, ``18 passed, 0 failed`` in 16,881 s; then ``--release`` on its databases
     - +2.4 closed, +8.9 ECO (sign-off)
     - 0.0
     - met in both modes: closed +9.0, ECO +9.5 at FF (sign-off)
     - 0 on every layer (base)
     - clean (sign-off)
     - 51,896
     - 7,481
     - :doc:`release-1.0.1`
   * - views-2
     - 9876550
     - hand-off views of both 1.0.1 databases and their read-back
     - +2.4 closed, +8.9 ECO (sign-off's)
     - 0.0
     - met in both modes: closed +9.0, ECO +9.5 at FF
     - not applicable
     - not applicable
     - 51,896
     - 7,481
     - :doc:`views-2`
   * - compact-1
     - 9876550
     - global route of the derivative (detailed route stopped for memory)
     - +0.84 (global-route estimates)
     - 0.0
     - not timed
     - 0 on every layer
     - not routed
     - not counted
     - not counted
     - :doc:`compact-1`
   * - compact-2
     - 9876550
     - ``make signoff-compact`` from a clean checkout: stopped at the outline check (b82ea3c), then at c326d99 through global route; detailed route stopped in its second iteration to keep memory for the release build
     - +12.1 (placement estimates on the globally routed database)
     - 0.0
     - not timed
     - 0 on every layer, usage 25.23%
     - 7,544 router violations at 80% of the second iteration when stopped
     - 52,930
     - not counted
     - :doc:`compact-2`
   * - compact-3
     - 9876550
     - compact-2's build folder taken on at seven threads: detailed route clean, then the closure ECO
     - -74.3 on the routed database (extracted, updated kit); +11.3 after the closure's first round
     - not recorded
     - -41.0 at FF on the routed database; +8.9 after the closure's first round
     - 0 on every layer
     - 0 router violations after 8 iterations
     - not counted
     - not counted
     - :doc:`compact-3`
   * - compact-4
     - 9876550
     - clean checkout of e6af438 at twelve threads: route clean, closure in two passes met both modes, sign-off 27 passed, failed on scan-enable slew and the missing record row
     - -61.9 on the routed database (extracted, updated kit); +15.0 after the closure (sign-off)
     - 0.0 after the closure
     - +2.1 at FF on the routed database; +10.0 after the closure (sign-off)
     - 0 on every layer
     - 0 router and 0 deck violations
     - 52,117
     - 7,501 (sign-off's cell area)
     - :doc:`compact-4`
   * - compact-5
     - 9876550
     - clean checkout of 4cf6e6c (3dcfb1a from the clock tree on) at twelve threads: route clean, closure in two passes with the scan-enable split, SIGNOFF PASS rce_compact
     - -61.9 on the routed database (extracted, updated kit); +16.3 after the closure (sign-off)
     - 0.0 after the closure
     - +2.1 at FF on the routed database; +9.8 after the closure (sign-off)
     - 0 on every layer
     - 0 router and 0 deck violations
     - 52,133
     - 7,506 (sign-off's cell area)
     - :doc:`compact-5`

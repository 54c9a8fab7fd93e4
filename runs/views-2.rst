Views-2: hand-off views of release 1.0.1
========================================

``make views NUM_CORES=3`` and ``make views VARIANT=eco NUM_CORES=3``, then
``make views-check`` and ``make views-check-fault`` on each, with the
scripts of b82ea3c, on the databases of the first 1.0.1 release build
(``make signoff`` from a clean checkout of 35c29a5, see release-1.0.1). The
sign-off reports of that build name both ``6_final.odb`` files by their
SHA-256, so each corner's SPEF and both drop reports were copied from
sign-off. Every Liberty model was written in a session with its corner
alone. The ECO's models and reports read the updated Liberty under
``build/kit``. The views took 21 minutes and the checks 22, beside the
second release build and the derivative's flow.

Databases (SHA-256, first 16 digits)::

   469e20b11eb4c7a5  closed/6_final.odb
   bd633b3e92d64991  eco/6_final.odb

Worst slack in ps, from each ``build/views/VARIANT/README``; every figure
equals that database's sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Closed, setup
     - Closed, hold
     - ECO, setup
     - ECO, hold
   * - func, SS
     - 2.38
     - 21.26
     - 8.91
     - 21.23
   * - func, TT
     - 169.23
     - 16.47
     - 176.92
     - 16.64
   * - func, FF
     - 253.88
     - 8.98
     - 259.67
     - 9.52
   * - shift, SS
     - 738.06
     - 21.26
     - 731.78
     - 21.23
   * - shift, TT
     - 826.96
     - 16.47
     - 823.29
     - 16.64
   * - shift, FF
     - 875.35
     - 8.98
     - 872.76
     - 9.52

Static drop from ``ir/rce_VDD.rpt`` and ``ir/rce_VSS.rpt``: 0.95% and 0.63%
(closed), 0.96% and 0.63% (ECO).

Read-back, ``views-check: 11 passed, 0 failed`` for each database. The LEF
check now compares the obstructions of every routing layer with the
outline::

   check_views_lef: PASS, 398 ports with direction, use, shape and edge, M1 M2 M3 M4 M5 M6 M7 M8 M9 obstructed outside the pins
   check_views_gds: PASS
   check_views_model: 716 slacks at the SDC's loads, largest difference +0.00 ps (ring_in_data[12] setup slack 4615.16 ps with the model, 4615.16 ps flat)
   check_views_model: 716 slacks at three times the loads, largest difference -1.38 ps (ring_out_data[14] hold slack 152.96 ps with the model, 154.34 ps flat)

(closed, SS). At the SDC's loads the models agree with the flat block within
0.01 ps at every corner of both databases, and at three times the loads
within 1.39 ps.

``views-check-fault`` on each database's abstract::

   views-check-fault: the LEF without tile_data[38] failed, as it must
   views-check-fault: the LEF obstructed 2.062 um short of the east edge failed on M1 M2 M3 M4 M5 M6 M7, as it must
   views-check-fault: the LEF without design rule widths failed on the pins of M4 M5, as it must

The pin table that ``make pin-table`` writes from the closed database equals
the one in the integration notes line for line. The integration notes now
give the 1.0.1 figures: port-register offsets, the clock arrivals of the
standalone SDC, the drop, the kit-update ECO's changes and the open points.

Views-1: hand-off views of the closed base and the ECO
======================================================

``make views`` (closure-3's closed database) and ``make views VARIANT=eco``
(eco-1's database), then ``make views-check`` on each and
``make views-check-fault`` on the closed views, in the build folder of
closure-3 and eco-1 at edb7c6f. Every OpenROAD and sta run had four threads
at most (one for the ECO's views). Sign-off's reports of both runs name the
same ``6_final.odb`` by its SHA-256, so the SPEF of each corner and both drop
reports were copied from sign-off rather than made again. The ECO's models
and reports read the updated Liberty under ``build/kit``.

The first ``make views`` of the closed database started the closure again,
because its GDS rule was the closure's own target. It was stopped before it
wrote any of ``6_final.*`` (it had rewritten ``6_0_repaired.odb`` and the
closure's log), and ``mk/views.mk`` now depends on the database instead. The
FF models were written again after the stop.

Worst slack in ps, from each ``build/views/VARIANT/README``; every figure
equals that variant's sign-off:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Closed, setup
     - Closed, hold
     - ECO, setup
     - ECO, hold
   * - func, SS
     - 0.93
     - 22.64
     - 9.40
     - 22.38
   * - func, TT
     - 167.02
     - 16.29
     - 176.40
     - 16.50
   * - func, FF
     - 254.01
     - 7.78
     - 259.54
     - 8.17
   * - shift, SS
     - 738.06
     - 15.78
     - 731.78
     - 17.34
   * - shift, TT
     - 826.95
     - 4.67
     - 823.28
     - 5.85
   * - shift, FF
     - 875.35
     - 0.95
     - 872.76
     - 0.57

Static drop from ``ir/rce_VDD.rpt`` and ``ir/rce_VSS.rpt``: 0.95% and 0.63%
(closed), 0.96% and 0.63% (ECO).

Read-back, ``views-check: 11 passed, 0 failed`` for each. Excerpts from the
ECO's::

   check_views_lef: PASS, 398 ports with direction, use, shape and edge
   check_views_gds: PASS
   check_views_model: 716 slacks at the SDC's loads, largest difference +0.00 ps (ring_in_data[10] setup slack 4612.93 ps with the model, 4612.93 ps flat)
   check_views_model: 716 slacks at three times the loads, largest difference -1.38 ps (ring_out_data[14] hold slack 153.97 ps with the model, 155.34 ps flat)

and from the closed database's::

   check_views_sta: /work/run/build/views/closed/spef/rce_SS.spef annotates every loaded net; 508 drivers have no load
   check_views_sta: setup 0.93 ps here, 0.93 ps in timing/rce_func_SS.rpt
   check_views_sta: 792 port slacks compared, largest difference 0.00 ps; untimed and not in rce.v: VSS, VDD
   check_views_lef: FAIL, mismatches: 1, in 397 ports
   views-check-fault: the LEF without tile_data[38] failed, as it must

At three times the budget's load the models differ from the flat block by
up to 1.39 ps at every corner of both databases, on ``ring_out_data[14]``
hold. ``views-check-fault`` was not run on the ECO's views.

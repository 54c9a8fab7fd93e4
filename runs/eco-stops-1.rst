Eco-stops-1: the causes of RSZ-0074 and DRT-1231 in the ECOs
=============================================================

Two tool stops in the ECO stages had been worked round in closure-2,
closure-3 and eco-1 without a cause. Each got one bounded attempt on copies
of release 1.0's databases, at four threads and under 12 GB, with the
release 1.0 scripts (``ECO_PORT_SKEW=35``). No detailed route of the full
block was run. The scripts and logs stayed in the scratch folder of the run
and are not committed.

RSZ-0074 on the closed database
-------------------------------

``make eco-repair`` on a copy of closure-3's closed database, without
``ECO_START`` and with the resizer's net trace on, stops in the first repair
round as eco-1's first start did::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'g_marcher\[1\].u_marcher.tile\[42\]$_DFF_P_/QN' and net '_06425_'
     at grid (163305, 48165): found route to 1 pins, expected 2

With ``ECO_GLOBAL_ROUTE=1`` it stops on ``_00020_``, as eco-1's second start
did. A session that only reads the database, estimates from global routes
and runs ``repair_design`` does not stop, so the ECO script up to its repair
is the smallest case found. The message comes from the resizer's walk of a
net's route segments from its driver (``makeBufferedNetGroute`` in
OpenROAD's public source), which fails when fewer loads are reached than
the net has.

On the closed database's guides 20 of 36,484 traced trees miss a load, and
28 nets have a guide that misses a pin's preferred access point; the base
database has none. All 28 nets hold a cell that the closure ECO added
(``hold135xx``, ``hold136xx``, ``wire13546``, ``wire13550``). For example,
the pin ``hold13618/A`` spans y = 48393 to 48537 across the GCell row edge
at 48450. Its access point is at y = 48411 in row 84, and its guide lies in
row 85. In the repaired database, before the closure's detailed route, that
pin had no access point at all.

The cause is the closure's order of steps. It ends its incremental global
route before the detailed router gives the new cells their access points,
so the global router places those pins by their shape. The saved guides
keep that place, the next session places the pin at its access point, and
the route misses it by one GCell. The fresh global route fails for another
reason, which is the tool's: it gives the routed nets no route segments, so
``_00020_``, whose three pins share one GCell on M1 and M2, reaches one load
of two.

Three repairs were tried and none is taken:

- ``pin_access`` before the closure's incremental route. The ECO on that
  result built all 51,197 trees, but the incremental router then treats
  every net as changed and drops its wire (1,479 of 1,479 on a cut-down
  copy), which means a full detailed route.
- Routing the 28 nets globally again at the start of the ECO, with and
  without their wires. Their routes stayed the same and the stop remained.
- ``detailed_route -save_guide_updates`` in the closure. It left 311 nets
  with stale guides on the cut-down copy, against 3.

The kit-update ECO therefore keeps estimating its changed nets from
placement (``ECO_START`` in ``mk/eco.mk``); the comments there and in
``flow/eco.tcl`` now give the cause.

DRT-1231 on untouched scan-enable pins
--------------------------------------

A 24 x 20 um window of the closed database, cut with whole nets, stops the
router's first pass in 18 s::

   [ERROR DRT-1231] Pin g_marcher\[2\].u_marcher.tile\[118\]$_DFF_P_/SE does not have access point

With that net's wire removed the first pass ends with 27 violations and no
stop. The three pins named in the release 1.0 logs are SE pins of SDFHx1,
whose M2 shape runs 1.018 um along the cell. In each case the kept wire is
split square on the pin exactly at the edge of a router worker, for example
``(135657 48105)-(135660)`` and ``(135660 48105)-(135765)`` on M2, where
x = 135660 is 34 x 3990, a multiple of seven GCells of 570. The pin's
access point (134685 48105, M1) lies on the other side of that edge.

The base database holds five such wire ends. Two lie on the first pass's
worker grid, ``arrival_word[48]`` and ``tile[118]``, which are the two stops
of closure-2's and closure-3's first attempts, and the closed database keeps
``tile[118]``, eco-1's only stop. A third, ``output_word[91]``, lies five
GCells off that grid and matches closure-2's stop in its third pass; why it
did not stop closure-3 or eco-1 is not known.

Cell orientation, the macros, the non-default rule and the via-in-pin layers
play no part. The base route wrote the split itself and never read it back.
Read back by an ECO, a square wire end on a worker's edge brings the pin
into the worker across the edge, which keeps only the access points inside
its own box and finds none. That is the router's behaviour, so the ECO keeps
its retry, which removes the named net's wire and routes again (about five
minutes each time).

A script that removes the wires of every such net before the first attempt
found four nets on the closed database, and on the cut-down copy the first
pass then ran clean. It assumes worker offsets of 0, -2 and -5 GCells, of
which only 0 matches the logs, and it was not run on a full route, so it is
not in the flow.

Not done
--------

- No full-block route was run with either change.
- The worker offsets of the router's second and third passes were inferred,
  not read in its source.

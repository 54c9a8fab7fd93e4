Eco-1: the kit update taken by ECO on the closed database
=========================================================

``make eco NUM_CORES=8`` on closure-3's closed database, in the same build
folder, at a351ae3. ``signoff run signoff/rce_eco.toml -j 7 --record``
on the result ended::

   SIGNOFF PASS rce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

in 1,074 s and wrote the ``rce_eco`` rows of ``runs/signoff.csv``. The
configuration includes the locked limits and the bump model, gives each
corner the updated Liberty and extraction rules under ``build/kit``, and
freezes ports, pins, pin order, outline and logic against the closed
database.

The kit update
--------------

``make kit-update`` writes the updated views from the installed kit into
``build/kit``: each corner's Liberty with the banned cells marked
``dont_use``, the banned list drawn from the Liberty by rule (12 cells: the
full and half adders and the XOR and XNOR cells below x1, in each Vt), and
the extraction rules and layer RC with the wire capacitance of M1 to M3
raised by 8% and of M4 to M7 by 5%. ``make kit-update-fault`` shows that
the check fails on rules with M4 raised by 8% and on a Liberty with
``XOR2xp5`` left usable.

The closed database holds no banned instance (``make banned-count-final``,
0 of 123,832). Synthesis maps no adder cell, because the flow's adder map is
empty, and the flow's dont-use list (``*xp*_ASAP7*``) already excludes the
half adder and every XOR and XNOR below x1. The replacement step was run on
a copy of the closed database with one of each kind planted
(``make eco-replace-test``)::

   plant_banned: _45630_ is now XOR2xp5_ASAP7_75t_SL
   plant_banned: _45606_ is now _45606__planted (FAx1_ASAP7_75t_SL)
   plant_banned: _45607_ is now _45607__planted (HAxp5_ASAP7_75t_SL)
   eco: 12 banned cells, 3 banned instances in the start database
   eco: 1 banned cells swapped for a larger drive, 2 adders replaced by 6 gates
   banned_cells: PASS 0 banned instances of 123837 in .../eco_replaced.odb

Two failed starts
-----------------

The first two starts of ``make eco`` stopped in ``repair_design`` before
any change::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
     'g_marcher\[1\].u_marcher.tile\[42\]$_DFF_P_/QN' and net '_06425_' ...
     found route to 1 pins, expected 2

The first ran on the closed database's own guides. The second routed the
whole design globally afresh first (``ECO_GLOBAL_ROUTE``) and stopped the
same way on net ``_00020_``. The closure, on the base database, had built
its trees from global routes without this error. The cause inside the
resizer was not traced. The third start estimates the changed nets from
placement (``ECO_ESTIMATE=placement``, set by ``make eco`` only), and the
resizer then builds Steiner trees.

The ECO
-------

From ``6_eco.log``, on the closed database's extraction with the updated
rules, then on placement estimates for the changed nets::

   eco:   SS setup    -18.5 ps  hold     22.0 ps
   eco:   TT setup    160.0 ps  hold     16.5 ps
   eco:   FF setup    247.1 ps  hold      8.2 ps
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0040] Inserted 4 buffers.
   [INFO RSZ-0051] Resized 45 instances: 4 up, 0 up match, 0 down, 41 VT
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: slack after repair round 1
   eco:   SS setup     10.3 ps  hold     22.0 ps
   eco: 58 instances changed (13 added, 0 removed, 45 resized, 0 moved)

The router stopped once with DRT-1231 on
``g_marcher[2].u_marcher.tile[118]/SE``, one of the two pins of
closure-3's stop, after 5.0 minutes. The second attempt converged in 21.2
minutes (2,639, 123, 68, 3, 3, 0). On its own extraction::

   eco:   SS setup      9.4 ps  hold     22.4 ps
   eco:   TT setup    176.4 ps  hold     16.5 ps
   eco:   FF setup    259.3 ps  hold      8.2 ps
   eco: 0 banned instances left

Sign-off's frozen figures: 13 cells added, 0 removed, 45 resized, 0 moved,
606 nets rerouted, and no change to ports, pins, pin order, outline or
logic. ``make eco-check`` found the 11 SRAMs at their places and
orientations in the closed database and no banned instance, and
``make eco-check-fault`` failed, as it must, on a copy with one SRAM moved
and on one with a banned cell planted. ``make scan-shift-eco`` flushed all
16 chains of the ECO's netlist.

Before and after, at the new capacitance
----------------------------------------

Worst slack in ps from sign-off with the updated views. The before column
is a run of the same configuration with ``[files]`` naming the closed
database (a copy of ``signoff/rce_eco.toml`` in the build clone, not
committed), ``--only slack,clocks,electrical``: SIGNOFF FAIL on setup at
SS, 7 of 16,155 endpoints, -44.6 ps in all.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, SS
     - -18.5
     - +9.4
     - +22.0
     - +22.4
   * - func, TT
     - +160.0
     - +176.4
     - +16.5
     - +16.5
   * - func, FF
     - +247.3
     - +259.5
     - +8.2
     - +8.2
   * - shift, SS
     - +731.8
     - +731.8
     - +17.4
     - +17.3
   * - shift, TT
     - +823.3
     - +823.3
     - +5.7
     - +5.8
   * - shift, FF
     - +872.8
     - +872.8
     - +0.4
     - +0.6

Other sign-off figures of the ECO against the closed database on the
installed kit (closure-3): port registers 30.8 ps from the mean at SS (29.8),
worst slew 302.8 ps at SS (292.5), clock-pin slew 21.7 ps at TT (21.3), IR
drop 0.96% / 0.63% (0.95% / 0.63%), power 73.06 mW (72.97), 51,897 cells
(51,884), 57.8%. Routing, DRC and LVS are clean.

.. image:: eco-1-units.png

The ECO's database by unit (``make unit-picture``).

Not done, and weaknesses
------------------------

- The resizer's RSZ-0074 on the closed database's global routes was worked
  round, not explained.
- The ECO times the functional mode only. Shift hold at FF is +0.6 ps, on
  the path from ``scan_in[14]`` to the first flop of its chain; the ECO did
  not touch it.
- The port registers stand 30.8 to 31.1 ps from the mean, over the
  specification's 30 ps at every corner, within sign-off's 50.
- ``make eco`` ran in the build folder of closure-3 after ``make closure``,
  not from a separate clean checkout.

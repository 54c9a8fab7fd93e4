Compact-trial-2: 1.55 : 1 at 64%, trig table in the macro row
=============================================================

The wider, shallower outline: the same netlist and settings as
compact-trial-1, with the core at 1.55 : 1. At that height the west column
no longer fits, so the trig table moves into the macro row::

   make compact-trial TRIAL=trial-2 OUTLINE_ASPECT=1.55 TRIG_TABLE_IN_ROW=1 NUM_CORES=4

Floorplan
---------

The core is 221.292 x 142.830 um and the die 225.612 x 147.150 um
(33,199 um\ :sup:`2`, 12.2% under the base). With the three macros of the
base's west column (126.96 um with their gaps) under the 5.4 um north strip,
10.5 um would be left under the trig table, and the outline check stops at
any core under 146 um. The trig table therefore stands in the row east of the
range column (``TRIG_TABLE_IN_ROW``), mirrored (MX) so that its pins face the
range buffers' across the 6.0 um west channel, flush under the north strip
and back to back with bank 0. The row then holds ten macro widths, and a
core must be at least 216 um wide for it, so this layout needs 1.48 : 1 or
more at 64%::

   Outline: cells 6867.6 um2, macros 13342.6 um2, core 221.292 x 142.830 um (63.9% utilization, aspect 1.549)
   West pin channel: 6.00 um
   Pin channels: 12.02 um each

The west column is now the range buffers alone, so the 118 west pins have
50.9 um of edge. Beam setup takes the pocket under the trig table, beside
range buffer 1. ``make compact-check-floorplan`` (55 of 55) and
``make compact-check-place`` passed::

   pass: u_beam_setup.u_trig.u_macro is MX (wants MX), clock pin on the west edge at the south end
   pass: trig table stands 6.000 um east of the range column (at least 6.0), back to back with bank 0
   pass: the four bank channels share the spare width equally (12.020 to 12.020 um)

Placement, clock tree and global route
--------------------------------------

The band is 53.4 um tall against trial-1's 60.7 um, and the scorer, which
trial-1 keeps in one block across the south, is drawn out along the whole
width and around the marchers. Its longest paths fail at SS on placement::

   setup_report: setup at slow: worst -115.0 ps (-11.5% of the clk period), total -919.6 ps
   setup_report: 23 endpoints failing
   setup_report: u_scorer                         23 endpoints failing, worst  -115.0 ps

The worst path runs from ``u_scorer.stage8_w_short[2]`` to
``u_scorer.stage9_short[19]``, with one buffer driving 19 loads over
32 fF and an ``INVx1`` at 122 ps of slew. After the clock tree the scorer
is still 52.2 ps short, 16 of 23 failing endpoints. Global route had no
overflow, after four extra iterations, but with 12.6% more wire than
trial-1::

   Total          3416872        983548           28.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 672755 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.0)
     - Trial-1
     - Trial-2
   * - Die
     - 37,798 um\ :sup:`2`
     - 33,142 um\ :sup:`2`
     - 33,199 um\ :sup:`2`
   * - Bank channels, west channel
     - 14.86 um, 14.86 um
     - 13.44 um, 6.00 um
     - 12.02 um, 6.00 um
   * - West pin edge
     - 26.3 um
     - 15.7 um
     - 50.9 um
   * - Global placement: utilization, target density
     - 45.4%, 0.62
     - 57.9%, 0.632
     - 54.6%, 0.605
   * - Setup at SS, placed
     - +18.6 ps
     - +24.1 ps
     - -115.0 ps (23 endpoints, scorer)
   * - Setup at SS after the clock tree
     - -0.9 ps
     - -1.5 ps
     - -52.2 ps (23 endpoints)
   * - Global route overflow, usage
     - 0, 21.27%
     - 0, 25.41%
     - 0, 28.79%
   * - Wire length at global route
     - 597,911 um
     - 597,247 um
     - 672,755 um
   * - Tiles at 100%
     - 22.25%
     - 27.29%
     - 30.39%
   * - Busiest bank channel mouth
     - 451 routes, 49.2%
     - 385 routes, 47.8%
     - 339 routes, 46.3%
   * - West channel, busiest cut
     - 248 routes, 27.1%
     - 182 routes, 55.3%
     - 209 routes, 63.5%
   * - Setup repair at global route, start (flow's log)
     - -34.8 ps, 90 endpoints
     - -38.5 ps, 118 endpoints
     - -75.6 ps, 508 endpoints
   * - Cells at global route
     - 51,790
     - 51,994
     - 52,882

.. image:: compact-trial-2-units.png

The trial's global-routed database by unit. The marchers stand east of
the centre with the scorer wrapped round them, and beam setup and part of
the ring node sit in the pocket under the trig table.

.. image:: compact-trial-2-congestion.png

Its congestion map at global route: no tile over 100%, but the full tiles
spread over the whole south of the band.

The placed setup at SS is 115 ps short, over the 50 ps that a floorplan may
carry into detailed routing, so this outline goes no further. The wider
channels gave nothing in return: the busiest mouth is at 46.3% here and at
47.8% in trial-1's 13.44 um.

Not done
--------

- No attempt was made to keep the scorer together in the shallow band (a
  higher target density or a region for it), so the trial shows the
  outline's cost with the derivative's settings, not the best that the
  outline can reach.
- Hold was not timed by the project's script; no detailed route.

Compact-trial-3: 1.3 : 1 at 64%, trig table under the range column
===================================================================

Compact-trial-2 showed that a shallow band draws the scorer out and costs
115 ps at placement, so the third outline goes the other way: narrower and
taller than compact-trial-1, with the base's west column and the same
channel rule::

   make compact-trial TRIAL=trial-3 TRIG_TABLE_IN_ROW=0 OUTLINE_ASPECT=1.3 NUM_CORES=4

Its settings are those that ``flow/config_compact.mk`` now holds, so it is
the floorplan that the variant's own build (``make compact-place`` and on)
will take.

Floorplan
---------

The core is 202.662 x 155.790 um and the die 206.982 x 160.110 um
(33,140 um\ :sup:`2`, 12.3% under the base)::

   Outline: cells 6867.6 um2, macros 13342.6 um2, core 202.662 x 155.790 um (64.0% utilization, aspect 1.301)
   West pin channel: 6.00 um
   Pin channels: 11.54 um each

The bank channels lose 1.9 um against trial-1 and stay 3.3 um over the 8.2 um
that the base's busiest mouth needs. The band is 66.4 um tall (trial-1
60.7 um, base 71.2 um), and the west column ends 23.4 um above the core's
south edge, so the 118 west pins have 21.4 um of edge. ``make
compact-check-floorplan`` (54 of 54) and ``make compact-check-place`` passed::

   pass: die 206.982 x 160.110 um, 33140 um2 (at most 34000)
   pass: the four bank channels share the spare width equally (11.540 to 11.540 um)
   pass: 396 ports on their edges and layers

Placement, clock tree and global route
--------------------------------------

::

   [INFO GPL-0019] Utilization:                    54.680 %
   setup_report: setup at slow: worst 11.3 ps (+1.1% of the clk period), total 0.0 ps
   Total          3409810        860361           25.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 593599 um

After the clock tree no endpoint fails at SS (worst +0.05 ps, on
``u_bank_xbar.bank_addr[8]``). Global route had no overflow after three extra
iterations, and its repair started from the fewest failing endpoints of the
three trials.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.0)
     - Trial-1, 1.4 : 1
     - Trial-2, 1.55 : 1
     - Trial-3, 1.3 : 1
   * - Die (um)
     - 229.122 x 164.970
     - 214.596 x 154.440
     - 225.612 x 147.150
     - 206.982 x 160.110
   * - Die area (um\ :sup:`2`)
     - 37,798
     - 33,142
     - 33,199
     - 33,140
   * - Trig table
     - under the range column
     - under the range column
     - in the row, MX
     - under the range column
   * - Bank channels, west channel (um)
     - 14.86, 14.86
     - 13.44, 6.00
     - 12.02, 6.00
     - 11.54, 6.00
   * - Band height, west pin edge (um)
     - 71.2, 26.3
     - 60.7, 15.7
     - 53.4, 50.9
     - 66.4, 21.4
   * - Global placement utilization, target density
     - 45.4%, 0.62
     - 57.9%, 0.632
     - 54.6%, 0.605
     - 54.7%, 0.605
   * - Setup at SS, placed (ps)
     - +18.6
     - +24.1
     - -115.0
     - +11.3
   * - Setup at SS after the clock tree (ps)
     - -0.9
     - -1.5
     - -52.2
     - +0.05
   * - Global route overflow
     - 0
     - 0
     - 0
     - 0
   * - Global route usage
     - 21.27%
     - 25.41%
     - 28.79%
     - 25.23%
   * - Wire length at global route (um)
     - 597,911
     - 597,247
     - 672,755
     - 593,599
   * - Tiles at 100%
     - 22.25%
     - 27.29%
     - 30.39%
     - 25.60%
   * - Busiest bank channel mouth
     - 451, 49.2%
     - 385, 47.8%
     - 339, 46.3%
     - 355, 48.4%
   * - West channel, busiest cut
     - 248, 27.1%
     - 182, 55.3%
     - 209, 63.5%
     - 201, 61.1%
   * - Setup repair at global route, start (flow's log)
     - -34.8 ps, 90 endpoints
     - -38.5 ps, 118 endpoints
     - -75.6 ps, 508 endpoints
     - -35.0 ps, 75 endpoints
   * - Hold buffers at global route (flow's repair)
     - not counted
     - 90
     - 61
     - 139
   * - Cells at global route, area (um\ :sup:`2`)
     - 51,790, 7,472
     - 51,994, 7,481
     - 52,882, 7,622
     - 52,930, 7,562

The base column times the base's own databases with the kit's views, except
the flow's repair line, which the base ran on the installed kit. Setup is
from ``make compact-setup-report`` with placement parasitics; the channel
rows from ``make channel-usage`` (routes crossing the cut on M3, M5 and M7,
and their share of the router's capacity there).

.. image:: compact-trial-3-units.png

The trial's global-routed database by unit: the same arrangement as
trial-1, with the scorer across the whole south of the band.

.. image:: compact-trial-3-congestion.png

Its congestion map at global route: no tile over 100%, fewer full tiles
than trial-1 and the same hot area under banks 2 to 5.

Choice
------

Trial-3 is the derivative's floorplan. It and trial-1 both meet the
conditions for a detailed route (no overflow, placed setup at SS within
50 ps), and the die areas differ by 2 um\ :sup:`2`. Trial-3 has the shorter
wire, the fewer full tiles and the fewer failing endpoints at global route,
no failing endpoint after the clock tree, and 5.7 um more of west pin edge.
Trial-1 has 12.8 ps more slack on placement and wider channels, which none
of the trials needed: no bank channel went over half of its capacity.
Trial-2's wide channels bought nothing, and its shallow band cost the
scorer 115 ps.

Not done
--------

- No detailed route, extraction, IR drop or sign-off of any trial. The next
  step is the variant's own build with these settings through
  ``make compact-finish``.
- Hold was not timed by the project's script.
- The derivative's floorplan changes the architecture's figures (outline,
  channel widths), so it needs the design review that the requirements ask
  for; none was held.

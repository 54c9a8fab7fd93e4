Compact-trial-1: 1.4 : 1 at 64%, trig table under the range column
===================================================================

The first floorplan trial of the compact derivative (flow variant
``compact``, ``flow/config_compact.mk``), judged at global placement, clock
tree and global route against the base. It keeps the base's macro row and
west column and gives the pin channels the widths that the base's global
route asks for. It was built through global route with four threads::

   make kit-update
   make compact-synth NUM_CORES=4
   make compact-trial TRIAL=trial-1 OUTLINE_ASPECT=1.4 TRIG_TABLE_IN_ROW=0 NUM_CORES=4

The netlist is the one that ``make compact-synth`` wrote from the frozen RTL
with the kit's Liberty (``build/kit/lib``, SS copies for synthesis, SS and FF
lists for the two timing corners) and the banned cells on the dont-use list.
It holds no banned cell and no full or half adder, and apart from source
paths it is the base's netlist, cell for cell::

   banned_cells: PASS 0 banned instances of 47898 in build/compact/results/asap7/rce/compact/1_2_yosys.v

Floorplan
---------

At 64% the outline of that netlist is 210.276 x 150.120 um, and the die
214.596 x 154.440 um (33,142 um\ :sup:`2`, 12.3% under the base)::

   Outline: cells 6867.6 um2, macros 13342.6 um2, core 210.276 x 150.120 um (64.0% utilization, aspect 1.401)
   West pin channel: 6.00 um
   Pin channels: 13.44 um each

The channels come from the base's global route (``make channel-usage`` on
its ``5_1_grt.odb``). At the busiest mouth, banks 2 and 3, 451 routes cross
on M3, M5 and M7, 49% of the router's capacity over 14.86 um; 163 of them
belong to the return path there, and 103 more of its nets run over the
macros. In the other pairs the return path stays in the channel on 250 to
260 routes, mostly M3. At 90% of the capacity the 451 routes need 7.8 um,
so the bank channels must be at least 8.2 um. The range column's channel
carried 248 routes (4.3 um), so it is set to 6.0 um, and the four bank
channels share the rest.

The west column still fits: it ends 17.7 um above the core's south edge,
and the outline check needs a core at least 146 um tall (the three macros'
126 um and 20 um under them), where this one is 150.12 um. The 118 west pins (pose, score, ``clk``, ``rst_n``) share
15.7 um of edge under the trig table, against 26.3 um on the base.

``make compact-check-floorplan`` and ``make compact-check-place`` passed on
the global placement (54 of 54 checks; constraints, macros, supplies and
both grids clean)::

   pass: die 214.596 x 154.440 um, 33142 um2 (at most 34000)
   pass: channel east of u_range_buffer.u_sram1.u_macro is 6.000 um wide (at least 6.0)
   pass: the four bank channels share the spare width equally (13.440 to 13.440 um)
   pass: 396 ports on their edges and layers

Placement, clock tree and global route
--------------------------------------

The target density follows the band's own utilization
(``PLACE_DENSITY_LB_ADDON`` 0.10), so the cells cover the whole band, the
south-east corner included::

   Placement density is 0.6319999849796295, computed from PLACE_DENSITY_LB_ADDON  0.10 and lower bound 0.5799999833106995
   [INFO GPL-0019] Utilization:                    57.906 %

Setup at SS is from ``make compact-setup-report`` (functional constraints
with the scan ports held off, kit views, placement parasitics). The base
column times the base's own databases with the same script and views::

   setup_report: setup at slow: worst 24.1 ps (+2.4% of the clk period), total 0.0 ps

The global route had no overflow after three extra iterations, as on the
base::

   Total          3410258        866717           25.41%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 597247 um

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.0)
     - Trial-1
   * - Die
     - 229.122 x 164.970 um, 37,798 um\ :sup:`2`
     - 214.596 x 154.440 um, 33,142 um\ :sup:`2`
   * - West and bank channels
     - 14.86 um, five alike
     - 6.00 um and 13.44 um
   * - West pin edge under the column
     - 26.3 um
     - 15.7 um
   * - Global placement: utilization, target density
     - 45.4%, 0.62
     - 57.9%, 0.632
   * - Setup at SS, placed (``3_place.odb``, ideal clocks)
     - +18.6 ps
     - +24.1 ps
   * - Setup at SS after the clock tree (``4_cts.odb``)
     - -0.9 ps (1 endpoint)
     - -1.5 ps (2 endpoints, ``u_range_buffer.load_address``)
   * - Global route overflow, usage
     - 0, 21.27%
     - 0, 25.41%
   * - Wire length at global route
     - 597,911 um
     - 597,247 um
   * - Tiles at 100% (``make compact-congestion-map``)
     - 22.25%
     - 27.29%
   * - Busiest bank channel mouth (``make channel-usage``)
     - 451 routes, 49.2%
     - 385 routes, 47.8%
   * - West channel, busiest cut
     - 248 routes, 27.1%
     - 182 routes, 55.3%
   * - Setup repair at global route, start (flow's log)
     - -34.8 ps, 90 endpoints (installed kit)
     - -38.5 ps, 118 endpoints
   * - Cells at global route, area
     - 51,790, 7,472 um\ :sup:`2`
     - 51,994, 7,481 um\ :sup:`2`

The return path keeps to its channels as on the base (the busiest cuts are
in ``build/trials/trial-1-channels.txt``)::

   g_bank[0]/g_bank[1]     13.44 mouth       842    304    248     171/71/6       24     36.1%    5.26 um
   g_bank[2]/g_bank[3]     13.44 mouth       806    385    144     72/58/14      121     47.8%    6.66 um

.. image:: compact-trial-1-units.png

The trial's global-routed database by unit (``make unit-picture``). The
scorer fills the whole south of the band and the marchers its east half, so
no corner is left empty.

.. image:: compact-trial-1-congestion.png

Its congestion map at global route (``make compact-congestion-map``): no
tile over 100%, and the hot area under banks 2 to 5 is where the base has it.

The trial meets the conditions for a detailed route: no overflow, and
placed setup at SS within 50 ps of the period. No detailed route was run.
Compact-trial-3 compares it with the other two outlines and gives the
choice.

Not done
--------

- Hold was not timed by the project's script; the flow's repair at global
  route inserted 90 hold buffers and ended with no violation on its own
  estimates.
- No detailed route, extraction or sign-off; the IR drop of the smaller
  grid was not estimated.
- The 15.7 um west pin edge was checked for placement only, not for pin
  access in the detailed route.

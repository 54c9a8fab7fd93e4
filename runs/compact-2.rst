Compact-2: the derivative's build from a clean checkout, to detailed route
==========================================================================

``make signoff-compact NUM_CORES=4`` in a fresh clone with an empty build
folder, beside the release build of 1.0.1 (``make signoff NUM_CORES=8``),
which started two seconds before it. The derivative's build is meant to be
the one that is signed off; this one stopped in detailed routing, for the
reason below, and is the record of how far it came.

First attempt, at b82ea3c
-------------------------

The kit update was written and checked (12 cells banned and marked
``dont_use`` at SS, TT and FF; capacitance raised 8% on M1 to M3 and 5% on
M4 to M7), synthesis ran on it, and the floorplan stopped::

   Error: floorplan.tcl, 5 core width 202.66 um leaves no room beside the macro row of 196.48 um

The outline script wanted 10 um beyond a macro row whose pin channels stand
at their floor, a margin from the base's first flow, when the channels had
a fixed width. The macro placement now shares all the spare width among the
channels, so the row fits as soon as each channel reaches its floor. With
the bank channels' floor raised to 10.0 um (design review D2), the
derivative's 202.662 um core failed the old margin, and compact-1 had been
built before that floor was raised. c326d99 makes the check the row at its
floor. Every later step of this attempt failed for want of a floorplan
(``0 passed, 10 failed``), as the build counts each step.

Second attempt, at c326d99
--------------------------

Started at 15:46:27 UTC. Through global route it took 40 minutes::

   Outline: cells 6867.6 um2, macros 13342.6 um2, core 202.662 x 155.790 um (64.0% utilization, aspect 1.301)
   West pin channel: 6.00 um
   Pin channels: 11.54 um each
   [INFO GPL-0019] Utilization:                    54.680 %
   Total          3409810        860361           25.23%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 593599 um
   setup_report: setup at slow: worst 12.1 ps (+1.2% of the clk period), total 0.0 ps

The last line is ``make compact-setup-report`` on the globally routed
database (placement estimates, clocks propagated, the kit's SS Liberty).
The congestion map and the unit picture that ``make compact-congestion-map``
and ``make unit-picture`` drew from this database are byte for byte those of
compact-trial-3 (``compact-trial-3-congestion.png``,
``compact-trial-3-units.png``), so they are not stored again: no tile over
100%, 25.60% of tiles full, the worst on M4 at the south edge.

``make channel-usage`` on the same database gives each pin channel's use
at its mouth and under its lowest read-data pin (routes on M3, M5 and M7
that cross the cut, against the router's own capacity there; the last
column is the width that those routes would need at 90%):

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Cut
     - Routes, of which return path
     - Use
     - Width at 90% (um)
   * - range buffers (west)
     - 6.00
     - mouth
     - 201, 92
     - 61.1%
     - 3.48
   * - banks 0 and 1
     - 11.54
     - mouth
     - 297, 241
     - 40.5%
     - 5.13
   * - banks 2 and 3
     - 11.54
     - mouth
     - 355, 165
     - 48.4%
     - 6.13
   * - banks 4 and 5
     - 11.54
     - mouth
     - 348, 131
     - 47.5%
     - 6.02
   * - banks 6 and 7
     - 11.54
     - mouth
     - 279, 234
     - 40.1%
     - 4.83

No channel uses more than half of its capacity. The busiest bank channel
needs 6.1 um at 90%, so the 10.0 um floor of the bank channels, taken from
the base's figures, is not what binds this outline; the die is set by the
utilization and the aspect ratio, and the channels take what the macro row
leaves.

Detailed route, stopped
-----------------------

Detailed routing started at 16:28 with four threads. Its first iteration
took 44 minutes and ended with 21,182 violations (the base, at eight
threads: 20,731 after 20 minutes), and the second had reached 80% with
7,544 when it was stopped at 18:06, 98 minutes in. At four threads it held
22 GB (resident size of the router), against the 17 GB that compact-1's
first 16 minutes had shown. The release build's closure ECO was then
starting, and its router waits up to an hour for 28 GB of free memory
before it stops with an error. With the derivative's router holding 22 GB
for another two hours at the rate of the first iterations, the release
build would have failed there or been held up by about 1.5 h. The derivative's
router was stopped (its process group ended), so that the release build ran
unhindered; the build folder keeps everything through global route.

Not done
--------

- Detailed route, the closure ECO into ``compact_closed``, the bump check,
  sign-off and the project's checks on the derivative's final database:
  ``make signoff-compact`` has to run again from a clean checkout, at eight
  threads and with the machine to itself while it routes.
- No figure of this run has been extracted or signed off; the setup figure
  above is a placement estimate.

Compact-4: the derivative's release build
=========================================

``make signoff-compact NUM_CORES=12`` in a fresh clone of e6af438 with an
empty build folder and the machine to itself, started at 00:13:40 UTC.

What changed and why
--------------------

compact-3 showed that the clock tree step's port-register moves
(``flow/port_skew.tcl``) took the derivative's port registers from 55.1 to
83.0 ps off their clock's mean at SS: each group of late or early registers
was moved when its own registers came nearer the mean, while the move
loaded a net higher up the tree and delayed every register below it. On the
routed database that became 124.8 ps, the closure's port-register step
resized the branch above the late registers, and the closure's route then
failed hold on that branch.

e6af438 gives the derivative its own judgement of that step
(``PORT_SKEW_JUDGE = global`` in ``flow/config_compact.mk``, which sources
``flow/port_skew_global.tcl``): only the lift of the long-wire chains to the
north strip stays, and each level that it tries is timed on a whole estimate
of the placement and kept only when it lowers the worst offset of every port
register of the clock, at both corners, against the mean measured again.
The group moves are left to the closure, which makes them on the routed
database's extraction. The base's step runs as before (the new branch is
taken only with that variable set).

Two faster forms were tried on compact-3's placement first and dropped:
estimating only the changed nets after each try drifted up to 10 ps from a
whole estimate once a net's pins had been moved back and forth, and the
closure's own step (new buffers for early groups, resizing above late
ones), run on placement estimates, found no early group and one resize,
which a whole estimate showed to gain nothing.

Clock tree
----------

From the flow's log (``4_1_cts``), placement estimates::

   port_skew: chain from wire10876 with 29 late registers fed from clknet_3_7_0_clk_regs, clk port registers at most 54.3 ps off (55.1 before)
   port_skew: chain from wire10877 with 19 late registers fed from clknet_3_7_0_clk_regs, clk port registers at most 50.4 ps off (54.3 before)
   port_skew: clk slow: port registers at most 55.1 ps from the mean before (u_grid_banks.arrival_word\[126\]$_DFF_P_), 50.4 ps after (u_grid_banks.arrival_word\[32\]$_DFF_P_)
   port_skew: clk fast: port registers at most 51.1 ps from the mean before (u_grid_banks.arrival_word\[126\]$_DFF_P_), 49.3 ps after (u_grid_banks.arrival_word\[32\]$_DFF_P_)

compact-3's step had ended at 83.0 and 62.1 ps. The hold repair after the
tree inserted 2,942 buffers (compact-3: 3,757).

Global route
------------

0 overflow on every layer, 25.12% used, 590,504 um of wire (compact-2:
25.23%, 593,599 um). ``make compact-setup-report`` on the globally routed
database (placement estimates, clocks propagated, the kit's SS Liberty)::

   setup_report: setup at slow: worst 15.6 ps (+1.6% of the clk period), total 0.0 ps

``make compact-congestion-map``: no tile above 100%, 25.19% of tiles full,
the worst on M4 at the south edge, and the band under the bank channels the
busiest part of the die.

.. image:: compact-4-congestion.png

``make channel-usage`` at the channel mouths (routes on M3, M5 and M7 across
the cut, against the router's capacity there; the last column is the width
those routes would need at 90%):

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Routes, of which return path
     - Use
     - Width at 90% (um)
   * - range buffers (west)
     - 6.00
     - 198, 94
     - 60.2%
     - 3.43
   * - banks 0 and 1
     - 11.54
     - 297, 242
     - 40.5%
     - 5.13
   * - banks 2 and 3
     - 11.54
     - 330, 158
     - 45.0%
     - 5.70
   * - banks 4 and 5
     - 11.54
     - 349, 148
     - 47.7%
     - 6.04
   * - banks 6 and 7
     - 11.54
     - 290, 237
     - 41.7%
     - 5.02

Detailed route
--------------

1 h 19 min at twelve threads, 25.8 GB at its peak (the flow's log), clean
after its iterations::

   Number of violations = 21220     (iteration 0)
   Number of violations = 3954      (1)
   Number of violations = 3220      (2)
   Number of violations = 223       (3)
   Number of violations = 7         (4)
   ...
   Number of violations = 0         (last)

Violations on the routed database, before the closure ECO
-----------------------------------------------------------

The closure (``compact-closure``) times the routed database on its own
extraction with the updated kit's rules and Liberty, each corner in a
session of its own (from its log, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - func
     - -61.9
     - +23.2
     - +170.4
     - +11.5
     - +258.5
     - +2.1 (86 endpoints under 10 ps)
   * - shift
     - +675.9
     - +23.2
     - +781.5
     - +11.5
     - +843.5
     - +2.1 (86)

By class: setup at SS (-61.9 ps), hold under the 10 ps margin at FF (86
endpoints, none missing), and the port registers, at most 39.7 ps from
their clock's mean with 26 groups beyond 25 ps (compact-3's routed
database: -74.3 ps of setup, hold -41.0 ps at FF on 268 endpoints, port
registers at 124.8 ps).

First closure, with a setup margin of 10 ps
-------------------------------------------

The port-register step resized nine tree buffers above late groups
(``clkbuf_3_3_0_clk_regs``, ``clkbuf_5_28_0``, ``clkbuf_5_15_0`` twice,
``clkbuf_3_7_0`` and the leaves 90 to 99) and ended at 23.7 ps from the
mean, with no new buffer. One repair round met both modes on the repaired
placement, with 143 instances changed (103 added, 40 resized) and the wires
of 370 of 683 touched nets removed; the router then left 0 violations. On
its own extraction the result missed setup at SS by 9.2 ps (ps)::

   eco:   func  SS setup    -61.9 ->     -9.2   hold     23.2 ->     24.4
   eco:   func  TT setup    170.4 ->    193.6   hold     11.5 ->     16.1
   eco:   func  FF setup    258.5 ->    273.3   hold      2.1 ->      9.0
   eco:   shift SS setup    675.9 ->    675.9   hold     23.2 ->     24.4
   eco:   shift TT setup    781.5 ->    781.5   hold     11.5 ->     16.1
   eco:   shift FF setup    843.5 ->    843.5   hold      2.1 ->      9.0

The repaired placement had read +10.9 ps at SS, so routing the touched
nets took 20.1 ps, twice the margin. The worst path after the route runs
from ``g_marcher[5].u_marcher.x[0]`` to ``fetch_req`` of the same marcher;
its placement buffer ``place7691`` (``BUFx2_ASAP7_75t_SL``) takes 137.5 ps
into 18.9 fF. The stage stopped as it must, and the build closed
``2 passed, 8 failed`` at 02:56 UTC (route and bump check passed; the
closure failed, and the steps after it had no closed database).

14657b0 sets the derivative's closure margin to 30 ps (the base keeps its
10 ps), and ``make signoff-compact NUM_CORES=12`` was started again in the
same build folder at 03:04 UTC. Its flow steps were up to date, so it began
again at the closure, from the same routed database and extraction.

Second closure, with a setup margin of 30 ps
--------------------------------------------

Started at 03:04 UTC. The port-register step made the same nine resizes
(23.7 ps after the step). The repair round met both modes at +30.5 ps of SS
setup on the repaired placement, with 170 instances changed (107 added, 63
resized) and the wires of 391 of 792 touched nets removed; the router left
0 violations after 14.4 minutes. On its own extraction the result missed
again, on the same path and by more::

   eco:   func  SS setup    -61.9 ->    -11.3   hold     23.2 ->     24.4
   eco:   func  TT setup    170.4 ->    194.9   hold     11.5 ->     16.1
   eco:   func  FF setup    258.5 ->    273.4   hold      2.1 ->      9.0

The build closed ``2 passed, 8 failed`` again at 03:44 UTC.

Why the margin did not help. That path, from ``g_marcher[5].u_marcher.x[0]``
to ``fetch_req``, is the routed database's worst (-61.9 ps on its
extraction). The repair changed two of its cells' Vt (``place7691`` L to SL,
``_84570_`` R to SL) and nothing else on it. Timed in a session of its own at
SS on the start extraction (``report_checks -through place7691/Y``), the
repaired placement reads -2.3 ps on that path, and the routed result -11.3
ps on its own extraction; the repair's session had read at least +30.5 ps,
with the nets whose pins changed estimated from their global routes. The
net that ``place7691`` drives kept its capacitance through the route (15.4
and 15.3 fF in the two extractions). So the repair's view of the paths
around its changes is optimistic by some 30 ps, and a larger margin only
moves the repair's target, not what it sees.

Two passes
----------

65200b3 runs the derivative's closure in two passes (``mk/closure.mk``; the
base's closure is unchanged). The first pass keeps its routed result when a
miss is left (``ECO_NEXT_PASS``). The second starts from that result and its
own extraction, so its repair sees what the extraction shows, with the
base's 10 ps margin; any miss after its route fails the stage.

The first pass's result was the second closure's above: its database and
extraction were copied to ``6_1_pass1.odb`` and ``6_1_pass1.spef``, as the
first pass's rule does (that rule differs from the stage that wrote them
only in not stopping on the miss), and ``make signoff-compact
NUM_CORES=12`` was started again in the same folder at 03:49 UTC, so that it
ran the second pass and the steps after it.

The second pass's first start (65200b3) timed the first pass's result on its
own extraction as the second closure had (-11.3 ps at SS; port registers
at most 25.1 ps from the mean, so its port-register step changed nothing),
and then stopped in its first repair with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place9473/Y' and net 'net9472' ...

This is the failure that the kit-update ECO meets on the closed base
(``flow/eco.tcl`` gives the cause: the guides date from before the
closure's route). 5d4f5ae starts the second pass as that ECO starts, with a
fresh global route and the changed nets estimated from placement
(``ECO_START`` of ``mk/eco.mk``), and ``make signoff-compact NUM_CORES=12``
was started again at 04:10 UTC.

Second pass
-----------

From the first pass's result on its own extraction (-11.3 ps at SS, hold
+9.0 ps at FF on 6 endpoints under the 10 ps margin, port registers at most
25.1 ps from the mean, one group beyond 25 ps that no resize brought in).
One repair round met both modes on the repaired placement (+16.2 ps at SS)
with 12 instances changed (6 added, 6 resized) and the wires of 16 of 48
touched nets removed; the router took 12.2 minutes and left 0 violations.
On its own extraction, each corner in a session of its own (ps)::

   eco:   func  SS setup    -11.3 ->     15.0   hold     24.4 ->     24.4
   eco:   func  TT setup    194.9 ->    194.0   hold     16.1 ->     16.4
   eco:   func  FF setup    273.4 ->    273.4   hold      9.0 ->     10.0
   eco:   shift SS setup    675.9 ->    675.9   hold     24.4 ->     24.4
   eco:   shift TT setup    781.5 ->    781.5   hold     16.1 ->     16.4
   eco:   shift FF setup    843.5 ->    843.5   hold      9.0 ->     10.0

The stage passed (``compact-closure passed``), and so did the bump check.

Violations by class, routed database against the closed one (the closure's
own timing, ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Routed (``compact/6_final.odb``)
     - Closed (``compact_closed/6_final.odb``)
   * - Setup, SS, functional
     - -61.9
     - +15.0
   * - Hold, FF, both modes
     - +2.1, 86 endpoints under 10 ps
     - +10.0, none under 10 ps
   * - Port registers from the clock's mean
     - 39.7 ps, 26 groups beyond 25 ps
     - 25.1 ps on the first pass's extraction (sign-off's figure below)
   * - Router violations
     - 0
     - 0

Unit picture of the closed database (``make unit-picture``): the logic
spreads over the whole band under the macro row, the scorer across the
south, the marchers to the east, the beam setup and pose input to the west,
and the crossbar along the channel mouths.

.. image:: compact-4-units.png

Sign-off and the project's checks (second pass's database)
----------------------------------------------------------

The build's remaining steps, at 04:33 to 04:48 UTC::

   SIGNOFF FAIL rce_compact (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-compact: signoff-run-compact FAILED
   signoff-compact: scan-shift-compact passed
   signoff-compact: scan-shift-fault-compact passed
   signoff-compact: place-figures-compact passed
   signoff-compact: clock-report-compact passed
   signoff-compact: clock-report-fault-compact passed
   signoff-compact: banned-count-compact passed

``record`` fails because ``runs/signoff.csv`` has no row for
``rce_compact`` yet (the command asks for a ``--record`` run first), which
was not run, because of the other failure. ``electrical`` fails on slew::

   fail slew/func/SS: 35 pins over; worst u_bank_xbar.g_arbiter[2].output_word[110]$_DFF_P_/SE 0.3609 ns (at most 0.32)
   fail slew/func/FF: 36 pins over; worst ... 0.3724 ns (at most 0.32)

(and the same in shift mode and at TT). The pins are scan-enable pins on
``net10539``, 84 loads behind one ``BUFx10_ASAP7_75t_SL`` (``place10540``).
The flow's repairs run with the scan ports free, but the closure's
constraints hold ``scan_en`` and ``test_mode`` by case analysis, so its
``repair_design`` never sees the slew of their constant nets, while
sign-off checks slew in every mode. Capacitance passed (worst 10.5 fF of
23.04).

The other figures of that sign-off (``build/signoff/rce_compact/report.json``):

- setup +15.0 / +194.0 / +273.4 ps and hold +24.4 / +16.4 / +10.0 ps at
  SS / TT / FF in functional mode; shift setup +675.9 ps, shift hold as
  functional;
- port registers of ``clk`` 22.5 / 21.4 / 25.2 ps from the mean at SS / TT
  / FF (at most 50 at sign-off, 30 in the specification), 0 of 410 over;
  clock-pin slew 21.5 ps at TT;
- static drop 1.45% (9.15 mV) on VDD and 0.61% on VSS, at the 180 and 180
  feed points of ``signoff/rce_compact.bumps.toml``;
- 73.08 mW; 52,117 placed cells and 11 macros, 66.2% utilization, SLVT
  4,769 cells (9.2%, ``make place-figures``); die 33,140 um\ :sup:`2`
  (``goals``: at most 34,000); 0 router and 0 deck violations; LVS, routing,
  crossings, equivalence, gate-level simulation, coverage (100% lines and
  branches), mutants (96.7% and 90.0%), bench (878 cycles, 0.597 steps per
  marcher per cycle) passed.

A repair of the test ports' slew was added to the second pass (d1c785a:
lift the case analysis on ``scan_en`` and ``test_mode``, ``repair_design``,
hold them again) and the build run again from the second pass at 04:51 UTC.
That ``repair_design`` stopped with RSZ-0074 on net ``_00014_`` (the
resizer builds its buffer trees from the closed database's guides, the
failure described in ``flow/eco.tcl``), so a6ba549 reverts it: the
committed flow builds the second pass above, which met timing and fails
sign-off on the scan-enable slew. That run was stopped at 05:02 UTC.

Sizing up the scan-enable buffers
---------------------------------

938330d gives the second pass a step that needs no buffer tree: each buffer
of the scan-enable tree that drives 64 or more pins takes ``BUFx24``
(``ECO_TEST_PORT_FANOUT``; the base's closure is unchanged). The second pass
was run again with it at 05:13 UTC (a first start at 05:03 also took
``BUFx24`` of the SL Vt down to L and was stopped, and the step now leaves
every ``BUFx24`` as it is). It sized up 10 buffers (``place10540`` with 84
loads and nine others with 64 to 76), changed 22 instances in all (6 added,
16 resized) and met both modes again::

   eco:   func  SS setup    -11.3 ->     15.0   hold     24.4 ->     24.5
   eco:   func  TT setup    194.9 ->    194.9   hold     16.1 ->     16.4
   eco:   func  FF setup    273.4 ->    273.4   hold      9.0 ->     10.0

Its sign-off still fails on slew, on fewer pins and on other nets::

   fail slew/func/SS: 27 pins over; worst g_marcher[6].u_marcher.tile[3]$_DFF_P_/SE 0.3464 ns (at most 0.32)
   fail slew/func/FF: 31 pins over; worst g_marcher[6].u_marcher.tile[3]$_DFF_P_/SE 0.3728 ns (at most 0.32)

The rest of that sign-off (``build/signoff/rce_compact/report.json``, the
database the committed flow builds): setup +15.0 / +194.9 / +273.4 ps and
hold +24.5 / +16.4 / +10.0 ps at SS / TT / FF, port registers 22.5 / 21.4 /
25.2 ps, drop 1.45% and 0.61%, 73.08 mW, 27 checks passed, ``record``
failed for want of the row; the project's checks passed again (scan shift
and its broken copy, placement figures with SLVT at 4,768 cells or 9.1%,
clock report and its fault copy, banned count) and so did the bump check.

So the slew on these nets comes mostly from their wires, and a stronger
driver does not bring it under the limit: their loads have to be split. A
``--record`` run started beside it was stopped once ``electrical`` had
failed.

Not done
--------

- The scan-enable slew (27 to 31 pins, up to 53 ps over the 320 ps limit
  after the sizing step). The repair must not build trees from the guides:
  splitting the loads of each over-limit net with ``insert_buffer
  -load_pins``, as the port-register step places its buffers, in the
  second pass, is the next change to try. The flow's own repairs, which run
  with the scan ports free, could also be given a slew margin on the
  scan-enable tree before routing.
- ``signoff run signoff/rce_compact.toml --record`` and ``--release``,
  ``make views VARIANT=compact`` and its read-back check.
- A ``make signoff-compact`` that passes from a clean checkout: this build
  began from a clean checkout of e6af438 and took 14657b0, 65200b3 and
  5d4f5ae (and later 938330d) into its folder between runs, so it is not
  that build. Its first
  pass's output was copied into the second pass's input by hand once
  (above), and once its date was renewed so that make would not run the
  first pass again for a change that did not concern it.

Full-1: first full pass to GDS
==============================

``make place`` and then ``make route`` and ``make finish`` with eight threads,
in an empty build folder, on the RTL of 9876550 (unchanged since, and frozen)
with the flow of 7b8d3a3. The RTL needed no change for this pass, so there
are no before-and-after figures of an RTL change.

Changes since route-1
---------------------

Each change answers a report of route-1, cts-2 or a probe on their databases.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Legalizer guard before every legalization of global routing
     - 2 wire buffers unplaceable, DPL-0036 (route-1)
     - 0 placement failures after both repairs
   * - Resistance-aware global routing
     - 762 slew-violating pins at global route, clock pins up to 835 ps
       (probe on cts-2)
     - 471 pins, none a clock pin (same probe); 200 nets repaired in full-1
   * - One clock buffer for each SRAM clock pin at its channel mouth
     - 78 to 199 ps of slew at the SRAM clock pins, slow corner (cts-2)
     - 28 to 30 ps at ten pins, 93 ps at range buffer 0 (full-1, global route,
       placement parasitics)
   * - Port registers moved toward the mean arrival (``flow/port_skew.tcl``)
     - 45.7 ps slow, 50.1 ps fast from the mean (full-1, before the hook)
     - 45.4 ps slow, 49.9 ps fast (after it): the hook did not reach 30 ps
   * - Grid: denser straps from M5 up, 0.5 um halo below the macros,
       symmetric bumps
     - 6.6% VDD, 13.9% VSS (estimate on trial-3's placement, bump-fed,
       default activity)
     - 1.86%, 1.85% (same estimate)

Floorplan and placement
-----------------------

The outline of the frozen netlist is the same as trial-3's: core 224.802 x
160.650 um, die 229.122 x 164.970 um (37,798 um\ :sup:`2`), 56.1%
utilization at 1.4 : 1 (``make place-figures`` on ``3_place.odb``):

::

   place_figures: cells 46499, taps 2425, macros 11, placed instances 46510
   place_figures: cell area 6837 um2, macro area 13343 um2, core 224.80 x 160.65 um
   place_figures: utilization 56.1%
   place_figures: SLVT 4337 (9.3%)

Clock tree
----------

The tree builder put the 27 clock gates on a macro tree of their own and
balanced the register tree against it with 19 delay buffers; the ``clk``
register tree has 317 leaf buffers and a depth of 5 to 6. ``make
clock-report`` on the global-route database (placement parasitics):

::

   clk slow: insertion delay min 470.6, mean 513.1, max 605.1 ps, skew 134.5 ps
   clk slow: gated registers 3528, mean 519.8 ps, skew 134.5 ps
   clk slow: free registers 3323, mean 506.0 ps, skew 74.0 ps
   clk slow: port registers at most 45.5 ps from the mean (u_range_buffer.word_data[17]$_DFF_P_, input)
   clk fast: insertion delay min 275.3, mean 306.9, max 376.4 ps, skew 101.1 ps
   clk fast: port registers at most 49.9 ps from the mean (u_range_buffer.word_data[17]$_DFF_P_, input)
   ring_clk slow: insertion delay min 147.4, mean 151.3, max 156.5 ps, skew 9.1 ps

At each corner the gated registers arrive within 14 ps of the free ones on
average. The latency range of 235 to 640 ps recorded for cts-1 came from
``report_clock_latency`` with both corners loaded, so it set the fast
corner's earliest arrival against the slow corner's latest. The insertion delay is high
(513 ps at SS), because the macro tree that feeds the clock gates is slow and
the register tree is delayed to match it.

Hold repair after the tree inserted 3,028 buffers, most of them on scan shift
paths, which the flow times with ``scan_en`` free. The step ended at 51,241
cells with a worst setup slack of -48 ps, on the clock gates' test enables
(``test_mode`` is free in the flow and held in sign-off), and hold +9.4 ps.

Global routing
--------------

No overflow on any layer; 733 mm of wire.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              648256        221633           34.19%             0 /  0 /  0
   M3              817925        301826           36.90%             0 /  0 /  0
   M4              646260        173517           26.85%             0 /  0 /  0
   M5              714366        155027           21.70%             0 /  0 /  0
   M6              612124        136931           22.37%             0 /  0 /  0
   M7              621938         81672           13.13%             0 /  0 /  0
   Total          4060869       1070606           26.36%             0 /  0 /  0

The repair after it found 200 slew violations and inserted 378 buffers, all
legalized; timing repair left a worst setup slack of -31 ps, again on clock
gates' test enables only, and inserted 116 hold buffers. The congestion map
(``make congestion-map``; usage over the router's derated capacity, so 100%
means full, not overflow) shows the east end as the crowded part: the last
bank pair, bank 7's channel and the free corner east of it, where the
crossbar's return paths and the marchers at that end meet.

.. image:: full-1-congestion.png
   :width: 600

Detailed routing
----------------

The router ran with ``DETAILED_ROUTE_END_ITERATION=3`` on the command line
(``make finish NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=3``), so that a
routed database could reach sign-off in this session. The committed flow has
no such cap. An earlier uncapped attempt of the same database, with eight
threads, took 15, 27 and 24 minutes for its first three iterations and was
stopped in the fourth, with the violation count falling slowly:

::

   iteration 0: 17450 violations
   iteration 1:  5403
   iteration 2:  5069
   iteration 3:  4132 at 40% (stopped)

After iteration 2 the violations were spread over every layer, most of them
end-of-line keep-outs and spacing on M2 to M4 and cut spacing on V3 and V4:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    158      0     97      0     25      0     35      0
   EOL                  0    167      0    121      0    124      0     24      0      9      0      8
   Metal Spacing      424    101      0    584      0    103      0     63      0     33      0     22
   Recheck              4    139      0     98      0     12      0      0      0      0      0      0
   Short                0    337     16    143      9    167      7     45      0     18      0      4
   eolKeepOut           0    720      0    422      0    638      0    132      0     36      0     24

After the third iteration the router left 1,687 markers. Nearly all of them,
and the shorts that the sign-off's routing, DRC and LVS checks find, lie in
one spot: x = 197 to 207 um, y = 72 to 79 um, the neck between the south-east
corner of bank 7 and the logic that placement put in the free corner east of
the macro row. The congestion map shows the same spot at the top of the
crowded east end. The floorplan, not the router, is the cause: the next run
keeps that corner free of logic, or widens the neck, before routing is judged
again.

Sign-off
--------

``signoff run signoff/rce.toml -j 8`` on the final database and GDS took
about 20 minutes and ended ``SIGNOFF FAIL``: 22 checks passed, 7 failed
(routing, drc, lvs, slack, clocks, electrical, record), 5 had nothing to
judge (frozen, antenna, rebuilt, levels, faults). The record check failed only
because ``runs/signoff.csv`` did not exist yet. Every miss now stands in
``signoff/pending``, and the run was repeated with ``--record``, which wrote
``runs/signoff.csv`` (the record check is then N/A) and ended ``SIGNOFF OPEN
rce (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks,
electrical``, with the same figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - routing
     - 4 of 37 items
     - markers in 32 rule items and 346 shorts, at the neck east of bank 7
   * - drc
     - 3 of 15 items
     - 195 markers in 12 rules on the 79 windows drawn, same neck
   * - lvs
     - 6 of 7 items
     - 57 shorts traced in the GDS (no device extraction on ASAP7)
   * - slack
     - 30 of 36 items
     - setup -81 ps at SS (76 endpoints, -2.06 ns), output setup -0.6 ps,
       hold -2.5 ps at TT and -6.5 ps at FF
   * - clocks
     - 14 of 16 items
     - clock-pin slew 132.9 ps at TT (limit 60), 371 of 7,323 pins; port
       skew passed
   * - electrical
     - 6 of 13 items
     - 88 pins over the 320 ps slew limit at SS (worst 389 ps), 14 at FF,
       8 at TT; 12 ``scan_out`` ports without a buffer
   * - ir
     - pass
     - at the bump feed points of ``signoff/rce.bumps.toml``
   * - power
     - pass
     - 73.2 mW at SS on the bench workload
   * - crossings, equiv, rtl, gatesim, structure, size
     - pass
     - 47,887 synthesized cells; final netlist equal to the synthesized one
   * - bench, coverage, mutants, goals
     - pass
     - 100% lines and branches; 878 cycles a particle, 0.597 steps a cycle

Worst slack in each mode and corner (sign-off's extracted timing):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Path
     - Hold (ps)
     - Path
   * - func, SS
     - -81.0
     - ``tile_data[38]`` to ``u_grid_banks.arrival_word[38]``
     - +6.8
     - ``range_data[60]`` to ``u_range_buffer.word_data[60]``
   * - func, TT
     - +118.1
     - ``u_core_reset_sync.reset`` to ``tile_ready``
     - -2.5
     - ``range_data[60]`` to ``u_range_buffer.word_data[60]``
   * - func, FF
     - +151.8
     - bank 1 SRAM to ``u_bank_xbar.g_arbiter[1].output_word[54]``
     - -6.5
     - ``range_data[60]`` to ``u_range_buffer.word_data[60]``
   * - shift, SS
     - +696.4
     - ``u_ring_node.committed_set[82]`` to ``u_config_sync.config_bank0[82]``
     - +6.8
     - ``range_data[60]`` to ``u_range_buffer.word_data[60]``
   * - shift, FF
     - +856.8
     - as at SS
     - -6.5
     - as in func

The setup misses are the tile port's inputs. Their pins are on the north edge
over the banks, and no row lies under them, so each net runs unbuffered
across the 84 um macro row to its port register: 450 ps of input budget and
that wire leave too little of the cycle. The clock-slew misses are the gated
bank-output trees, whose 128 registers spread along the marcher row, so
their leaves are long.

Project checks
--------------

On ``6_final.odb``, each run separately rather than through ``make signoff``:

::

   scan_shift: PASS                      (16 chains, 456 to 466 flops)
   scan-shift-fault: the broken chain failed, as it must
   four_state: PASS
   four-state-fault: the broken copy failed, as it must
   place_figures: cells 51745, taps 2425, macros 11, placed instances 51756
   place_figures: utilization 57.8%
   place_figures: SLVT 4854 (9.4%)
   clock-report-fault: the copy with an open SRAM clock failed, as it must
   bumps-check: signoff/rce.bumps.toml equals the floorplan's

``make clock-report`` on the final database with the flow's extracted SPEF:

::

   clk slow: insertion delay min 438.2, mean 476.1, max 542.4 ps, skew 104.1 ps
   clk slow: gated registers 3528, mean 479.2 ps; free registers 3323, mean 472.9 ps
   clk slow: port registers at most 41.5 ps from the mean (u_range_buffer.word_data[12])
   clk fast: insertion delay min 251.0, mean 276.2, max 319.4 ps, skew 68.4 ps
   clk fast: port registers at most 42.3 ps from the mean (u_range_buffer.word_data[12])
   ring_clk slow: insertion delay min 137.5, mean 143.0, max 149.2 ps, skew 11.7 ps

The SRAM clock pins have 28 to 30 ps of slew at the slow corner, except range
buffer 0 with 59.3 ps, whose pin lies 42 um up its channel from the buffer at
the mouth (design review R7). Sign-off's port-skew item passed although
this report's largest offsets exceed 30 ps. Either the bound applied was 5%
of the period (50 ps), or sign-off's set of port registers is smaller (this
script also counts registers that only a scan or reset port reaches); which
one was not traced.

Not run or open
---------------

- ``make signoff`` was not run end to end from a clean checkout; its steps
  ran one by one as above, on the same build.
- The ECO stage (``make eco``) was not run on this database.
- Detailed routing was capped, so every layout result above judges an
  unfinished route.

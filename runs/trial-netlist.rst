Trial netlist and first placements
==================================

The full-size RTL at ``MARCHERS`` = 8 was synthesized at the slow corner with
scan-capable flops, the clock-gate cell, LVT, RVT and SLVT cells and no adder
map, then floorplanned and placed with the project's hooks (``make place``).
Figures come from ``scripts/place_figures.tcl`` and from OpenSTA on
``3_place.odb`` with the functional SDC, ``scan_en`` and ``test_mode`` held
at 0, and placement parasitics.

Cell count and marcher count
----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - trial-1 (7bf28d4)
     - trial-2 (e4db223)
     - trial-3 (9876550)
   * - synthesized cells, macros aside
     - 47,317
     - not counted
     - not counted
   * - placed cells, taps and macros aside
     - 46,047
     - 46,459
     - 46,575
   * - taps
     - 2,350
     - 2,350
     - 2,425
   * - cell area (um2)
     - 6,736
     - 6,786
     - 6,844
   * - core (um)
     - 224.3 x 160.1
     - 224.3 x 160.1
     - 224.8 x 160.7
   * - utilization, cells, taps and macros over the core
     - 56%
     - 56.2%
     - 56.1%
   * - SLVT share
     - 8.3%
     - 7.1%
     - 9.3%

One marcher with its share of the crossbar maps to about 2,900 cells. With 8
marchers the placed design holds 46,459 cells and 11 macros before the clock
tree and hold buffers, which add several thousand more, so 8 comes nearest
to the planned 50,000 placed instances: 7 would give about 43,500 and 9 about
49,400 before the tree. ``MARCHERS`` stays at 8. The workload run gives
``particle_cycles`` 856 and ``steps_per_marcher_cycle`` 0.597 at this count
(bench at e4db223).

The netlist holds no full or half adder, since synthesis runs with an empty
adder map, and the platform already excludes every XOR and XNOR below x1. The
adder padding of the floorplan therefore applies to no cell.

Worst paths
-----------

trial-1 missed by 153 ps on 11 endpoints:

::

   Startpoint: range_valid (input port clocked by clk)
   Endpoint: u_range_buffer.word_data[3]$_DFFE_PP_
     450.00  450.00 v input external delay
      ...  13 place/wire buffers: range_valid is the load enable of 64 flops
   1093.42   data arrival time
   -153.12   slack (VIOLATED)

   Startpoint: u_scorer.stage9_hit[5]$_DFF_P_
   Endpoint: u_scorer.stage10_p[30]$_DFF_P_
    979.39   data arrival time      (nine-operand sum of p)
    -46.23   slack (VIOLATED)

Both were fixed in the RTL (e4db223). The word register of the range port
loads every cycle, because it is read only with its valid bit, so the port's
valid no longer fans out as an enable. The sum of p takes two stages: the
slices of each term, then the three terms.

trial-2 misses by 50 ps on 59 endpoints, which is at the bound of 5% of the
period:

::

   Startpoint: tile_data[129] (input port clocked by clk)
   Endpoint: u_grid_banks.slot_bank[0][2]$_DFFE_PP_
    983.65   data arrival time      (450 ps budget, bank decode, slot enable)
    -50.06   slack (VIOLATED)

   Startpoint: u_scorer.stage1_travel[6]$_DFF_P_
   Endpoint: u_scorer.stage2_zexp[0]$_DFF_P_
    963.63   data arrival time
    -30.24   slack (VIOLATED)

Failing endpoints by unit: scorer 41, beam setup 11, marcher 0 3, grid banks
2, and 2 unnamed. The tile port had the same shape as the range port before
its fix: the slot registers loaded on the transfer, and the bank was decoded
on the way in. In 9876550 the arriving word lands in a register that loads
every cycle, and the bank is decoded from it a cycle later.

trial-3 misses by 25 ps on 4 endpoints (TNS -0.04 ns), within the 50 ps bound:

::

   Startpoint: g_marcher[7].u_marcher.x[0]$_DFFE_PP_
   Endpoint: g_marcher[7].u_marcher.result_valid$_SDFFE_PP0P_
    118.53  118.53 ^ x[0]/QN (SDFHx1_ASAP7_75t_L)
     ...    128:1 bit select of the held tile, stop decision
    972.33   data arrival time
    -25.29   slack (VIOLATED)

   u_grid_banks.barrier_released     -9.32
   u_bank_xbar.bank_addr[4]          -3.99
   g_marcher[7].u_marcher.fetch_req  -3.53

The worst path is the marcher's one-cycle step, which cannot be pipelined:
the cell's bit is selected from the 128-bit tile and decides whether the beam
stops. Its scan flop alone takes 119 ps from clock to output at SS.

Clock tree (cts-1)
------------------

The flow was taken through the clock tree and its hold repair on the RTL of
e4db223 (``make cts``, four threads). The tree starts at ``clk`` on the west
edge with wires estimated on M5, and the SRAM clock pins hang on the register
tree. Repair added 4,735 hold buffers, which brings the design to 53,049 cells,
2,350 taps and 11 macros, 58.1% utilization.

With propagated clocks, placement parasitics and the functional SDC read
again after the tree, OpenSTA at SS gives:

::

   wns max -30.09
   tns max -687.99
   343.50 setup skew
   g_marcher[6].u_marcher.error[13]$_DFFE_PP_/D  1443.33 1473.41  -30.09 (VIOLATED)
   g_marcher[4].u_marcher.error[13]$_DFFE_PP_/D  1450.21 1473.75  -23.54 (VIOLATED)

The flow's own check of hold at the fast corner gave -10.95 ps, on the pose
port's input path (``u_pose_in.skid_word[39]``). Clock latency runs from
235 to 640 ps, and the trees behind the bank-output clock gates arrive about
150 ps apart from the free ones. That skew, not logic depth, makes the
marcher's error-term paths fail here, and it is the first item for the full
pass: balance the gated branches against the free ones and bring the port
registers to their mean arrival.

The same step on the RTL of 9876550 (cts-2, ``make route`` with eight
threads, read after its clock tree) gives 51,674 cells, WNS -30.05 ps, TNS
-0.22 ns and 306 ps of setup skew. Its worst endpoints moved to the score
accumulators (``u_score_out.accumulator[28]``, -30.05 ps) and beam setup
(``stage6_major[12]``, -16.10 ps): the skew between branches again sets them.

Static drop estimate
--------------------

``scripts/ir_estimate.tcl`` on trial-2, with the macros at 3 and 2 mW and
0.63 V. The script set OpenROAD's bump model (16 um bumps 50 um apart), but
the grid's M9 straps are block pins, and ``analyze_power_grid`` feeds a net
at its block pins when it has them, so every M9 strap was a feed point and
the bump model was not used (no bump-pattern line in the log):

.. list-table::
   :header-rows: 1

   * - Load
     - VDD drop
     - VSS drop
   * - macros, cell leakage and clock internal power (activity 0)
     - 1.67%
     - 1.74%
   * - as above plus cells at OpenSTA's default activity (94 mW in all)
     - 5.24%
     - 10.80%

The macro row alone stays under the 2% budget with little margin. With every
cell at the default activity the estimate is far over it, even fed at every
M9 strap. Two faults of the grid made VSS twice VDD: the 1 um halo below each
macro cut the core M5 straps short of the top row's ground rail, which was
fed only along M1 and M2 from the channels, and the VSS bumps of
``scripts/bumps.tcl`` began a full pitch in from the south and west edges.
Both are corrected for the first full pass, with denser straps from M5 up
(see its record).

Layout
------

trial-3 after detailed placement:

.. image:: trial-3-place.png
   :width: 600

The eleven macros stand along the north edge with the range column and trig
table at the west end and the banks in facing pairs around their channels.
The logic fills the band to the south.

Scan shift
----------

``scripts/scan_shift.sh`` writes the netlist of a database, builds cell models
from the typical Liberty, and shifts a pseudo-random stream through all 16
chains in Icarus with ``scan_en`` and ``test_mode`` at 1. On trial-3's placed
database every chain passed (chains 0 to 14 of 456 or 457 flops, chain 15 of
466) in 39 s; on cts-1's clock-tree database it passed in 45 s. A copy with
one flop cut out of chain 3 failed as it must: ``chain 3 FAILED, 37 of 75 bits
wrong from cycle 456``. The simulation has no delays, so it shows order and
connection, not shift-mode hold.

What was not run
----------------

Clock tree, routing, extraction, hold and every sign-off check beyond design,
bench, coverage and mutants were not run on these databases.

Continuous integration
----------------------

``make ci`` in a fresh clone of 0963d32 (RTL of 9876550), with an unset HOME and eight threads,
ended ``7 passed, 0 failed`` in about 18 minutes: bench, coverage and mutants
(29 of 30 and 18 of 20), the four-state simulation and its failing copy, the
flow through global placement with 50 of 50 floorplan checks, the placement
figures (46,485 cells, 56.0%, SLVT 9.3%), early sign-off (lock, placement,
constraints, exceptions and SDC) and the flipped-bank check, which failed on
the flipped bank as it must.

After the scan shift simulation joined CI, ``make ci`` in a fresh clone of
8d283b3 with six threads ended ``9 passed, 0 failed``, with
``particle_cycles`` 878 and ``steps_per_marcher_cycle`` 0.597.

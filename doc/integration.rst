Satinwood-RCE integration notes
===============================

``rce`` is the beam-model ray-casting likelihood engine of the localization
SoC, a flat hard block in ASAP7 of 229.122 x 164.970 um with 11 SRAM
macros in a row along the north edge. It takes particle poses, range scans and
map tiles on valid/ready ports clocked by ``clk`` at 1.0 GHz, takes its
configuration over a register ring on ``ring_clk`` at 100 MHz, and returns
one score for each pose. These notes are for you if you place the block in
the SoC. The ports and their behaviour are specified in the Satinwood-RCE
interface specification, and the algorithm, clocks and floorplan in the
Satinwood-RCE specification.

The block comes in two databases, both signed off at the specification's
limits (release 1.0.1): the closed base, built on the installed kit, and the
kit-update ECO, built from it for the late release of the kit. Use the ECO's
views for the SoC. The base's views are handed over too, for comparison and
for a top that is still timed on the installed kit. Both have the same
outline, pins, supply straps and SRAM placement.

Outline and pins
----------------

The die is 229.122 x 164.970 um with its origin at 0 0, and the LEF abstract
is a ``CLASS BLOCK`` macro of that size. Each routing layer from M1 to M9 is
obstructed over the whole outline, so your router can enter the block only
at its pins. Each pin shape is left out of the obstruction of its layer
together with the layer's minimum spacing around it, which is 0.024 um
around the signal pins on M4 and M5 and 0.040 um around the supply straps on
M9. A wire of yours can therefore reach a signal pin along its track from
outside the block, and the straps stay free of obstruction for the vias of
your grid.

The obstructions give the layer's minimum width as their ``DESIGNRULEWIDTH``,
so that your router spaces its wires from them as from a minimum-width wire.
Without it, a router takes the obstruction for wide metal and keeps the
wide-metal spacing of M4 and M5 (0.072 um) from it, which leaves no access
to the pins. This is safe because every signal wire of the block has the
minimum width, and its wide metal, the supply grid and the SRAMs, lies at
least 2.062 um inside the outline.

The abstract of release 1.0 ended its obstructions 2.062 um short of the
east edge and laid them over the pins. If you hold that LEF, take the
abstract from a later ``make views`` instead.

The signal pins are on three edges: pose, score, ``clk`` and ``rst_n`` on the
west edge on M4, the range and tile load ports on the north edge on M5, and
the ring, test and ``ring_clk`` pins on the south edge on M5. The east edge
has no pins. Each pin is 0.024 um wide and reaches 0.084 um into the block.
The table below is generated from the closed database by
``scripts/pin_table.tcl`` (``make pin-table``), which also writes the
position of each pin into ``rce_pins.tsv`` among the views. Positions are
the pin centres along their edge, y from the south edge and x from the west
edge. The kit-update ECO keeps every pin where it is.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Position (um)
   * - ``score_data[47:0]``
     - out
     - 48
     - west
     - M4
     - y = 7.884 to 12.588, bits interleaved
   * - ``score_valid``
     - out
     - 1
     - west
     - M4
     - y = 10.284
   * - ``score_ready``
     - in
     - 1
     - west
     - M4
     - y = 10.572
   * - ``clk``
     - in
     - 1
     - west
     - M4
     - y = 15.180
   * - ``rst_n``
     - in
     - 1
     - west
     - M4
     - y = 15.276
   * - ``pose_data[63:0]``
     - in
     - 64
     - west
     - M4
     - y = 22.092 to 28.332, bits interleaved
   * - ``pose_valid``
     - in
     - 1
     - west
     - M4
     - y = 25.260
   * - ``pose_ready``
     - out
     - 1
     - west
     - M4
     - y = 27.564
   * - ``range_data[63:0]``
     - in
     - 64
     - north
     - M5
     - x = 2.412 to 18.828, bits interleaved
   * - ``range_valid``
     - in
     - 1
     - north
     - M5
     - x = 17.388
   * - ``range_ready``
     - out
     - 1
     - north
     - M5
     - x = 17.772
   * - ``tile_data[139:0]``
     - in
     - 140
     - north
     - M5
     - x = 34.188 to 224.556, bit 0 lowest
   * - ``tile_valid``
     - in
     - 1
     - north
     - M5
     - x = 109.356
   * - ``tile_ready``
     - out
     - 1
     - north
     - M5
     - x = 109.548
   * - ``scan_in[15:0]``
     - in
     - 16
     - south
     - M5
     - x = 2.220 to 211.980, bits interleaved
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - x = 2.892
   * - ``scan_out[15:0]``
     - out
     - 16
     - south
     - M5
     - x = 17.100 to 222.540, bits interleaved
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - M5
     - x = 58.380
   * - ``ring_in_data[15:0]``
     - in
     - 16
     - south
     - M5
     - x = 58.476 to 61.644, bits interleaved
   * - ``ring_out_data[15:0]``
     - out
     - 16
     - south
     - M5
     - x = 58.572 to 61.548, bits interleaved
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - M5
     - x = 60.492
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - M5
     - x = 60.972
   * - ``ring_clk``
     - in
     - 1
     - south
     - M5
     - x = 61.740
   * - ``test_mode``
     - in
     - 1
     - south
     - M5
     - x = 98.220

The bits of each bus are interleaved with those of the next bus on the same
stretch of edge, in the order that the pin placer chose, so take each bit's
position from ``rce_pins.tsv`` rather than assuming an order. Each scan chain
has its pair of ports in a stretch of the south edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Insertion delay, mean, SS / FF
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 323 ps / 188 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 131 ps / 70 ps

The insertion delays are the mean arrival at the registers in the clock
report of the closed database (``make clock-report``). All crossings between the two clocks are
inside the block, through two-flop synchronizers on request and acknowledge
levels, with the data held by the sending side. The block's SDC
bounds these paths to one ``clk`` period and removes their hold checks, so
you need no constraint of your own between the two clocks inside ``rce``.
Drive each clock into its pin as you would into a register's clock pin. The
timing models hold the block's insertion delay, and the top's tree must
balance the registers that talk to the block against it.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may change at any time.
Each passes through a two-flop synchronizer in its domain, on assertion
and on release, and takes effect two to three cycles of that domain's clock
after the pin changes, so you can drive them from any reset source without
synchronizing them yourself. Each reset must be held asserted for at least
80 ns, which is 8 ``ring_clk`` periods. The two can be applied alone or
together, in any order. What each does to the core and the ring is given in
the interface specification, section Resets. No port accepts a transfer
while its domain is in reset, and a transfer in the first cycle after the
release is accepted normally.

Port budgets
------------

The block is closed against these external delays. Each counts from the
clock's arrival at the block's port registers, not from the clock pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Clock
     - Input and output delay, max
     - Load
   * - functional
     - ``pose_*``, ``score_*``
     - ``clk``
     - 400 ps
     - 5 fF
   * - functional
     - ``range_*``, ``tile_*``
     - ``clk``
     - 450 ps
     - 10 fF
   * - functional
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
     - 10 fF
   * - scan shift
     - every data and scan port
     - ``clk``, chain 15 and the ring on ``ring_clk``
     - 5 ns
     - 10 fF

The minimum delays are 0. Each input is driven by a ``BUFx2_ASAP7_75t_R``
in the block's timing. The registers on port paths arrive within 17.7 ps of
their mean at SS, 22.1 ps at TT and 24.4 ps at FF (sign-off of the closed
database of release 1.0.1; 18.8, 23.1 and 25.1 ps on the ECO's), and the SDC counts each budget
from the arrival at one register chosen near the mean. The standalone SDC
among the views holds those arrivals as numbers, one file for each corner;
those of the closed database are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``, early / late
     - ``ring_clk``, early / late
   * - SS
     - 298.9 / 347.3 ps
     - 120.5 / 141.0 ps
   * - TT
     - 223.7 / 256.3 ps
     - 86.6 / 100.6 ps
   * - FF
     - 179.9 / 207.2 ps
     - 67.7 / 78.3 ps

An input's maximum delay in that SDC is its budget plus the late arrival
(747.3 ps for ``pose_data`` at SS), and an output's is its budget minus it.
Every valid and ready is registered on both sides, and no combinational path
runs from an input port to an output port, so you can abut the block to the
localization core without retiming.

Supplies and IR drop
--------------------

The supply pins are ``VDD`` and ``VSS``, vertical straps on M9 from
y = 2.151 to 162.819 um. There are 42 ``VDD`` straps from x = 6.76 um and
43 ``VSS`` straps from x = 4.06 um, each 1.6 um wide and 5.4 um apart within
its rail, with the two rails interleaved. M8 and M9 carry power only. Bring
the SoC's bumps down onto these straps.

The block is designed for flip-chip bumps of 16 um, 50 um apart on each rail,
the two arrays a quarter pitch either side of the die centre. The feed points
that this gives on the straps are listed in ``signoff/rce.bumps.toml``
(180 on ``VDD``, 210 on ``VSS``), and your bump map must feed the straps at
least at those points. The static drop limit is 2% of the supply on each
rail at SS, with the SRAMs at 3 mW per 256 x 128 and 2 mW per 256 x 64. The
block is the only level of the hierarchy, so it takes the whole 2%. Sign-off
measured:

.. list-table::
   :header-rows: 1

   * - Rail
     - Closed base
     - ECO
     - Share of the 2% budget (ECO)
   * - ``VDD``
     - 6.00 mV, 0.95% of 0.63 V
     - 6.07 mV, 0.96%
     - 48%
   * - ``VSS``
     - 3.97 mV, 0.63%
     - 3.97 mV, 0.63%
     - 32%

Those figures rest on 73.0 mW (base) and 73.1 mW (ECO) at SS from the bench
workload, of which 61.2 mW
is the macros' stated power, and leave out glitch power. The drop of the
package and of any grid above the block is not in them.

Scan
----

The block has full scan with 16 chains. Chains 0 to 14 run from
``scan_in[14:0]`` to ``scan_out[14:0]`` on ``clk`` and hold 456 or 457 flops
each. Chain 15 runs from ``scan_in[15]`` to ``scan_out[15]`` on ``ring_clk``
and holds 466. The synchronizer flops are on no chain. The chain order, flop
by flop, is in ``rce_scan_chains.txt`` among the views.

To shift:

#. Hold ``rst_n`` and ``ring_rst_n`` high, and set ``scan_en`` and
   ``test_mode`` to 1. ``test_mode`` opens every clock gate.
#. Run ``clk`` and ``ring_clk`` at 100 MHz at most. No phase between them is
   needed, because no chain mixes them.
#. Present one bit on each ``scan_in`` for each rising edge of its chain's
   clock. After as many edges as the chain has flops, the bit leaves on its
   ``scan_out``, inverted once for each flop, because the ASAP7 scan flop has
   only an inverting output. A chain of odd length therefore gives the bit
   inverted.
#. Change ``scan_en`` only between shifts, never with an edge of the clock of
   the chains that it controls.

In functional mode hold ``scan_en`` and ``test_mode`` at 0. ``make
scan-shift`` flushes a pattern through all 16 chains of the routed netlist in
Icarus, and passed on the closed database and on the ECO's. No capture
patterns or ATPG come with the block.

Register ring and software
--------------------------

The ring runs on ``ring_clk`` without back-pressure. Words travel in frames
of a header word and a data word, each with ``ring_in_valid`` high, and a node
passes on at most one word a cycle, one cycle late. The header gives the
command (write, read, read response), a hop count and an 8-bit register
address. A write or read whose hop count is 0 is for this node, one with a
higher count is passed on with the count one less, and a read response is
passed on unchanged. The full framing, the
register map and the ``STATUS`` bits are in the interface specification,
section Register ring.

After a reset, software loads the trig table entry by entry, writes the
configuration registers, writes ``COMMIT``, and waits for the busy bit of
``STATUS`` to clear after each trig entry and after the commit. It then loads
the tiles with the barrier bit set on the last tile word, loads a scan, and
sends poses, the first pose of each scan with its new-scan bit set. This is
the interface specification's section Software sequence.

To move the window, stop sending poses, wait for all outstanding scores,
write the new tiles with the barrier bit set on the last tile word, commit the
new origin, wait for busy to clear, and resume (the specification, section
Configuration banks). Particles in flight keep the configuration bank that
they started with, so the drain is what keeps a particle from being scored
against a mix of old and new tiles.

Timing views
------------

Each corner has a Liberty model, ``rce_SS.lib``, ``rce_TT.lib`` and
``rce_FF.lib``, and a companion with the early clock-to-output times,
``rce_SS_min.lib`` and so on. Read the companion with ``read_liberty -min``
beside the model of the same corner. Without it, hold at the block's outputs
comes out optimistic by the spread between the early and late paths inside
the block. The models:

* were each written in a session with only that corner loaded, from the
  functional SDC of that corner without ``set_driving_cell``, with the
  corner's extracted parasitics and the clocks propagated, so they hold the
  block's clock insertion delay and no driver of yours;
* hold no on-chip variation, because ``write_timing_model`` sets the SDC's
  derates aside, so you must derate the block's arcs as you derate your own
  paths (the block itself is closed with 5%, and 10% on the SRAMs, which have
  only a typical view);
* have each clock-to-output table fitted to the flat timing of the block at
  one and two times the budget's load. ``make views-check`` times each data
  port's setup and hold through the model in a fresh sta and compares it with
  the flat block. At the budget's load they agree within 0.01 ps, and at three
  times the load within 1.4 ps (both databases).

The SDC files stand alone. They need only the netlist and the Liberty of the
corner, since the helper that the project's constraints source is resolved
and each port delay is a number. Use the file of the corner that you time.

ECO on the kit update
---------------------

A late release of the kit bans the full- and half-adder cells and every XOR
and XNOR below x1, and raises wire capacitance by 8% on M1 to M3 and by 5%
on M4 to M7. It is taken by an ECO on the closed database (``make eco``),
which sizes and buffers only and keeps the floorplan, the SRAM placement and
the pins, so the outline, pin table and supply straps above stay as they
are. The closed database held no banned instance, because synthesis maps no
adder cell and the flow never used the cells below x1. At the new
capacitance it missed setup at SS by 16.9 ps (total -55.2 ps), on the
marchers' step among others. The ECO of release 1.0.1 changed 56 instances:

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - cells added (5 slew, 4 setup and 3 hold buffers)
     - 12
   * - cells removed
     - 0
   * - cells resized (43 by the setup repair, 1 clock buffer to a faster
       Vt by the port-register step)
     - 44
   * - cells moved
     - 0
   * - nets routed again (wires removed from 670 of the 682 touched nets,
       and from one untouched net whose pin had lost its access)
     - 671

After it, setup at SS is +8.9 ps and the worst hold +9.5 ps (both modes,
FF), with the updated Liberty and the raised capacitance. Ports, pins, pin
order, outline and logic are unchanged, which sign-off checks against the
closed database. The ECO's views in ``build/views/eco`` are timed and
extracted with the updated kit, so read them with the updated Liberty of
your own cells.

Compact derivative
------------------

The compact derivative is a second product from the same RTL, ports, clocks,
modes and port budgets, on a smaller die and built on the updated kit from
synthesis on. Release 1.1 signs off its closed database (run compact-5).
Everything in the sections above that is not given here applies to it
unchanged.

The die is 206.982 x 160.110 um (33,140 um\ :sup:`2`, 12.3% under the
base's 37,798), with its origin at 0 0, and the core 202.662 x 155.790 um
inside a 2.16 um margin. The macro row along the north edge keeps the base's
order: the range-buffer column on the west with the trig table under it, a
6.00 um west pin channel, and the eight banks as facing pairs around four pin
channels of 11.54 um. The signal pins keep their edges and layers: pose,
score, ``clk`` and ``rst_n`` on the west edge on M4, the range and tile load
ports on the north edge on M5, and the ring, test and ``ring_clk`` pins on
the south edge on M5; the east edge has none. The west pins share 21.4 um of
edge below the macro column, three M4 tracks apart. The table is generated
from the derivative's globally routed database by ``scripts/pin_table.tcl``;
``make views VARIANT=compact`` writes each pin's position into its
``rce_pins.tsv``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Layer
     - Position (um)
   * - ``score_data[47:0]``
     - out
     - 48
     - west
     - M4
     - y = 5.964 to 10.668, bits interleaved
   * - ``score_valid``
     - out
     - 1
     - west
     - M4
     - y = 8.364
   * - ``score_ready``
     - in
     - 1
     - west
     - M4
     - y = 8.652
   * - ``clk``
     - in
     - 1
     - west
     - M4
     - y = 12.684
   * - ``rst_n``
     - in
     - 1
     - west
     - M4
     - y = 12.780
   * - ``pose_data[63:0]``
     - in
     - 64
     - west
     - M4
     - y = 17.292 to 23.532, bits interleaved
   * - ``pose_valid``
     - in
     - 1
     - west
     - M4
     - y = 20.460
   * - ``pose_ready``
     - out
     - 1
     - west
     - M4
     - y = 22.764
   * - ``range_data[63:0]``
     - in
     - 64
     - north
     - M5
     - x = 2.412 to 18.828, bits interleaved
   * - ``range_valid``
     - in
     - 1
     - north
     - M5
     - x = 17.388
   * - ``range_ready``
     - out
     - 1
     - north
     - M5
     - x = 17.772
   * - ``tile_data[139:0]``
     - in
     - 140
     - north
     - M5
     - x = 25.260 to 202.572, bit 0 lowest
   * - ``tile_valid``
     - in
     - 1
     - north
     - M5
     - x = 81.516
   * - ``tile_ready``
     - out
     - 1
     - north
     - M5
     - x = 81.612
   * - ``scan_in[15:0]``
     - in
     - 16
     - south
     - M5
     - x = 2.220 to 191.436, bits interleaved
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - x = 2.892
   * - ``scan_out[15:0]``
     - out
     - 16
     - south
     - M5
     - x = 15.660 to 191.340, bits interleaved
   * - ``ring_in_data[15:0]``
     - in
     - 16
     - south
     - M5
     - x = 52.908 to 56.076, bits interleaved
   * - ``ring_out_data[15:0]``
     - out
     - 16
     - south
     - M5
     - x = 53.004 to 56.364, bits interleaved
   * - ``ring_out_valid``
     - out
     - 1
     - south
     - M5
     - x = 53.580
   * - ``ring_in_valid``
     - in
     - 1
     - south
     - M5
     - x = 55.116
   * - ``ring_rst_n``
     - in
     - 1
     - south
     - M5
     - x = 55.596
   * - ``ring_clk``
     - in
     - 1
     - south
     - M5
     - x = 56.460
   * - ``test_mode``
     - in
     - 1
     - south
     - M5
     - x = 66.924

The supply pins are ``VDD`` and ``VSS``, vertical straps on M9 from
y = 2.151 to 157.959 um: 37 ``VDD`` straps from x = 6.76 um and 38 ``VSS``
straps from x = 4.06 um, each 1.6 um wide and 5.4 um apart within its rail,
the rails interleaved as on the base. With bumps of 16 um, 50 um apart on
each rail, the feed points are in ``signoff/rce_compact.bumps.toml``
(180 on ``VDD``, 180 on ``VSS``), written from the derivative's floorplan by
``make compact-bumps`` and checked against it by ``make compact-bumps-check``.
The drop limit is the base's, 2% of the supply on each rail at SS with the
SRAMs at 3 and 2 mW. Sign-off of compact-5's closed database read 1.45%
(9.15 mV) on ``VDD``, worst at (2.565, 156.87) um in the north-west corner,
and 0.61% (3.85 mV) on ``VSS``, worst at the SRAM of bank 7.

Its hand-off files are those of the table below, written by ``make views
VARIANT=compact`` into ``build/views/compact/`` and timed with the updated
kit's views on sign-off's extraction. Built on compact-5's closed database,
they read setup +16.3, +195.0 and +273.4 ps and hold +24.6, +16.4 and
+9.8 ps at SS, TT and FF in functional mode, and ``make views-check
VARIANT=compact`` read every view back (11 passed, and its three altered
abstracts failed as they must).

Hand-off files
--------------

``make views`` writes the views of the closed base into
``build/views/closed/`` and ``make views VARIANT=eco`` those of the ECO into
``build/views/eco/``, each with a ``README`` that lists the files with their sizes,
the worst slacks and the drop, and says where the parasitics and the drop
report came from.
``make views-check`` reads every view back. Its LEF check fails when a
routing layer leaves any part of the outline open outside the pins and their
spacing, or when an obstruction comes closer to a pin than that spacing.
``make views-check-fault`` shows that the LEF check fails on three altered
copies of the abstract: one with a pin removed, one whose obstructions stop
2.062 um short of the east edge, and one without the design rule widths.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``rce.gds``
     - routed layout, top cell ``rce``
   * - ``rce.lef``
     - abstract with pins, supply straps and obstructions
   * - ``rce.v``
     - netlist without fill, decap, tap and endcap cells
   * - ``rce_phys.v``
     - netlist of all cells, with supply connections
   * - ``liberty/rce_CORNER.lib``, ``liberty/rce_CORNER_min.lib``
     - timing models of SS, TT and FF
   * - ``spef/rce_CORNER.spef``
     - extracted parasitics, equal at the three corners because ASAP7 has one
       set of rules
   * - ``sdc/rce_MODE_CORNER.sdc``
     - standalone constraints of the functional and shift modes at each corner
   * - ``timing/rce_MODE_CORNER.rpt``
     - setup and hold reports with the extracted parasitics
   * - ``ir/rce_VDD.rpt``, ``ir/rce_VSS.rpt``
     - static drop of each rail
   * - ``rce_pins.tsv``, ``rce_scan_chains.txt``
     - pin positions and scan chain order

The parasitics and the drop reports are sign-off's when its report names
the same database, as for both databases of release 1.0.1. Otherwise the views extract the database
with the kit's rules and solve the grid at the bump points of
``signoff/rce.bumps.toml`` with OpenSTA's default activity, and the
``README`` says so.

Open items
----------

Nothing is open at sign-off. These points are known:

* Setup at SS has 2.4 ps of margin on the base and 8.9 ps on the ECO.
* The port registers stand up to 24.4 ps (base) and 25.1 ps (ECO) from
  their clock's mean at FF, within the specification's 30 ps. The latest are
  tile-port registers ``arrival_word``, so a tile-port input has that much
  less of its budget.
* The worst hold is +9.0 ps (base) and +9.5 ps (ECO) at FF in both modes.
* The timing models carry no derate, and the hold of the outputs depends on
  reading the ``_min`` companion.
* The SRAM timing and power are the fakeram models' typical figures, so any
  figure that passes through an SRAM is an estimate, and so are the power
  and the drop.

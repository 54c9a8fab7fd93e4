Satinwood-RCE specification
===========================

Satinwood-RCE scores particle poses against a range scan. For each pose it
casts every beam of the current scan through a 512 x 512-cell occupancy
window, finds the cell where the beam stops, and adds the beam-model
log-likelihood of the measured range into the particle's score. The block is
one flat level, ``rce``, built for ASAP7 at 1.0 GHz.

The ports, the register ring and the outcome of every request that can meet
another are given in the Satinwood-RCE interface specification. This document
gives the algorithm with its exact arithmetic, the clocks and resets, the
micro-architecture, and the floorplan.

Operation
---------

You load a scan of up to 512 beams over the range port, a map of 2,048 tiles
over the tile port, and a configuration and trig table over the register ring.
You then send poses. Each pose becomes a particle, which holds one of four
contexts until its score leaves. For each beam of the particle's scan the
engine:

#. adds the beam angle to the pose heading and folds the sum into the first
   octant,
#. reads cosine, sine and secant from the trig table,
#. finds the endpoint at maximum range with two 16 x 16 multiplies and builds
   Bresenham parameters,
#. hands them to the next free marcher, which steps one cell a cycle through
   the held 16 x 8-cell tile and fetches the next tile from the grid banks when
   it leaves the current one,
#. scores the stopping distance against the measured range in a pipelined
   scorer, and adds the result into the particle's accumulator.

When every beam of a particle has been scored, the score leaves on the score
port, in pose order.

Number formats
--------------

All values are unsigned unless stated. ``Qm.n`` is a fixed-point value with
``m`` integer and ``n`` fractional bits. Distances are in cells of the
occupancy grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Format
     - Notes
   * - pose x, y; map origin x, y
     - 16
     - Q12.4 cells
     - world coordinates
   * - heading, beam angle
     - 16
     - binary angle
     - 65,536 units per turn, counter-clockwise from +x
   * - measured range z
     - 15
     - Q11.4 cells
     - extended to 16 bits with a zero
   * - maximum range ``RANGE_MAX``
     - 16
     - Q12.4 cells
     - at most 4,095 cells
   * - cosine, sine
     - 16
     - Q1.15
     - ``0x8000`` is 1.0
   * - secant
     - 16
     - Q2.14
     - ``0x4000`` is 1.0
   * - weights ``W_HIT``, ``W_SHORT``, ``W_MAX``, ``W_RAND``
     - 16
     - Q0.16
     -
   * - ``K_HIT``
     - 16
     - Q4.12
     - 1 / (2 sigma\ :sup:`2` ln 2), per square cell
   * - ``LAMBDA_SHORT``
     - 16
     - Q0.16
     - lambda / ln 2, per cell
   * - beam log-likelihood, particle score
     - 32
     - signed Q16.16
     - base-2 logarithm

The beam model uses base-2 exponentials throughout, so that ``K_HIT`` and
``LAMBDA_SHORT`` carry the factor 1 / ln 2 and the score is a base-2 log.
Software folds the normalizing constants of each term into its weight.

Window and tiles
----------------

The window starts at the map origin (``ORIGIN_X``, ``ORIGIN_Y``). A pose's
window-relative position is ``rx = x - ORIGIN_X`` and ``ry = y - ORIGIN_Y``,
each as a signed 17-bit difference. Its start cell is ``sx = rx >>> 4`` and
``sy = ry >>> 4`` (arithmetic shift, so the fraction is dropped toward minus
infinity). A cell ``(cx, cy)`` is inside the window when both lie in 0 to 511.

The window is 32 tiles across and 64 tiles down. A tile is 16 cells wide and
8 cells high.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - tile of cell ``(cx, cy)``
     - ``tx = cx[8:4]``, ``ty = cy[8:3]``
   * - tile index (11 bits)
     - ``{ty[5:0], tx[4:0]}``
   * - bit of the cell in its tile word
     - ``16 * cy[2:0] + cx[3:0]``; 1 is occupied
   * - bank of tile ``(tx, ty)``
     - ``(tx + 3 * ty) mod 8``
   * - address in that bank
     - ``{ty[5:0], tx[4:3]}``

Horizontal, vertical and both diagonal neighbours of a tile lie in different
banks, so a marcher that crosses a tile corner never waits on itself, and
marchers on neighbouring beams spread over the banks.

Beam setup
----------

Direction and octant
~~~~~~~~~~~~~~~~~~~~

For beam angle ``a`` and heading ``h`` the direction is
``theta = (h + a) mod 65536``. Its octant is ``o = theta[15:13]`` and the angle
within the octant is ``theta[12:0]``. The folded angle is ``phi =
theta[12:0]`` for even octants and ``phi = ~theta[12:0]`` (that is, 8,191 minus
it) for odd ones. The trig-table index is ``phi[12:5]``.

.. list-table::
   :header-rows: 1

   * - Octant
     - Major axis
     - x step
     - y step
   * - 0
     - x
     - +1
     - +1
   * - 1
     - y
     - +1
     - +1
   * - 2
     - y
     - -1
     - +1
   * - 3
     - x
     - -1
     - +1
   * - 4
     - x
     - -1
     - -1
   * - 5
     - y
     - -1
     - -1
   * - 6
     - y
     - +1
     - -1
   * - 7
     - x
     - +1
     - -1

Trig table
~~~~~~~~~~

The table holds 256 words of 64 bits. Entry ``i`` describes the angle at the
centre of its interval, ``alpha = (i + 0.5) * 45 / 256`` degrees. Software
loads it over the register ring, so the engine uses whatever values it holds.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Expected content
   * - 15:0
     - ``cos``
     - ``round(32768 * cos(alpha))``, Q1.15
   * - 31:16
     - ``sin``
     - ``round(32768 * sin(alpha))``, Q1.15
   * - 47:32
     - ``sec``
     - ``round(16384 / cos(alpha))``, Q2.14
   * - 63:48
     - unused
     - ignored

For example entry 0 holds cosine ``0x8000``, sine ``0x0032`` and secant
``0x4000``, and entry 255 holds ``0x5AA6``, ``0x5A5F`` and ``0x5A5F``.

Endpoint and Bresenham parameters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The major and minor distances to maximum range, in whole cells, are

::

   N = (RANGE_MAX * cos + 2^18) >> 19
   M = (RANGE_MAX * sin + 2^18) >> 19,  then M = min(M, N)

Each product is 32 bits wide. ``N`` is at most 4,095 and fits 13 bits.

The marcher walks ``N`` steps along the major axis from the start cell. The
error term starts at ``D = 2M - N`` and each step is:

::

   major += major step
   if D > 0:  minor += minor step;  D += 2M - 2N
   else:      D += 2M

For ``N = 4`` and ``M = 2`` in octant 0 from (0, 0) the cells are (1, 0),
(2, 1), (3, 1) and (4, 2).

Marching and outcome
--------------------

A marcher reports a step count ``K`` and an outcome, *hit* or *max*:

#. A start cell outside the window gives *max* with ``K = 0``, and no tile is
   fetched.
#. An occupied start cell gives *hit* with ``K = 0``.
#. Step ``i`` (1 to ``N``) that leaves the window gives *max*.
#. Step ``i`` that lands on an occupied cell gives *hit* with ``K = i``.
#. ``N`` steps without a hit give *max* with ``K = N``.

Every step takes one cycle. A step that leaves the held tile stalls the
marcher until the next tile arrives.

Scoring
-------

The scorer takes one beam a cycle. For a beam with measured range ``z``,
secant ``sec`` and outcome ``(K, hit or max)`` under a configuration bank:

Expected range
~~~~~~~~~~~~~~

::

   zexp = min((K * sec + 512) >> 10, 65535)   for a hit
   zexp = RANGE_MAX                             for max

Both are in Q12.4 cells.

Terms
~~~~~

::

   d      = z - zexp                              signed 17 bits
   a      = min(|d|, 65535)                       Q12.4
   sq     = min((a * a) >> 4, 65535)              Q12.4 square cells
   t_hit  = min((sq * K_HIT) >> 8, 8191)          Q5.8
   t_sh   = min((z * LAMBDA_SHORT) >> 12, 8191)   Q5.8
   T_hit   = W_HIT * exp2n(t_hit)                 Q1.31
   T_short = z < zexp ? W_SHORT * exp2n(t_sh) : 0 Q1.31
   T_max   = z >= RANGE_MAX ? W_MAX << 15 : 0     Q1.31
   T_rand  = W_RAND << 15                         Q1.31
   p       = T_hit + T_short + T_max + T_rand     33 bits, Q2.31

A measured range is at most 0x7FFF, so ``T_max`` is 0 for every beam while
``RANGE_MAX`` is above 0x7FFF.

``exp2n(t)`` is 2\ :sup:`-t` in Q1.15 for ``t`` in Q5.8. With ``n = t[12:8]``,
``s = t[7:5]`` and ``u = t[4:0]``:

::

   m       = EB[s] - ((ES[s] * u) >> 5)
   exp2n   = m >> n

``log2fx(p)`` is log\ :sub:`2`\ (p / 2\ :sup:`31`) in signed Q16.16. For
``p = 0`` it is ``0xFFE00000`` (minus 32). Otherwise, with ``k`` the position
of the leading one of ``p`` (0 to 32), ``f = ((p << 16) >> k) & 0xFFFF`` (the
16 bits that follow the leading one, with zeros shifted in where ``k < 16``),
``s = f[15:13]`` and ``u = f[12:0]``:

::

   lg      = LB[s] + ((LS[s] * u) >> 13)
   log2fx  = ((k - 31) << 16) + lg

The beam's log-likelihood is ``log2fx(p)``. It is added into the particle's
32-bit accumulator, which wraps.

Segment tables
~~~~~~~~~~~~~~

Each table has eight segments. ``EB`` is ``round(32768 * 2^(-s/8))`` and
``LB`` is ``round(65536 * log2(1 + s/8))``; each slope is the difference to
the next segment's base.

.. list-table::
   :header-rows: 1

   * - s
     - EB
     - ES
     - LB
     - LS
   * - 0
     - 32768
     - 2720
     - 0
     - 11136
   * - 1
     - 30048
     - 2494
     - 11136
     - 9962
   * - 2
     - 27554
     - 2286
     - 21098
     - 9011
   * - 3
     - 25268
     - 2098
     - 30109
     - 8227
   * - 4
     - 23170
     - 1923
     - 38336
     - 7568
   * - 5
     - 21247
     - 1763
     - 45904
     - 7007
   * - 6
     - 19484
     - 1617
     - 52911
     - 6523
   * - 7
     - 17867
     - 1483
     - 59434
     - 6102

The largest error of ``exp2n`` against 2\ :sup:`-t` is 0.1% and that of ``lg``
0.0025 in log\ :sub:`2` units, far below the model's own error.

Particles, scans and configuration
----------------------------------

Contexts
~~~~~~~~

Four contexts hold particles in flight. A context is taken when its pose
starts and given back when its score transfers. It records the pose, the scan
buffer and the configuration bank in force when the pose started, so that a
later scan hand-over or commit does not reach it. Scores leave in the order in
which the poses arrived.

A pose starts when all of these hold: a context is free, the core holds a
configuration, no trig-table write waits, no barrier tile write waits for it,
and, for a pose with its new-scan bit, a completed scan waits in the back
buffer. Poses start in the order in which they transfer.

Scan buffers
~~~~~~~~~~~~

Two 256 x 64 buffers hold a scan each, two beams a word. One is the front
buffer, which poses use; the other is the back buffer, which the range port
fills. After reset the front buffer holds an empty scan, so that a particle
started on it scores 0 without casting a beam, and the back buffer is empty.
A scan ends at the first beam whose end mark is set, or at beam 511. A pose
with its new-scan bit swaps the two buffers when the back buffer holds a
completed scan, and waits otherwise.

Configuration banks
~~~~~~~~~~~~~~~~~~~

The core keeps two banks of the configuration registers (``ORIGIN_X`` to
``W_RAND``). A commit on the ring is written into the bank that is not
current, once no particle in flight uses that bank, and that bank then becomes
current. Particles that start afterwards use it. The ring's busy bit stays set
until the bank is current, so software that waits for busy to clear after a
commit knows that every later pose is scored with the new configuration.

Moving the window needs a drain: stop sending poses, wait for every score,
write the tiles with the barrier bit set on the last tile word, commit the new
origin, wait for busy to clear, and resume. The barrier is needed because a
plain tile write can land after busy has cleared.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Figure
   * - ``clk``
     - core clock
     - 1.0 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - register-ring clock, asynchronous to ``clk``
     - 10 ns in both modes
   * - ``rst_n``
     - core reset, active low
     - sampled by a two-flop synchronizer on ``clk``
   * - ``ring_rst_n``
     - ring reset, active low
     - sampled by a two-flop synchronizer on ``ring_clk``
   * - ``func``
     - functional mode
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - scan shift mode
     - ``scan_en`` = 1, ``test_mode`` = 1

Both resets are synchronized on assertion and on release, so that every
register, ready output and SRAM control changes on a clock edge of its own
domain. Every flip-flop outside the synchronizers has a synchronous reset or
none, since no ASAP7 scan flop has an asynchronous reset. Each clock gate's
enable is ORed with its domain's reset, so that gated registers see clock
edges while the reset is held.

A reset must be held for at least 80 ns (8 ``ring_clk`` periods). The
synchronizer adds two cycles of its clock to each edge and the longest internal
clear takes one more, which is 3 ``ring_clk`` periods for the ring. A request
or acknowledge level that the reset drops is seen in the other domain within
3 ``ring_clk`` periods, so 8 periods leave a margin of 2.

Configurations and trig writes cross from ``ring_clk`` to ``clk`` by a
four-phase handshake. The ring raises a request level and holds its data
unchanged, the core samples the data only once the synchronized request is
high and then raises its acknowledge, and the ring lowers the request when it
sees the acknowledge. Levels, unlike toggles, keep their meaning when one side
is reset alone: a request that is pending during a core reset is applied after
the release, and a ring reset simply drops the request.

A reset of one domain leaves the other running. The outcome of each reset is
given in the interface specification.

Micro-architecture
------------------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``rce``
     - top: ports, reset synchronizers, clock gates, units; parameter
       ``MARCHERS``
   * - ``rce_pose_in``
     - pose skid buffer, start conditions, context table
   * - ``rce_range_buffer``
     - range port, the two scan buffers, hand-over at a new-scan pose
   * - ``rce_beam_setup``
     - beam words, direction, trig read, endpoint, Bresenham parameters,
       launch to a free marcher
   * - ``rce_marcher``
     - one held tile, one cell a cycle, tile fetch, outcome
   * - ``rce_bank_xbar``
     - per-bank round-robin arbiters, bank input and output registers,
       128-bit return path to each marcher
   * - ``rce_grid_banks``
     - the eight bank wrappers, tile-write port and barrier ordering
   * - ``rce_scorer``
     - the scoring pipeline, one beam a cycle
   * - ``rce_score_out``
     - per-context accumulators and the in-order score port
   * - ``rce_ring_node``
     - ring framing and registers on ``ring_clk``
   * - ``rce_config_sync``
     - configuration and trig transfers into ``clk``, the two banks
   * - ``rce_sync``, ``rce_reset_sync``, ``rce_clock_gate``,
       ``rce_sram_256x128``, ``rce_sram_256x64``
     - wrappers for synchronizers, reset synchronizers, the ICG cell and the
       SRAM macros

Tile fetch
~~~~~~~~~~

A fetch takes four stall cycles without contention. The marcher registers the
request, arbitration writes the bank's registered inputs, the macro reads,
the bank output register takes the word in the cycle after the read, and the
return multiplexer writes the marcher's tile register, from which the next
step runs. The requirement bounds the stall at 5 cycles. A bank serves one
access a cycle. Its arbiter rotates priority among the marchers and the tile
writer, so a requester waits at most ``MARCHERS`` grants.

Throughput
~~~~~~~~~~

The reference workload is one particle of 60 beams sent to an idle engine
from the window's centre. The beams are spaced evenly over the turn, each
offset by up to 255 of the 65,536 angle steps, and the map's cells are
occupied at random at 3 per mille. ``RANGE_MAX`` is set so that the beams
average 64 cells, so each beam ends at an occupied cell or at the maximum
range. The particle's cycles are counted from its pose transfer to
``score_valid``. The sustained rate, at least 0.5 cell steps per marcher per
cycle, is measured on 40 poses over the same scan and map, offered back to
back, each within 4 cells of the centre at a random heading. It is their cell
steps divided by ``MARCHERS`` and by the cycles from the first pose transfer
to the last ``score_valid``.

A 60-beam particle of 64 cells a beam is 3,840 steps. Over 0 to 45 degrees a
64-cell beam crosses about 8.65 tile edges on average, so with its start tile
it makes about 9.65 fetches, which add about 39 stall cycles to its 64 steps.
A marcher then runs at about 0.62 steps a cycle, and eight marchers score such
a particle in about 860 cycles on an idle engine, against the requirement of
under 1,000. Six marchers would take about 1,050 and seven about 1,000,
so ``MARCHERS`` is 8 to 10.

Floorplan
---------

The outline is a rectangle at 1.4 : 1 (width to height) with 56% starting
utilization, counted as standard cells and macros over the core area. The
eleven macros take 13,343 um\ :sup:`2` and the synthesized netlist of the
frozen RTL 6,868 um\ :sup:`2` of standard cells, so 56% gives a core of
224.802 x 160.650 um (36,114 um\ :sup:`2`). With a 2.16 um margin on each side
the die is 229.122 x 164.970 um, 37,798 um\ :sup:`2`. This outline is fixed.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that the README names as the freeze commit.
A later change to ``rtl/`` needs a reason from a report, a review or a failing
test, and its commit message names it. The outline above stays fixed through
such changes unless the change itself is about area.

The macros stand in one row under a 5.4 um strip of rows along the north
edge. From west to east: the two range buffers stacked as one column (R180,
pins east), a pin channel, then the eight grid banks as four facing pairs. In
each pair the west bank is R180 and the east bank MX, so both pin edges face a
shared channel, and their clock and control pins sit at the channel's south
mouth. The pairs stand back to back, and the east bank of the last pair is
flush with the core's east edge. The nine macro widths take 150.48 um of the
224.802 um core, so each of the five channels is 14.86 um wide, which leaves
no pocket beside the row. The trig table stands on the west edge under the
range column (R180, pins east), facing beam setup. The three macros of the
west column stand 0.48 um (ten M4 tracks) apart: each one's top pin lies
0.048 um under its edge, and against an abutting macro the wire on that pin
breaks M4 spacing to the obstruction above. Channels are placement
blockages up to the macro tops, and the channel mouths keep room for the SRAM
inputs' hold buffers (about 50 ps at each pin).

The north strip holds the first registers of the load ports under their pins:
the 140 tile registers on two rows over the grid banks and the 64 range
registers on four rows of 16 over the range column and the first channel. Their
pins therefore reach a register through a short wire, and only register
outputs cross the macro row. Of the strip's 20 rows, the 1 um row halo above
the macros removes four, and the remaining 16 (971 um\ :sup:`2`) hold the
registers at under a tenth of their area, with the ports' hold buffers beside
them. The input registers are clocked up to 15 ps ahead of the mean arrival,
within the 30 ps allowed, because their ports' minimum input delay is zero. The channel blockages reach up to the first row above that halo, so no
short row is left over a channel. One M6 pair of the core grid runs through the
strip (VSS at y = 161.3 um and VDD at 161.7 um on the die), so the strip's M5
straps reach the upper grid.

Logic fills the band to the south: pose input and beam setup on the west beside
the three small macros, the marchers in a row under the banks, the scorer and
score output in the south-west beside the score port, and the ring node in the
south centre by its pins. Each bank's 128 output registers are placed as a
block at the mouth of its channel, on every other row of 16 registers, before
global placement, so that each output clock gate serves a compact group and
the return path leaves each bank as a bus along the band. The arbiters follow
them by placement.

Signals use M1 to M7. M8 and M9 carry power only. The grid has M1 and M2
rails, M5 straps 0.216 um wide and M6 straps every 5.4 um, M7 straps every
10.8 um, and an M8 and M9 mesh of 1.6 um straps every 5.4 um, with M5 straps
over each macro's M4 supply pins. The macro grid's halo is 0.5 um below each
macro, so that the core M5 straps reach the ground rail of the row under it.
The static drop budget is 2% of the supply on each rail at SS, with 3 mW per
256 x 128 macro and 2 mW per 256 x 64 macro, fed at flip-chip bumps: each rail
has 16 um bumps 50 um apart, the two arrays a quarter pitch either side of the
die centre.

The clock tree starts at ``clk`` on the west edge, with wires estimated on M5.
Before the tree is built, each clock gate is cloned for every group of at most
24 nearby leaves, and each copy stands at the centre of its group. The tree
builder balances the gates as a tree of their own against the register tree,
so a gate that drives its leaves almost directly keeps the insertion delay of
both near that of the register tree alone. Each SRAM clock pin has a clock buffer of its own at the mouth of its pin
channel, fed from the net above the nearest ungated register leaf (a leaf
whose net reaches ``clk`` through clock buffers alone), so that the SRAM is
clocked with its registers and its pin sees a short wire (design review R7).
Registers on port paths arrive within 30 ps of the mean arrival of their
clock; the flow moves those further off toward it after the tree is built.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative is the same block on a smaller die: at most
34,000 um\ :sup:`2`, a rectangle between 1.2 : 1 and 1.6 : 1, with the pin
edges, ports, clocks, modes, constraints, layers, Vt mix and drop budget of
the base. You build it as flow variant ``compact`` with
``flow/config_compact.mk`` into ``build/compact`` (``make compact-synth``,
``compact-floorplan``, ``compact-place`` and so on). It is built on the
updated kit from synthesis on: every stage reads the kit's Liberty, layer RC
and extraction rules under ``build/kit`` (``make kit-update``), and the
banned cells are on the flow's dont-use list as well as marked in the
Liberty, so none is ever mapped.

At 64% starting utilization and 1.3 : 1 the core is 202.662 x 155.790 um
and the die 206.982 x 160.110 um (33,140 um\ :sup:`2`, 12.3% under the
base). The macro row, the west column with the trig table under the range
buffers, the north strip and the pin edges are those of the base.

The pin channels are sized from the base's global route (``make
channel-usage`` on its ``5_1_grt.odb``). At the busiest mouth, that of banks
2 and 3, 451 routes cross the 14.86 um channel on M3, M5 and M7, against the
router's capacity of 61.7 tracks per um. The return path of a pair takes 250
to 260 routes in its channel, and in the two middle pairs about 100 more of
its nets run over the macros. If all of them come down into the channel, 551
routes at 90% of the capacity need 9.9 um, so a bank channel must be at
least 10.0 um wide. The west channel faces the range buffers alone, whose
busiest cut carried 248 routes (4.5 um at 90%), and is 6.0 um wide. The four
bank channels share the rest of the width, 11.54 um each, and are filled to
77% at most.

The west column ends 23.4 um above the core's south edge, which leaves
21.4 um of west edge for the pose, score, ``clk`` and ``rst_n`` pins
(26.3 um on the base). The outline check needs a core at least 146 um tall
for the column. A shallower core would take the trig table into the macro
row, east of the range column and mirrored so that its pins face the range
buffers' across the west channel (``TRIG_TABLE_IN_ROW``); that row needs a
core at least 216 um wide.

The logic band is 66.4 um tall against the base's 71.2 um and holds the
cells at 55% of its free area against 45%. The placement density follows
that utilization with a tenth of the free room above it
(``PLACE_DENSITY_LB_ADDON``), so the cells spread over the whole band, the
south-east corner included. The three outlines that were tried are
compared in the run record compact-trial-3.

The floorplan check holds the derivative to a die of at most
34,000 um\ :sup:`2`, an aspect within 1.2 to 1.6 and within 0.01 of its
setting, a starting utilization within 1% of its setting and a setting of
63% to 65%, a west channel of at least 6.0 um, bank channels of at least
10.0 um and equal, and the trig table where ``TRIG_TABLE_IN_ROW`` puts it.

Scan
----

Full scan: 15 chains on ``clk`` and one on ``ring_clk``, balanced within 10%
and stitched by location after global placement. Synchronizer and reset
synchronizer flops are not scanned. Clock gates take ``test_mode`` on their
test enable.

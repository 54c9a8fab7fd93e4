Compact-3: the derivative routed, and its closure ECO
=====================================================

The build folder of compact-2 (clean checkout of c326d99), taken on from its
global route once the release build of 1.0.1 had finished routing::

   make signoff-compact NUM_CORES=7

It started again at 19:51 UTC, beside the release build's last sign-off
and the ``--release`` runs (eight and two times four threads), so at seven
threads. Because the route ran at seven threads, this build is not the
derivative's release build, which has to be one ``make signoff-compact``
from a clean checkout at a pinned thread count.

Detailed route
--------------

2 h 03 min at seven threads, 23.9 GB at its peak (the flow's log), and
clean::

   Number of violations = 21182     (iteration 0)
   Number of violations = 4173      (1)
   Number of violations = 3335      (2)
   Number of violations = 168       (3)
   Number of violations = 6         (4)
   Number of violations = 10        (5, guides tiles)
   Number of violations = 6         (6, guides tiles)
   Number of violations = 0         (7, stubborn tiles)

Violations on the routed database, before the closure ECO
-----------------------------------------------------------

The closure ECO (``compact-closure``) times the routed database on its own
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
     - -74.3
     - +15.7
     - +171.0
     - -12.2 (43 endpoints under 10 ps)
     - +259.7
     - -41.0 (268 endpoints under 10 ps)
   * - shift
     - +707.4
     - +15.7
     - +798.5
     - -12.2 (43)
     - +851.0
     - -41.0 (271)

By class: setup at SS (-74.3 ps), hold at TT and FF in both modes (down to
-41.0 ps; 3 of the 271 shift endpoints are shift-only), and the port
registers, which stand up to 124.8 ps from their clock's mean with 26
groups beyond 25 ps, against the specification's 30 ps. The base's routed
database started its closure at -47.2 ps of setup and 30.8 ps on the port
registers, so the derivative's tree is the class that differs most.

Closure ECO
-----------

After its first repair round: setup +11.3 / +188.9 / +272.6 ps and hold
+20.4 / +15.4 / +8.9 ps at SS / TT / FF, with 3 shift-hold buffers. The
port-register step moved 26 early groups behind buffers of their own and
resized 20 tree buffers above the late ones, and left the worst register at
87.0 ps from the mean (124.8 before): a whole branch of the tree
(``clkbuf_5_2_0_clk_regs`` and the leaves below it) is late, which the
step's resizing of single buffers cannot bring back.

The tree was already off after the clock-tree step. Its port-register step
(``flow/port_skew.tcl``, in the flow's log) ended worse than it began on the
derivative, where on the base it ended level::

   port_skew: clk slow: port registers at most 55.1 ps from the mean before (u_grid_banks.arrival_word\[126\]$_DFF_P_), 83.0 ps after (u_score_out.score_data\[35\]$_DFFE_PP_)
   port_skew: clk fast: port registers at most 51.1 ps from the mean before (u_grid_banks.arrival_word\[126\]$_DFF_P_), 62.1 ps after (u_score_out.score_data\[35\]$_DFFE_PP_)
   port_skew: WARNING port registers remain more than 30 ps from the mean

On the base the same lines read 52.6 ps before and after at the fast
corner. The step judges each group of late or early registers by its own
registers alone, so a move that loads a shared tree net can push other port
registers away from the mean; on the derivative the worst register after
it is a score-output register on the west edge, where before it was a
tile-port register. Judging each move by the worst offset of all the
clock's port registers, as the closure's step does, is the first change to
try, with the score-output registers' leaves the first place to look.

After its second and last repair round, on the repaired placement before
routing (ps)::

   eco:   SS setup     11.3 ps  hold     20.4 ps
   eco:   TT setup    188.9 ps  hold     15.4 ps
   eco:   FF setup    272.6 ps  hold     10.0 ps
   eco:   shift SS setup    707.4 ps  hold     20.4 ps  0 hold endpoints under 10 ps
   eco:   shift TT setup    798.5 ps  hold     15.4 ps  0 hold endpoints under 10 ps
   eco:   shift FF setup    851.0 ps  hold     10.0 ps  0 hold endpoints under 10 ps
   eco: 431 instances changed (388 added, 0 removed, 43 resized, 0 moved)
   eco: wires removed from 1368 of 2256 touched nets

The base's closure changed 135 instances. The derivative's log reports 357
and 6 hold buffers inserted in the two rounds (for 259 and then 6 failing
endpoints) and 4 shift-hold buffers, so most of the added cells answer the
FF hold misses of the routed database. The log's other insertions (3 slew,
7 setup and 26 port-register buffers) bring the sum to 403, against the
stage's own count of 388 added instances; the difference was not traced. The
router then routed the touched nets in 28 minutes, in one attempt, with 0
violations left. Timed on its own extraction, the result failed hold in
both modes at every corner, and the stage stopped as it must::

   eco:   func  SS setup    -74.3 ->    -11.9   hold     15.7 ->    -50.4
   eco:   func  TT setup    171.0 ->    173.1   hold    -12.2 ->    -65.2
   eco:   func  FF setup    259.7 ->    248.3   hold    -41.0 ->    -74.8

The worst hold path at SS runs between two score accumulator registers on
neighbouring leaves under ``clkbuf_5_2_0_clk_regs``, the buffer that the
port-register step had raised to ``BUFx16f``: the launching leaf's buffer
takes 35.9 ps and the capturing leaf's ``clkbuf_leaf_315_clk_regs`` 138.3 ps,
with 118.8 fF on the branch net at SS. The routed branch net is the first
thing to read in the next run: the step's resizing, the branch's wire after
the ECO's route and the late branch of the tree look like one problem,
whose cause is the clock-tree step's port-register moves above.

The build went on through its remaining steps and closed with
``2 passed, 8 failed`` at 23:03 UTC: the route (``compact-finish``) and the
bump check (``compact-bumps-check``, the committed feed points equal those
written from this floorplan) passed; the closure failed as above, and the
sign-off and the checks that need the closed database failed for want of
it.

Not done
--------

- A closure that ends with both modes met: this one stopped on hold after
  its route, as above. The sign-off, the project's checks and the views. The port registers will
  fail sign-off's 50 ps bar as they stand; their cause is in the clock tree
  of the derivative's floorplan, built by the flow's clock-tree step, and
  has to be fixed there rather than by the closure.

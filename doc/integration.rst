Satinwood-RCE integration notes
===============================

These notes are for you if you place ``rce`` in the SoC. The ports and their
behaviour are in the interface specification, and the arithmetic in the
specification.

Clocks
------

``clk`` runs at 1.0 GHz in functional mode and is fed on the west edge.
``ring_clk`` runs at 100 MHz, is asynchronous to ``clk``, and is fed on the
south edge. In scan shift both run at 100 MHz. Every crossing between the two
domains is inside the block: two-flop synchronizers on request and
acknowledge levels, with the data held by the sending side. The block's SDC
bounds these paths to one ``clk`` period and removes their hold checks, so you
need no constraint of your own between the two clocks inside ``rce``.

Port budgets
------------

The block is closed against these external delays, counted from the mean
clock arrival at the block's port registers:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (max)
     - Driver
     - Load
   * - ``pose_*``, ``score_*``
     - ``clk``
     - 400 ps
     - ``BUFx2_ASAP7_75t_R``
     - 5 fF
   * - ``range_*``, ``tile_*``
     - ``clk``
     - 450 ps
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5 ns
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF
   * - every data port in scan shift
     - both
     - 5 ns
     - ``BUFx2_ASAP7_75t_R``
     - 10 fF

The minimum delays are 0. The clock tree is built to bring the registers on
port paths within 30 ps of their mean arrival. Every valid and ready is registered on
both sides, and no combinational path runs from an input port to an output
port, so you can abut the block to the localization core without retiming.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and may change at any time. Each
passes through a two-flop synchronizer of its own domain, on assertion and on
release, so drive them from any reset source without synchronizing them
yourself. Hold each for at least 80 ns. The outcome of each reset alone and of
both is given in the interface specification.

Modes and test
--------------

Hold ``scan_en`` and ``test_mode`` at 0 in functional mode. In scan shift
hold both at 1. Chains 0 to 14 (``scan_in[14:0]`` to ``scan_out[14:0]``) are
clocked by ``clk`` and chain 15 by ``ring_clk``. The synchronizer flops are
not on any chain. ``test_mode`` opens every clock gate.

Layout
------

The block is a rectangle at 1.4 : 1 with its pins on three edges: pose, score,
``clk`` and ``rst_n`` on the west, range and tile load on the north, ring,
test and ``ring_clk`` on the south. Signals use M1 to M7. M8 and M9 carry
power and are the block's supply pins: bring the SoC's bump straps to them.
The static drop budget of the block is 2% of the supply on each rail at SS,
with the macros at 3 mW per 256 x 128 and 2 mW per 256 x 64. The drop of the
SoC's own grid above the block comes on top of it.

Software
--------

Load the trig table and commit a configuration before the first pose, and
wait for the busy bit to clear after each commit or trig write (see the
software sequence of the interface specification). Until a configuration is
committed after a core reset, poses wait at the port.

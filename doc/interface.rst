Satinwood-RCE interface specification
=====================================

This document gives what you see at the ports and registers of ``rce``: the
ports and their words, the register ring, and the outcome, or the freedom of
order, wherever two requests meet on one address or resource. The algorithm
and its arithmetic are in the Satinwood-RCE specification.

Ports
-----

Every valid/ready port transfers a word in a cycle in which both valid and
ready are high at the rising edge of ``clk``. Each port is registered inside
the block on valid, ready and data, and no combinational path runs from an
input port to an output port. An output valid, once high, stays high with its
data unchanged until the transfer.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, active low
   * - ``pose_valid``, ``pose_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - pose handshake
   * - ``pose_data``
     - in
     - 64
     - ``clk``
     - west
     - pose word
   * - ``score_valid``, ``score_ready``
     - out, in
     - 1
     - ``clk``
     - west
     - score handshake
   * - ``score_data``
     - out
     - 48
     - ``clk``
     - west
     - score word
   * - ``range_valid``, ``range_ready``
     - in, out
     - 1
     - ``clk``
     - north
     - range-load handshake
   * - ``range_data``
     - in
     - 64
     - ``clk``
     - north
     - two beams
   * - ``tile_valid``, ``tile_ready``
     - in, out
     - 1
     - ``clk``
     - north
     - tile-write handshake
   * - ``tile_data``
     - in
     - 140
     - ``clk``
     - north
     - tile word
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - register-ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - south
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - south
     - ring words to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - south
     - scan shift enable, test mode (clock-gate test enable)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     -
     - south
     - scan chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``

Outside reset, ``pose_ready`` is low only while two poses wait to start. The
block holds these two in addition to the particles in its four contexts.

In functional mode hold ``scan_en`` and ``test_mode`` at 0.

Words
~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - pose
     - 63
     - new scan: start this particle on the newest completed scan
   * -
     - 62:48
     - particle ID, returned with the score
   * -
     - 47:32
     - heading, binary angle
   * -
     - 31:16
     - y, Q12.4 cells
   * -
     - 15:0
     - x, Q12.4 cells
   * - score
     - 47:32
     - pose bits 63:48
   * -
     - 31:0
     - log-likelihood, signed Q16.16, base 2
   * - range
     - 63:32
     - beam 2k + 1 (ignored when beam 2k ends the scan)
   * -
     - 31:0
     - beam 2k
   * - beam
     - 31
     - end of scan
   * -
     - 30:16
     - measured range, Q11.4 cells
   * -
     - 15:0
     - beam angle, relative to the heading
   * - tile
     - 139
     - barrier
   * -
     - 138:128
     - tile index ``{ty, tx}``
   * -
     - 127:0
     - tile, bit ``16 * row + column`` for the cell at that row and column
       of the tile; 1 is occupied

Scan load
~~~~~~~~~

Range words fill the back buffer from its first beam. The scan ends at the
first beam with its end mark, or at beam 511, and is then complete: 1 to 512
beams. ``range_ready`` is low while the back buffer holds a completed scan that
no pose has taken, while a particle in flight still reads the back buffer, and
while the core is in reset. It is high otherwise. It is already low in the
cycle after the word that completes a scan.

Tile write
~~~~~~~~~~

A tile word writes the 16 x 8 cells of one tile. Without the barrier bit it is
written as soon as its bank is granted. With the barrier bit it waits until
every particle whose pose transferred before it, or in the same cycle, has
been scored, and no pose that transferred later starts until the write is
done. Tile words are written in the order in which they transfer, so a plain
word behind a waiting barrier word waits as well. ``tile_ready`` is low while
the core is in reset, and while the tile port's two-word buffer is full.

Register ring
-------------

The ring runs on ``ring_clk`` and has no back-pressure. Words travel in frames
of two valid words, a header and a data word, which need not be on adjacent
cycles. The first valid word after the ring's reset is a header. Each valid
input word gives at most one output word one cycle later.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 15:14
     - command: 0 write, 1 read, 2 read response, 3 reserved
   * - 13:8
     - hop count
   * - 7:0
     - register address

.. list-table::
   :header-rows: 1

   * - Frame arriving
     - Output
   * - response or reserved
     - passed on unchanged
   * - write or read, hop count not 0
     - passed on with the hop count one less
   * - write, hop count 0
     - register written with the data word; nothing is passed on
   * - read, hop count 0
     - a response frame: the header with command 2, then the register's value
       at the data word's cycle

Registers
~~~~~~~~~

All registers are 16 bits. Unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0x5243
     - block identifier
   * - 0x01
     - ``STATUS``
     - R, W
     - 0
     - bit 0 core ready, bit 1 busy, bit 2 committed, bit 3 refused
   * - 0x02
     - ``COMMIT``
     - W
     -
     - any write commits the staged configuration; reads 0
   * - 0x03
     - ``TRIG_INDEX``
     - R, W
     - 0
     - bits 7:0, trig-table entry to write; bits 15:8 read 0 and ignore
       writes
   * - 0x04 to 0x07
     - ``TRIG_DATA0`` to ``TRIG_DATA3``
     - R, W
     - 0
     - bits 15:0 to 63:48 of the trig word; a write to ``TRIG_DATA3``
       starts the entry's write
   * - 0x10
     - ``ORIGIN_X``
     - R, W
     - 0
     - window origin x, Q12.4 cells
   * - 0x11
     - ``ORIGIN_Y``
     - R, W
     - 0
     - window origin y, Q12.4 cells
   * - 0x12
     - ``RANGE_MAX``
     - R, W
     - 0
     - maximum range, Q12.4 cells, at most 0xFFF0
   * - 0x13
     - ``K_HIT``
     - R, W
     - 0
     - Q4.12
   * - 0x14
     - ``LAMBDA_SHORT``
     - R, W
     - 0
     - Q0.16
   * - 0x15 to 0x18
     - ``W_HIT``, ``W_SHORT``, ``W_MAX``, ``W_RAND``
     - R, W
     - 0
     - Q0.16
   * - 0x20 to 0x28
     - committed copies of 0x10 to 0x18
     - R
     - 0
     - the set last committed since the ring's reset

``STATUS`` bits:

* Core ready (bit 0) is high while the core is out of reset and holds a
  configuration. It reaches the ring through a synchronizer, so it lags the
  core by up to 3 ``ring_clk`` periods.
* Busy (bit 1) is high from a commit or trig-write until the core has applied
  it: the new bank is current, or the table entry is written. It clears up
  to 3 ``ring_clk`` periods after the core has applied the request.
* Committed (bit 2) is high once a commit has been accepted since the ring's
  reset.
* Refused (bit 3) is set when a write to ``COMMIT`` or ``TRIG_DATA3`` arrives
  while busy is high. That write has no effect, and ``TRIG_DATA3`` keeps its
  value. Any write to ``STATUS`` clears the bit.

The staged registers (0x03 to 0x07 and 0x10 to 0x18) can be written at any
time, except ``TRIG_DATA3`` while busy is high. A commit copies 0x10 to 0x18
into the committed set, which is held unchanged until the core has taken it.
A trig write holds the index and word in the same way.

Software sequence
~~~~~~~~~~~~~~~~~

#. After reset, write the trig table: for each entry write ``TRIG_INDEX`` and
   ``TRIG_DATA0`` to ``TRIG_DATA3``, and wait for busy to clear before the
   next entry.
#. Write the configuration registers, write ``COMMIT``, and wait for busy to
   clear.
#. Load tiles, with the barrier bit set on the last tile word, and a scan,
   then send poses. The first pose of each scan has its new-scan bit set.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Marchers and the tile writer on one bank in one cycle
     - One access a cycle. Priority rotates, starting after the last
       requester granted, so each waits at most ``MARCHERS`` grants. The
       order among them is free.
   * - Tile writes to one tile
     - Written in port order, so the last one stays.
   * - Plain tile write against a read of the same tile
     - The read returns either the old or the new tile, whole. A beam in
       flight can see either, and later fetches of that beam the same.
   * - Barrier tile write against poses
     - Poses that transferred before the tile word, or in its cycle, are
       scored with the old tile; later poses with the new.
   * - New-scan pose against range loading
     - The pose waits until the back buffer's scan is complete, then takes
       it. Loading of the other buffer waits until no particle reads it.
   * - Commit against particles in flight
     - Particles in flight keep the bank that they started with. The commit is
       applied once the non-current bank is free; poses that start after
       busy clears use it. A pose that starts while busy is high uses the old
       or the new bank; the order is free.
   * - Trig-table write against particles
     - The write waits until no particle is in flight, and no pose starts
       meanwhile. Poses that start after busy clears see the new entry.
   * - Commit or trig write while busy
     - Refused: no effect, and the refused bit is set.
   * - Score order
     - Scores leave in the order in which their poses transferred.
   * - Ring write and read of one register
     - In frame order.

Latency bounds
--------------

The order of events above is exact. Their timing is bounded by the figures
below, which a testbench can hold the block to. Each counts ``clk`` cycles from
the moment at which the stated conditions first hold.

.. list-table::
   :header-rows: 1

   * - Event
     - Bound
   * - a pose starts once its start conditions hold
     - 100 cycles
   * - a ring request (commit, resend or trig write) reaches the core's
       banks or table once the core may apply it
     - 40 cycles
   * - a plain tile write lands in its bank
     - 100 cycles
   * - a barrier tile write lands once every earlier particle has scored
     - 200 cycles
   * - ``range_ready`` follows any other change of its conditions
     - 16 cycles

Busy is low at every ring read in which no commit, resend or trig write is
pending, so a STATUS read on an idle ring returns busy 0.

Resets
------

Both resets are synchronized on assertion and release: a reset takes effect
two to three cycles of its domain's clock after the port changes. Hold each
for at least 80 ns. The two resets can be applied alone or together, in any
order. They act together when ``ring_rst_n`` is asserted first or the two
overlap by at least 40 ns. When ``rst_n`` is asserted first and the overlap is
shorter, the outcome is that of ``rst_n`` alone followed by ``ring_rst_n``
alone, so the core can keep the set committed before the resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core side (``clk``)
     - Ring side (``ring_clk``)
   * - ``rst_n`` alone
     - Contexts, buffers, counters, both configuration banks and the score
       port are cleared, and all ready and valid outputs are low. The SRAM
       contents (tiles, scans, trig table) are kept, but both scan buffers are
       taken as empty. Words that the ports accepted and had not yet used
       are dropped, up to two tile words among them. After release, poses
       wait until the ring has resent the committed set and the core has
       written it into a bank.
     - Keeps running. Core ready falls. If a set has been committed since the
       ring's reset, the ring resends it; busy is high until it is applied.
   * - ``ring_rst_n`` alone
     - Keeps running with its configuration banks, which stay unchanged.
       Nothing is sent until the next commit.
     - All registers return to their reset values, and committed is low.
       Ring words that arrive during the reset are lost; ``ring_out_valid``
       is low.
   * - both, acting together
     - As for ``rst_n``. Poses wait until a configuration is committed.
     - As for ``ring_rst_n``.

A port accepts no transfer while its domain is in reset, and a transfer
in the first cycle after release is accepted normally.

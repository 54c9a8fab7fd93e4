Release 1.0.1
=============

Release build
-------------

The release build of 1.0.1 was one ``make signoff`` from a fresh clone of
b82ea3c into an empty build folder, with no other checkout beside it, at
eight threads::

   make signoff NUM_CORES=8

It started at 15:32:55 UTC and ended at 20:14:16 UTC (16,881 s, 4 h 41 min),
with these closing lines::

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: signoff-run passed
   ...
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff: signoff-run-eco passed
   signoff: scan-shift-eco passed
   18 passed, 0 failed

Every step passed: the flow to GDS, the closure ECO, the bump check, the
sign-off of the closed database, the scan shift and its broken chain, the
four-state simulation and its broken copy, the placement figures, the clock
report and its fault copy, the kit update's fault copies, the banned count,
the kit-update ECO, its SRAM and banned-cell check with its fault copies,
the sign-off of the ECO's database and the scan shift of the ECO's netlist.
Both sign-offs compared their figures with ``runs/signoff.csv`` (the
``record`` check is no longer among the checks that do not apply).

For the first 2 h 30 min it shared the machine with the derivative's build
at four threads (compact-2), which was stopped before the closure's router
needed its memory, and with the views of the first release build and CI,
at three and eight threads, for 45 and 19 minutes. Each ECO's first route
attempt stopped on DRT-1231 and routed again after removing the wires of
the nets without pin access (2 nets in the closure, 1 in the kit-update
ECO), as in the first build.

The build reproduced the first release build of 1.0.1 (below) exactly: the
SHA-256 of each released database is the same in both (first 16 digits)::

   469e20b11eb4c7a5  closed/6_final.odb
   bd633b3e92d64991  eco/6_final.odb

and the routed base keeps release 1.0's hash (``5_2_route`` 47b7e025dacc in
the flow's log). The GDS files differ only by the dates that the writer
stamps into them. The closure changed 135 instances (106 added, 29 resized)
and the kit-update ECO 56 (12 added, 44 resized), as in the first build, and
every sign-off figure below is the same in both.

Then, on this build's databases, at four threads each and beside the
derivative's router::

   signoff run signoff/rce.toml -j 4 --release --out build/signoff/rce_release
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/rce_eco.toml -j 4 --release --out build/signoff/rce_eco_release
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

First release build
-------------------

The first release build was one ``make signoff`` from a fresh clone of
35c29a5 into an empty build folder, at eight threads::

   make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release --record"

It started at 08:15:48 UTC and ended at 11:57:38 UTC (13,310 s, 3 h 42 min)
with::

   signoff: signoff-run FAILED
   signoff: signoff-run-eco FAILED
   16 passed, 2 failed

Both failed steps stopped before any check with::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The command refuses ``--record`` with ``--release``. That was a fault of the
command line that was chosen, not of the databases, and the other 16 steps
passed. The ``Makefile`` now says that a release records its figures in a
run of its own first. The base flow reproduced release 1.0 exactly at eight
threads, after 99.6 minutes of detailed routing.

Sign-off of the first release build's databases
-----------------------------------------------

``signoff run signoff/rce.toml --record`` and
``signoff run signoff/rce_eco.toml --record`` ran on the first build's
databases after that build, side by side with seven cores each, and wrote
``runs/signoff.csv``::

   SIGNOFF PASS rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rce_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

From their reports::

   rce      setup/func/SS 0.00238 ns   hold/shift/FF 0.008982 ns
   rce      port_skew/func/FF/clk 0.024393 ns (at most 0.05)
   rce      drop/VDD 0.95286 %         drop/VSS 0.63016 %
   rce_eco  setup/func/SS 0.008905 ns  hold/shift/FF 0.009524 ns
   rce_eco  port_skew/func/FF/clk 0.025141 ns (at most 0.05)
   rce_eco  drop/VDD 0.9627 %          drop/VSS 0.63032 %

Then, with seven cores each, on the same databases::

   signoff run signoff/rce.toml -j 7 --release --out build/signoff/rce_release
   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/rce_eco.toml -j 7 --release --out build/signoff/rce_eco_release
   SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both modes after each repair round
----------------------------------

Each ECO now times the functional and the shift mode at SS, TT and FF, each
corner in an OpenROAD session of its own (``flow/eco_mode_timing.tcl``),
before the ECO, after every repair round and after routing, and stops with
the worst path printed when either mode is negative after its last round.
The shift sessions read copies of the sequential Liberty without the clock
gates' ``when`` condition, because OpenSTA passes no edge through a gate
whose SE is held at 1, which left every gated register untimed in shift
mode (the shift hold at FF read 9.4 ps with the kit's views and 0.9 ps, as
sign-off reads it, with the copies). Endpoints that miss the hold margin in
shift mode alone get delay buffers in front of their pins, guarded by the
functional setup slack at the pin. Endpoints that the functional mode also
sees are left to its own repair, which avoids a double fix.

From the release run's ``6_closure`` and ``6_eco`` logs (ps, each corner in
its own session, start extraction before, own extraction after routing):

.. list-table::
   :header-rows: 1

   * - Stage, mode
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - closure, func
     - -47.2 to +2.4
     - 11.1 to 21.3
     - 168.9 to 169.2
     - 3.1 to 16.5
     - 253.8 to 253.9
     - -3.6 to 9.0
   * - closure, shift
     - 738.0 to 738.1
     - 11.1 to 21.3
     - 827.0 to 827.0
     - 3.1 to 16.5
     - 875.4 to 875.4
     - -3.6 to 9.0
   * - kit-update ECO, func
     - -16.9 to +8.9
     - 20.6 to 21.2
     - 161.1 to 176.9
     - 16.4 to 16.6
     - 248.9 to 259.7
     - 8.9 to 9.5
   * - kit-update ECO, shift
     - 731.8 to 731.8
     - 20.6 to 21.2
     - 823.3 to 823.3
     - 16.4 to 16.6
     - 872.8 to 872.8
     - 8.9 to 9.5

The closure added 12 shift-hold buffers in two rounds (10 of the 96
endpoints under the margin were shift-only, then 2 of 4). The kit-update ECO
found none. The closure changed 135 instances (106 added, 29 resized), and
the kit-update ECO 56 (12 added, 44 resized); each route ended with 0
violations, after one DRT-1231 restart each (see eco-stops-1).

Port registers
--------------

The port-register step brought the worst register from 30.8 ps to 24.4 ps
from the mean in the closure and from 25.3 ps to 25.0 ps in the kit-update
ECO, on the step's own measure. Three ways were tried on the released base:

- A new buffer for each late group on the net that feeds its leaf buffer.
  The step then estimated that trunk net from placement, which read its
  delay tens of ps off the extraction, so the worst register seemed to move
  to 62.1 ps; without the estimate the trunk lost its parasitics and the
  groups seemed to move 40 ps early. Dropped, since neither figure could be
  trusted.
- A faster leaf buffer for each late group, judged with the port registers
  on the neighbouring leaves: 30.8 to 30.7 ps, because a faster leaf loads
  the net above it and delays its neighbours.
- The leaf buffers of the late groups and two levels above them, resized or
  given a faster Vt one at a time, each change kept only while it lowers the
  worst offset of every port register of the clock: 30.8 to 24.4 ps in four
  changes. This is the step that the flow keeps. Resizing keeps the nets'
  extraction valid.

Sign-off reads 17.7, 22.1 and 24.4 ps at SS, TT and FF on the closed
database and 18.8, 23.1 and 25.1 ps on the ECO's, against release 1.0's
30.5 and 31.1 ps. The clock report gives 17.7 ps at the slow corner and
23.4 ps at the fast one on the closed database (``clock-report-final``), and the report
now fails on any register over 30 ps. Its fault copy with a tile-port
register behind three buffers failed at 120.2 and 85.1 ps.

Abstract and tool stops
-----------------------

The LEF abstract obstructs M1 to M9 over the whole outline outside the
pins, and its check compares the obstructions with the outline. The check
failed on release 1.0's abstract, which stopped 2.062 um short of the east
edge and covered the pins, and passed on the new abstract of both databases
of release 1.0. The views of the 1.0.1 databases were then built and read
back (views-2, on the first build's databases, which are the release
build's byte for byte). The causes of RSZ-0074 and DRT-1231 are in
eco-stops-1.

Not done
--------

- RSZ-0074 and DRT-1231 are understood (eco-stops-1) but not removed: the
  kit-update ECO still estimates its changed nets from placement, and each
  ECO still needs a second route attempt.

Compact-5: the derivative's release build
=========================================

A fresh clone of 4cf6e6c with an empty build folder and the machine to
itself, at twelve threads, started at 11:44:44 UTC::

   make compact-finish NUM_CORES=12      11:44:44 to 13:34:38 UTC (1 h 50 min)
   make compact-closure NUM_CORES=12     13:35:04 to 14:43:19 UTC (1 h 8 min)

During the flow the clone took 3dcfb1a (``git pull`` at 12:03 UTC, while the
clock tree step ran). The commits between 4cf6e6c and 3dcfb1a change
``flow/eco.tcl``, ``mk/closure.mk``, the sign-off configurations' crossing
reasons and the documents, none of which the flow's stages read, so the
flow's steps are those of a clean checkout of 3dcfb1a, and the closure and
everything after it ran at 3dcfb1a.

What changed and why
--------------------

compact-4's sign-off failed on slew at 27 to 31 scan-enable pins, up to
372.8 ps against 320, after its second closure pass had sized the
scan-enable buffers with 64 or more loads up to ``BUFx24``. The slew on
those nets comes mostly from their wires, and the closure's constraints
hold ``scan_en`` by case analysis, so its ``repair_design`` never sees them.

3dcfb1a gives the second pass a split of those nets
(``split_test_port_nets`` in ``flow/eco.tcl``, set by ``CLOSURE_TEST_PORT``
in ``mk/closure.mk``; the base's closure is unchanged). With the case
analysis on ``scan_en`` lifted for the measure, every net of the
scan-enable tree with a load over 270 ps on the first pass's extraction has
its loads halved across the longer side of their box into groups of at most
20, and each group is put behind a ``BUFx8_ASAP7_75t_L`` at its middle with
``insert_buffer -load_pins``, which builds no tree from the guides (the
cause of RSZ-0074 on a closed database). The changed nets are then
estimated from placement, and split again while a load reads over 150 ps:
on the placed database the estimate of net ``net10539`` read 198 ps at
worst, where compact-4's extraction of the same net read 361 ps.

The step was tried first on this build's placed database (``3_place.odb``,
placement estimates for every net) at 180 and 120 ps: it split 6 nets with
20 buffers, which the legalizer moved at most 1.6 um, and every changed net
read under 120 ps.

Flow
----

The flow reproduced compact-4 through detailed routing: global route 0
overflow, 25.12% used and 590,504 um of wire, as in compact-4, and
``make compact-setup-report`` on ``5_1_grt.odb``::

   setup_report: setup at slow: worst 15.6 ps (+1.6% of the clk period), total 0.0 ps

The congestion map is therefore compact-4's:

.. image:: compact-4-congestion.png

Detailed routing took 1 h 13 min at twelve threads, 25.8 GB at its peak,
and ended with 0 violations.

Closure
-------

The first pass was compact-4's: from -61.9 ps of SS setup and +2.1 ps of FF
hold on the routed database's extraction, the port-register step took the
port registers from 39.7 to 23.7 ps from the mean, 170 instances changed
(107 added, 63 resized), and the route (17.2 min) left 0 violations and
-11.3 ps of SS setup, which the pass leaves to the second.

The second pass made compact-4's timing repair (6 resized, 6 hold buffers)
and the sizing of the same ten scan-enable buffers, then split two nets::

   eco: scan-enable slew before split 1: worst 372.4 ps (u_bank_xbar.g_arbiter[2].output_word[111]$_DFF_P_/SE), 74 pins on 2 nets over 270.0 ps
   eco: scan-enable net net10539, 84 loads in 8 groups
   eco: scan-enable net net10423, 95 loads in 8 groups
   eco: scan-enable slew before split 2: worst 255.7 ps (g_marcher[0].u_marcher.tile[3]$_DFF_P_/SE), 0 pins on 0 nets over 270.0 ps (150.0 ps on 18 estimated nets)

In all 38 instances changed (22 added, 16 resized). The flops that moved to
the new nets count as touched, so the wires of 473 of 540 touched nets were
removed, their clock and data nets among them; the route took 17.7 minutes
and left 0 violations. On its own extraction, each corner in a session of
its own (ps)::

   eco: scan-enable slew after the ECO, extracted: worst 255.7 ps (g_marcher[2].u_marcher.tile[3]$_DFF_P_/SE), 0 pins on 0 nets over 270.0 ps
   eco:   func  SS setup    -11.3 ->     16.3   hold     24.4 ->     24.6
   eco:   func  TT setup    194.9 ->    195.0   hold     16.1 ->     16.4
   eco:   func  FF setup    273.4 ->    273.4   hold      9.0 ->      9.8
   eco:   shift SS setup    675.9 ->    675.9   hold     24.4 ->     24.6
   eco:   shift TT setup    781.5 ->    781.5   hold     16.1 ->     16.4
   eco:   shift FF setup    843.5 ->    843.5   hold      9.0 ->      9.8

One FF hold endpoint is left under the repair's 10 ps margin (+9.8 ps); it
is not a violation.

.. image:: compact-5-units.png

Sign-off and the project's checks
---------------------------------

``runs/signoff.csv`` had no row for the derivative, so the first sign-off of
the closed database was the record run, at 14:43 to 14:56 UTC::

   signoff run signoff/rce_compact.toml -j 12 --record --out build/signoff/rce_compact_record
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rce_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were committed (b958320) and taken into the clone, and then
``make signoff-compact NUM_CORES=12`` ran at 14:59 to 15:20 UTC. Its flow
and closure steps were up to date, so it ran the bump check, the sign-off
and the project's checks on the same database::

   signoff-compact: compact-finish passed
   signoff-compact: compact-closure passed
   signoff-compact: compact-bumps-check passed
   SIGNOFF PASS rce_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-compact: signoff-run-compact passed
   signoff-compact: scan-shift-compact passed
   signoff-compact: scan-shift-fault-compact passed
   signoff-compact: place-figures-compact passed
   signoff-compact: clock-report-compact passed
   signoff-compact: clock-report-fault-compact passed
   signoff-compact: banned-count-compact passed
   10 passed, 0 failed

Beside it, at three threads::

   signoff run signoff/rce_compact.toml -j 3 --release --out build/signoff/rce_compact_release
   SIGNOFF PASS rce_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It ran 14:59:57 to 15:45:58 UTC, slower at three threads beside the other
steps, with the same figures.

From the sign-off report (``build/signoff/rce_compact/report.json``; the
record run's figures are the same):

.. list-table::
   :header-rows: 1

   * - Check
     - compact-4
     - compact-5
   * - slew, worst pin at SS / FF
     - 27 / 31 scan-enable pins over 320 ps, worst 346.4 / 372.8 ps
     - 0 over; worst 298.4 / 286.6 ps, on a data pin (``_60841_/B1``)
   * - setup at SS / TT / FF (ps)
     - +15.0 / +194.9 / +273.4
     - +16.3 / +195.0 / +273.4
   * - hold at SS / TT / FF (ps)
     - +24.5 / +16.4 / +10.0
     - +24.6 / +16.4 / +9.8
   * - port registers of ``clk`` from the mean, SS / TT / FF (ps)
     - 22.5 / 21.4 / 25.2
     - 22.7 / 21.5 / 24.6
   * - static drop, VDD / VSS
     - 1.45% / 0.61%
     - 1.45% / 0.61%
   * - power
     - 73.08 mW
     - 73.08 mW
   * - cells, SLVT
     - 52,117, 4,768 (9.1%)
     - 52,133, 4,768 (9.1%), 66.2% utilization
   * - verdict
     - FAIL: electrical, record
     - PASS, 29 checks

Worst setup and hold path of each mode and corner, from the same report:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), worst path
     - Hold (ps), worst path
   * - func, SS
     - +16.3, ``g_marcher[5].u_marcher.x[0]$_DFFE_PP_/QN`` to ``g_marcher[5].u_marcher.fetch_req$_SDFFE_PP0P_/D``
     - +24.6, ``u_scorer.stage3_decay[52]$_DFF_P_/QN`` to ``g_marcher[1].u_marcher.tile[105]$_DFF_P_/SI``
   * - func, TT
     - +195.0, ``range_data[63]`` to ``u_range_buffer.load_address[5]$_SDFFE_PP0P_/D``
     - +16.4, ``u_bank_xbar.g_arbiter[5].output_word[51]$_DFF_P_/QN`` to ``u_bank_xbar.g_arbiter[5].output_word[52]$_DFF_P_/SI``
   * - func, FF
     - +273.4, ``range_data[63]`` to ``u_range_buffer.load_address[5]$_SDFFE_PP0P_/D``
     - +9.8, ``g_marcher[6].u_marcher.tile[6]$_DFF_P_/QN`` to ``g_marcher[6].u_marcher.tile[7]$_DFF_P_/SI``
   * - shift, SS
     - +675.9, ``u_ring_node.committed_set[78]$_DFFE_PP_/QN`` to ``u_config_sync.config_bank1[78]$_DFF_P_/D``
     - +24.6, ``u_scorer.stage3_decay[52]$_DFF_P_/QN`` to ``g_marcher[1].u_marcher.tile[105]$_DFF_P_/SI``
   * - shift, TT
     - +781.5, ``u_ring_node.committed_set[78]$_DFFE_PP_/QN`` to ``u_config_sync.config_bank1[78]$_DFF_P_/D``
     - +16.4, ``u_bank_xbar.g_arbiter[5].output_word[51]$_DFF_P_/QN`` to ``u_bank_xbar.g_arbiter[5].output_word[52]$_DFF_P_/SI``
   * - shift, FF
     - +843.6, ``u_ring_node.committed_set[78]$_DFFE_PP_/QN`` to ``u_config_sync.config_bank1[78]$_DFF_P_/D``
     - +9.8, ``g_marcher[6].u_marcher.tile[6]$_DFF_P_/QN`` to ``g_marcher[6].u_marcher.tile[7]$_DFF_P_/SI``

Capacitance is at most 10.7 fF of 23.04, the clock-pin slew 21.5 ps at TT,
and routing (0 router violations), DRC (258 rules on 72 of the die's 357
windows, which sign-off draws: 0 violations, and 71,211 markers in the 16
rules that stock blocks also break, which it does not judge), LVS,
crossings, equivalence, gate-level simulation, coverage (100% of lines and branches), bench (878 cycles, 0.597
steps per marcher per cycle) and mutants (96.7% and 90.0%) pass. The three
surviving mutants of the default draw are 19, 102 and 109, the survivors
already explained in ``runs/mutants.rst``. The clock report reads 322.9 ps
of mean insertion at SS with 48.6 ps of skew, and the port registers at most
22.7 ps from the mean at both corners.

The crossings check ran with the new text of the trig-entry and bank
reasons: their clock gates also open while the core is in reset, when the
bank registers load their reset value and the trig registers sample a trig
entry that is never used (``trig_wr_en`` is low in reset, and the first
apply after the release reloads them). The base's and the ECO's
configurations carry the same text and were checked with ``signoff
validate`` only; their databases were not built in this run.

Views
-----

``make -j3 views VARIANT=compact NUM_CORES=4`` at 15:22 to 15:25 UTC, beside
the release run, took sign-off's extraction and drop reports (its report
names this database) and wrote every view into ``build/views/compact``. Its
worst slacks equal sign-off's::

   Mode   Corner      Setup       Hold
   func   FF        273.419      9.820
   func   SS         16.284     24.588
   func   TT        194.964     16.434
   shift  FF        843.547      9.820
   shift  SS        675.927     24.588
   shift  TT        781.503     16.434

``make views-check VARIANT=compact`` ended ``11 passed, 0 failed``, and
``make views-check-fault VARIANT=compact`` saw the LEF check fail on all
three altered abstracts (a pin removed, obstructions 2.062 um short of the
east edge, no design rule widths).

Not done, and weaknesses
------------------------

- The split moves 179 scan-enable loads onto new nets, and the closure
  counts every net of a cell whose pins changed as touched, so the wires of
  those cells' clock and data nets were removed and routed again
  (473 of 540 touched nets). Timing and the port registers were measured
  again after that route and by sign-off, but a split that removes only the
  scan-enable wires would disturb less.
- The split's 150 ps target rests on one net's ratio of extraction to
  placement estimate (361 to 198 ps); on this build every changed net ended
  under the tree's unchanged worst (255.7 ps on extraction).
- One FF hold endpoint is at +9.8 ps, under the repair's own 10 ps margin
  but not a violation.
- The build is not one ``make signoff-compact`` from an empty folder: the
  flow and the closure ran as ``make compact-finish`` and ``make
  compact-closure`` before it, and the record run came between them, in the
  same clone and build folder.

Closure-3: the closure ECO without the router's phantom markers
===============================================================

Closure-2 rebuilt from an empty build folder on another machine, with one
change to the closure ECO's detailed route. The base flow
(``make flow-final NUM_CORES=8``) ran on a fresh clone of 70f772a and took
134 minutes. The clone was then brought to 0ce682b, which changes no input
of the base flow, and ``make closure NUM_CORES=8`` ran on it (37 minutes).
``signoff run signoff/rce.toml -j 7`` on the closed database ended::

   SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

in 1,094 s, with the record check passing against closure-2's
``runs/signoff.csv``.

Cause and fix
-------------

Closure-2's ECO route stopped at 1,378 router markers for 58 iterations,
while sign-off's rule check of the same database found none. The markers
named clock nets and the rails on M1 and M2. The clock tree's nets carry
the non-default rule of double spacing (``CTS_NDR_0``). A router started on
a routed database reads their existing pin shapes against that rule, and
they break it next to the cells' own shapes, though they meet the
technology's rules. The same shows on ORFS's own ``gcd`` design: a fresh
``detailed_route`` on its unchanged routed ``6_final.odb`` reported 4
markers, all on ``clknet_0_clk`` on M1, and 0 with the rule taken off the
two tree nets.

``flow/eco.tcl`` now takes the rule off every net whose wires the ECO keeps
before it routes, and leaves it on nets that are routed anew::

   eco: non-default rule taken off 434 routed nets, kept on 0 nets routed anew

Base flow
---------

The base is the same as closure-2's to the last figure that was compared:
3,002 hold buffers with the tree, global route with no overflow at 21.27%,
and the detailed route's violations by iteration 20,731, 4,172, 3,327, 175,
24, 3, 3, 0, here in 102 minutes. The base's own slack before the ECO was
-47.2 ps setup at SS and -3.6 ps hold at FF, as in closure-2.

Closure ECO
-----------

The repair was the same as closure-2's: 120 instances changed (94 added,
26 resized), SS setup 7.9 ps and FF hold 9.9 ps on global-route estimates.
The route then ran::

   attempt 1: DRT-1231 on u_grid_banks.arrival_word[48]/SE and
              g_marcher[2].u_marcher.tile[118]/SE after 5.2 min
   attempt 2: 3,339, 213, 122, 9, 3, 3, 0 violations in 22.2 min
   eco: 0 routing violations left

Closure-2's route took 9, 50 and 78 minutes over three attempts. The
DRT-1231 stop still happens, on the same two scan-enable pins, in the
first iteration. Timing on the routed ECO's own extraction::

   eco:   SS setup      0.9 ps  hold     22.6 ps
   eco:   TT setup    166.8 ps  hold     16.3 ps
   eco:   FF setup    252.9 ps  hold      7.8 ps

Sign-off
--------

From ``build/signoff/rce/report.json`` of the run above, against closure-2:

.. list-table::
   :header-rows: 1

   * - Check
     - closure-2
     - closure-3
   * - setup, func, SS / TT / FF (ps)
     - +2.8 / +168.8 / +253.8
     - +0.9 / +167.0 / +254.0
   * - hold, func, SS / TT / FF (ps)
     - +22.9 / +16.1 / +7.6
     - +22.6 / +16.3 / +7.8
   * - hold, shift, SS / TT / FF (ps)
     - +16.5 / +6.1 / +0.7
     - +15.8 / +4.7 / +0.9 (``scan_in[14]`` to its first flop at FF)
   * - port registers from the mean, SS / TT / FF (ps)
     - 30.3 at SS
     - 29.8 / 30.0 / 30.5 (``arrival_word[99]`` late at SS and TT)
   * - worst slew, SS / TT / FF (ps, limit 320)
     - 292
     - 292.5 / 280 / 295.6, 0 pins over
   * - clock-pin slew at TT (ps, limit 60)
     - 21.5
     - 21.3
   * - routing, DRC, LVS
     - clean
     - clean (0 router violations, 0 shorts, 0 opens)
   * - IR drop VDD / VSS
     - 0.95%
     - 0.95% / 0.63%
   * - power at SS
     - 73.0 mW
     - 72.97 mW
   * - placed cells, utilization
     - 51,884, 57.8%
     - 51,884, 57.8%

The worst setup path at SS is ``g_marcher[2].u_marcher.x[0]`` to its
``result_valid``, the marcher's one-cycle step.

The clock report on the closed database (``make clock-report-final``)::

   clock_report: clk slow: insertion delay min 307.4, mean 323.6, max 353.4 ps, skew 46.1 ps
   clock_report: clk slow: port registers at most 29.8 ps from the mean (u_grid_banks.arrival_word[99]$_DFF_P_, input)
   clock_report: SRAM u_range_buffer.u_sram0.u_macro: clock clk, slew 60.5 ps at slow, insertion delay 297.1 ps at slow

Range buffer 0's SRAM clock slew is 60.5 ps at SS, against 97.4 ps in
closure-2. That net is untouched by the ECO, so closure-2's hour of
iterations on the phantom markers must have rerouted it. The other ten SRAM
clock pins are at 28 to 31 ps.

The closed database holds no banned cell of the kit update
(``make banned-count-final``)::

   banned_cells: PASS 0 banned instances of 123832 in .../closed/6_final.odb

Synthesis maps no adder cell, because the flow's adder map is empty, and the
flow's dont-use list (``*xp*_ASAP7*``) already excludes the half adder and
every XOR and XNOR below x1.

The layout is the same as closure-2's: ``make unit-picture`` of the closed
database gave a picture equal byte for byte to ``closure-2-units.png``.

Not done, and weaknesses
------------------------

- The route still stops once with DRT-1231 on two scan-enable pins that the
  ECO did not touch. The retry removes those nets' wires, which costs one
  extra pass of the router's first iteration (5 minutes).
- The ECO times the functional mode only. Shift hold at FF is +0.9 ps.
- Setup at SS has 0.9 ps of margin on sign-off's extraction.
- The port registers stand 30.5 ps from the mean at FF, 0.5 ps over the
  specification's 30 ps; at SS they are within it (29.8 ps).
- ``make signoff`` was not run end to end in this clone. Its closed-database
  steps ran one by one, each passing: ``flow-final``, ``closure``,
  ``signoff-run`` (as ``signoff run signoff/rce.toml -j 7``),
  ``scan-shift-final`` and its broken chain, ``four-state`` and its broken
  copy, ``place-figures-final`` (51,884 cells, 57.8%, SLVT 4,750 = 9.2%),
  ``clock-report-final`` and its broken copy, ``kit-update-fault`` and
  ``banned-count-final``, and ``bumps-check``.

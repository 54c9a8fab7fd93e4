Closure-2: the west-column gap and the closure ECO, from a clean checkout
=========================================================================

``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder, on
the frozen RTL of 9876550. The base flow (``make flow-final``, the first step
of ``make signoff``) ran on a clone of 8f78240; the clone was then brought to
1403736, which changes no input of the base flow (only the ECO scripts, the
make targets, the clock report's procedures, the sign-off file paths and the
documents), and ``make signoff`` ran on it: the base step found its results
up to date, and the closure ECO, the sign-off and the project's checks ran.

``signoff run signoff/rce.toml`` on the closed database ended **SIGNOFF
OPEN, 28 checks passed, open: record** (``runs/signoff.csv`` still held
full-1's figures). Every other check passed: routing, DRC and LVS clean,
setup and hold at SS, TT and FF in both modes, port registers, clock slew,
electrical limits, IR, power, equivalence, crossings, gate-level
simulation, bench, coverage and mutants. ``make signoff`` ended
``11 passed, 0 failed`` after 166 minutes (eight threads; the base step was
already up to date, so the time is the closure ECO's and the checks').

With the record row taken off the pending list, ``signoff run
signoff/rce.toml --record -j 7`` on the same closed database (same clone,
pending list empty) wrote ``runs/signoff.csv`` and ended::

   SIGNOFF PASS rce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is that run's output, committed as written.

Changes against closure-1
-------------------------

- The three macros of the west column stand 0.48 um (ten M4 tracks) apart
  (``MACRO_COLUMN_GAP``, entry L1 of the design review). Each fakeram's top
  pin lies 0.048 um under its edge; against an abutting macro the wire on it
  broke M4 spacing to the obstruction above, closure-1's two router markers.
  ``check-floorplan`` checks the gap.
- ``make closure`` (``mk/closure.mk``, ``flow/eco.tcl``) runs after the base:
  it extracts the routed base with the installed kit's rules, times it at
  SS, TT and FF in the functional mode with the scan enable held low, as
  sign-off does, moves port registers that lie more than 35 ps from their
  clock's mean behind a buffer of their own (``flow/eco_port_skew.tcl``),
  repairs slew and capacitance with 5% of margin, setup with 10 ps and hold
  with 10 ps by sizing and buffering alone, legalizes only the new and
  resized cells, and routes the touched nets incrementally, then fill, the
  final report and GDS into flow variant ``closed``. Sign-off reads that
  variant.

The ECO was first tried up to the router on closure-1's database
(``make closure-repair``): SS setup -40.0 to +13.1 ps, hold -27.1 / -21.9 /
-24.9 ps at SS / TT / FF to +26.7 / +16.1 / +10.1 ps, and the port registers
from 54.2 to 28.9 ps of the mean at SS in 25 groups, on global-route
estimates, with 363 instances changed. Its timing before the ECO matched
sign-off's to 0.1 ps at SS.

Base flow
---------

Figures from the flow's logs of the base (``build/rce/logs/asap7/rce/base``),
eight threads, 154 minutes to ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - closure-1
     - closure-2
   * - Hold buffers added with the tree
     - 3,573
     - 3,002
   * - Global route overflow, usage
     - 0, 22.35%
     - 0, 21.27%
   * - Setup WNS after repair at global route (SS, estimates)
     - +0.28 ps
     - +0.16 ps
   * - Detailed route violations by iteration
     - 20,401, 3,886, 2,998, 125, 5, 3, 3, 2 ... 2
     - 20,731, 4,172, 3,327, 175, 24, 3, 3, 0
   * - Detailed route time
     - 139 minutes
     - 115 minutes
   * - Flow's final report, setup WNS at slow (its own extraction)
     - -40.0 ps
     - -47.2 ps

The base route ended with no violation: the gap removed closure-1's two
markers, and nothing else stood in the router's way::

   [INFO DRT-0199]   Number of violations = 175.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.

Closure ECO
-----------

From ``6_closure.log``; slack in ps on the start database's extraction with
the kit's rules, then on global-route estimates for the touched nets::

   eco:   SS setup    -47.2 ps  hold     11.1 ps
   eco:   TT setup    167.7 ps  hold      3.1 ps
   eco:   FF setup    253.6 ps  hold     -3.6 ps
   eco: port registers at most 30.8 ps from the mean, 0 groups beyond 35.0 ps
   [INFO RSZ-0034] Found 6 slew violations.
   eco: slack after repair round 1
   eco:   SS setup      7.9 ps  hold     22.5 ps
   eco:   TT setup    167.7 ps  hold     16.4 ps
   eco:   FF setup    253.6 ps  hold      9.9 ps
   eco: 120 instances changed (94 added, 0 removed, 26 resized, 0 moved)
   eco: wires removed from 324 of 589 touched nets

On this base the port registers came out within 30.8 ps of the mean, so the
port-register step moved nothing.

The detailed route of the ECO stopped twice with DRT-1231, a pin without an
access point, on scan-enable pins of nets that the ECO had not touched
(``u_grid_banks.arrival_word[48]/SE`` and ``g_marcher[2].u_marcher.tile[118]/SE``
after 9 minutes, then ``u_bank_xbar.g_arbiter[6].output_word[91]/SE`` after
50). The script removed the wires of those pins' nets and routed again, the
third attempt taking 78 minutes. The router's own count of violations by iteration::

   attempt 2: 4,467, 1,378, then DRT-1231
   attempt 3: 5,878, 2,769, 2,717, 1,438, 1,386, 1,378, and 1,378 from then on to iteration 64

``eco: 1378 routing violations left``, yet sign-off's routing check, which
reads the wires back and runs the router's rule check itself, found none on
the same database, and DRC and LVS passed too (below). Of the router's 1,378 markers
(``reports/asap7/rce/closed/5_route_drc.rpt``), 1,185 are metal spacing, 430
on M1 and 719 on M2, with 70 shorts; 944 name VDD or VSS and 724 a clock net
(``clknet_*``), and they lie all over the logic band, not at
the ECO's cells alone. The base route of the same cells had none. Why the
router reported them and the sign-off check did not was not traced in this
run; the router stopped reducing them after its sixth iteration, which cost
about an hour of iterations that changed nothing. Timing of the routed ECO on its own extraction::

   eco: slack after the ECO, extracted with the kit's rules
   eco:   SS setup      2.7 ps  hold     22.9 ps
   eco:   TT setup    167.6 ps  hold     16.1 ps
   eco:   FF setup    253.5 ps  hold      7.6 ps

Sign-off
--------

Sign-off of the closed database (``build/signoff/rce/report.json``), against
closure-1 and against the closure-2 base before the ECO. The base column is
a separate ``signoff run`` of the same configuration with ``[files]`` set to
the base variant (a copy of ``signoff/rce.toml`` in the build clone, not
committed): SIGNOFF FAIL, 26 passed, failed slack, electrical and record.

.. list-table::
   :header-rows: 1

   * - Check
     - closure-1
     - closure-2 base
     - closure-2 closed
   * - routing
     - 2 M4 spacing markers
     - 0 violations, 0 shorts, 0 opens
     - 0 violations, 0 shorts, 0 opens
   * - drc, lvs
     - clean
     - clean
     - clean
   * - setup, func, SS / TT / FF (ps)
     - -40.0 / +191.4 / +273.1
     - -47.2 / +168.9 / +253.8 (24 endpoints, ``g_marcher[0]`` x to fetch_req)
     - +2.8 / +168.8 / +253.8
   * - hold, func, SS / TT / FF (ps)
     - -27.1 / -21.9 / -24.9
     - met / +3.1 / -3.6 (6 endpoints, slot_data QN to SI)
     - +22.9 / +16.1 / +7.6
   * - hold, shift, SS / TT / FF (ps)
     - as func
     - as func
     - +16.5 / +6.1 / +0.7 (``scan_in[14]`` to its first flop at FF)
   * - port registers from the mean, SS (sign-off's 50 ps)
     - 54.2 ps, 26 of 410 over
     - 30.4 ps, 0 over
     - 30.3 ps, 0 over (``arrival_word[99]``, late)
   * - slew at SS
     - 3 pins over 320 ps
     - 1 pin (339 ps)
     - 0 pins; worst 292 ps
   * - clock-pin slew at TT
     - pass
     - pass (21.1 ps)
     - pass (21.5 ps)
   * - placed cells, utilization
     - 52,573, 58.0%
     - 51,790, 57.8%
     - 51,884, 57.8%
   * - power at SS, IR drop
     - 73.7 mW, pass
     - 73.0 mW, 0.97%
     - 73.0 mW, 0.95%

Sign-off's summary line::

   SIGNOFF OPEN rce (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks in ``make signoff`` on the closed database:
``place-figures`` (51,884 cells, 1,776 taps, 57.8%, SLVT 4,750 = 9.2%),
scan shift through all 16 chains and its broken chain, the four-state reset
simulation and its broken copy, and the clock report with the flow's SPEF::

   clock_report: clk slow: insertion delay min 306.5, mean 323.0, max 353.3 ps, skew 46.8 ps
   clock_report: clk fast: insertion delay min 172.3, mean 187.5, max 216.7 ps, skew 44.5 ps
   clock_report: clk slow: port registers at most 30.3 ps from the mean (u_grid_banks.arrival_word[99]$_DFF_P_, input)
   clock_report: SRAM u_range_buffer.u_sram0.u_macro: clock clk, slew 97.4 ps at slow

Closing lines of ``make signoff``::

   signoff: flow-final passed
   signoff: closure passed
   signoff: bumps-check passed
   signoff: signoff-run passed
   signoff: scan-shift-final passed
   signoff: scan-shift-fault-final passed
   signoff: four-state passed
   signoff: four-state-fault passed
   signoff: place-figures-final passed
   signoff: clock-report-final passed
   signoff: clock-report-fault-final passed
   11 passed, 0 failed

Pictures
--------

.. image:: closure-2-units.png

The closed database with every cell coloured by unit (``make
unit-picture``). The west column now shows its two gaps.

.. image:: closure-2-congestion.png

The congestion map of the base at global route (``make congestion-map`` on
``5_1_grt.odb``): no tile over 100%, 22.25% of tiles at 100%; the band's
east quarter and the south-east corner are still nearly empty.

Not done, and weaknesses
------------------------

- The ECO's detailed route reported 1,378 violations that sign-off's rule
  check did not find; the cause is not known, and the route spent about an
  hour on iterations that changed nothing. It also stopped twice with
  DRT-1231 on untouched scan-enable pins.
- The ECO times the functional mode only. Shift-mode hold from ``scan_in``
  to the first flop of a chain came out at +0.65 ps at FF, with no margin.
- The setup margin after the ECO is 2.8 ps at SS (SS setup repair aimed at
  10 ps on global-route estimates).
- Range buffer 0's SRAM clock pin has 97.4 ps of slew at SS on the flow's
  extraction; the TT limit passed at sign-off.
- The base flow still ends 47 ps short of setup at SS; the ECO closes it.
  The tree's 41 delay buffers and the placement density (the empty east of
  the band) were not examined.
- The base flow ran at 8f78240 and the rest of ``make signoff`` at
  1403736 in the same clone (the pending list at badff2d); no input of the
  base flow differs between them.

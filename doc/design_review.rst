Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
the boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below came with a failing case. The table gives the fix
that the specification now carries and the test or run that covers it.

Entries R1 to R9 come from the first review of the plan, entries S1 to S5
from a second review of the plan and the requirements, and entries P1 to P3
from a review of the changed floorplan (north strip for the load-port
registers, equal pin channels, seeded bank output registers and cloned clock
gates), again against the requirements and the plan alone. Entry L1 comes
from the sign-off of the first routed build of that floorplan (run
closure-1), not from a review. Entries D1 to D6 come from a review of the
compact derivative's floorplan, again against the requirements and the plan
alone.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A marcher's clock gate is enabled by its busy flag, which resets to 0,
       so its gated registers get no edge while reset is held and keep their
       power-up values. A stale result-valid then scores a random count.
     - high
     - Each clock gate's enable is ORed with its domain's reset.
     - bench run ``both_reset``; ``gatesim`` from random starts
   * - R2
     - Scan k+1 loads and swaps while poses of scan k still arrive, and scan
       k+2 then overwrites the buffer that four particles still read.
     - high
     - A new-scan bit in the pose takes the completed scan; ``range_ready`` is
       low while the back buffer holds an untaken scan or is still read; each
       context records its buffer.
     - bench run ``scans``
   * - R3
     - After a reset of one domain alone the configuration depends on how many
       writes came before it, because a toggle carries changes and not state.
       A ring word that arrives while the core is in reset is lost.
     - medium
     - Requests and acknowledges cross as levels (a four-phase handshake),
       the committed set is resent after a core reset, and a ring-readable
       core-ready bit shows when the core holds a configuration.
     - bench runs ``core_reset``, ``ring_reset``, ``both_reset``
   * - R4
     - A configuration change lands inside particles in flight: beams of one
       particle are scored under two sets, multi-word fields change
       piecemeal, and a trig load changes entries between beams.
     - medium
     - Commit register, two core-side banks recorded per context, trig writes
       applied only with no particle in flight.
     - bench run ``commit``
   * - R5
     - The start cell is never tested, so a pose inside a one-cell wall steps
       to the free cell beyond and scores as free space.
     - medium
     - The marcher tests its start cell when the first tile arrives. A start
       outside the window is a maximum-range reading.
     - bench run ``edges``
   * - R6
     - Six marchers miss the 1,000-cycle particle target (about 1,050
       cycles), and the throughput estimate used 8 fetches a beam where
       about 9.65 is right.
     - low
     - ``MARCHERS`` is 8 to 10; the estimates are about 0.62 steps a cycle
       and 860 cycles a particle.
     - bench run ``workload`` (``particle_cycles``,
       ``steps_per_marcher_cycle``)
   * - R7
     - With the banks' pins facing away from the logic, the clock and control
       pins lie 86 um from any legal cell, so the clock leaf slew is 80 to
       130 ps against a limit of 60 ps, and the late SRAM clock adds hold
       buffers.
     - high
     - Facing pairs (west bank R180, east bank MX), range column and trig
       table R180, so that clock and control pins sit at the channel mouths.
     - floorplan check (macro orientation); clock slew in the full sign-off
       run
   * - R8
     - At 70% density in the multipliers, the kit update's replacement of
       full and half adders grows them 1.5 to 1.7 times, to 105 to 118%
       local density, with no room to legalize.
     - medium
     - Placement padding of about 18 sites on each full adder and 6 on each
       half adder in the base placement. Synthesis now maps no adder cell at
       all (empty adder map), so the padding applies to no cell.
     - floorplan check (padding present); the ECO's legalization report
   * - R9
     - The 2% IR budget has no margin: with one feed point a bump the macro
       row alone reaches about 3.0%.
     - medium
     - Each bump is modelled as its 16 um pad on the M9 straps beneath it,
       with wide M8 and M9 straps over the macro row.
     - IR estimate on the placed database; ``ir`` in the full sign-off run
   * - S1
     - The SoC cannot tell when a commit has taken effect. After a window
       move it resumes poses while the commit still crosses the ring and the
       synchronizers, and a pose starts with the old origin on the new tiles.
     - medium
     - The busy bit stays set until the new bank is current; the window-move
       sequence waits for busy to clear before sending poses.
     - bench run ``commit`` (poses sent in the cycle after busy clears)
   * - S2
     - A commit or trig write that waits for particles to drain is
       overwritten by the next one, since the ring has no back-pressure and
       the core copies registers that are still changing.
     - medium
     - Commits and trig writes are copied into held registers that stay
       stable until the core acknowledges; a write while busy is refused and
       sets the refused bit.
     - bench run ``commit``
   * - S3
     - A pose that transfers in the first cycle after a core reset starts
       before the configuration has been resent, with no valid origin or
       coefficients.
     - medium
     - After a core reset no pose starts until the resent set has been
       written into a bank.
     - bench run ``core_reset``
   * - S4
     - An asynchronous reset assertion reaches synchronous logic, the ready
       outputs and the SRAM controls untimed: a ready output falls between
       clock edges, and a tile write can clear some address bits while its
       write enable stays set.
     - medium
     - Both resets are synchronized on assertion as well as release.
     - ``crossings`` (reset scheme) in the full sign-off run; bench runs
       ``core_reset`` and ``ring_reset`` (ready falls on a clock edge)
   * - S5
     - The transfer after a reset makes uncommitted staged values, or the
       ring's reset values, live in the core.
     - medium
     - The ring resends only its committed set, and only once a commit has
       been accepted since its own reset. A ring reset drops the request, so
       nothing is sent until the next commit and the core's banks stay
       unchanged.
     - bench runs ``core_reset`` and ``ring_reset``
   * - P1
     - The SRAM clock buffer is fed from the net above the nearest register
       leaf. With the output registers seeded at the channel mouth, that leaf
       is gated, so a lone read gets no SRAM edge and a lone tile write is
       lost. Scan shift opens every gate and would not show it.
     - high
     - Only leaves whose net reaches ``clk`` through clock buffers alone are
       taken. The flow already selected them so; the specification now says
       it.
     - ``equiv`` (macro clocks against the synthesized netlist) in the full
       sign-off run; the clock report lists each SRAM's clock buffer and net
   * - P2
     - Sixteen scan flops (21.6 um) do not fit on a row over the 16.72 um
       range column, and the strip is about a tenth full, not a fifth.
     - low
     - The range registers stand on four rows of 16 over the range column and
       the first channel; the density is given as a tenth.
     - ``check-floorplan`` and the placement log of each run
   * - P3
     - The strip holds 3.24 um of usable rows against an M6 pitch of 5.4 um,
       and the plan gives no M6 offset, so the strip's M5 straps may cross no
       M6 strap and its registers would have no supply above M5.
     - medium
     - The specification gives the M6 pair that runs through the strip
       (y = 161.3 and 161.7 um on the die, read from the floorplan).
     - ``grid`` and ``ir`` in the full sign-off run; ``signoff run --early``
       in CI
   * - L1
     - The west column's three macros abut. Each fakeram's top pin lies
       0.048 um under its edge, so the routed wire on it comes within M4
       spacing of the obstruction of the macro above: closure-1's sign-off
       found 2 M4 spacing markers at x = 18.87 um, which no router iteration
       cleared.
     - medium
     - The column leaves 0.48 um (ten M4 tracks) between its macros
       (``MACRO_COLUMN_GAP``); the specification gives the gap.
     - ``check-floorplan`` (the gap, in CI); ``routing`` in the full sign-off
       run
   * - D1
     - The platform's adder map instantiates ``FAx1`` by name and ignores the
       dont-use list, so a netlist of the two 16x16 multiplies alone would
       hold about 450 banned full adders.
     - high
     - None needed: the flow's adder map is empty (``ADDER_MAP_FILE``), so
       adders go through the cell mapper under the dont-use list, as in the
       base.
     - ``make banned-count`` on the derivative's synthesized netlist (0 of
       47,898) and on its final database in ``make signoff-compact``
   * - D2
     - The channel sizing used 7.8 um for 451 routes, where 90% of 61.7
       tracks per um gives 8.1 um, and it left out the 100 return-path nets
       that ran over the middle pairs' macros; with them, 551 routes need
       9.9 um against a floor of 8.2 um.
     - low
     - The floor is 10.0 um (``CHANNEL_WIDTH`` of the derivative and its
       floorplan check); the chosen channels of 11.54 um meet it.
     - ``make compact-check-floorplan``; ``make channel-usage`` on the
       derivative's global route
   * - D3
     - The macro row leaves 0.022 um of the core's width spare, and an equal
       share of 11.5455 um is on neither the site nor the M5 grid, so
       channels snapped to the grid differ by 0.048 um.
     - low
     - None: the macro script places on the grid and the check accepts
       channels within its tolerance; the channels came out 11.54 um each.
     - ``make compact-check-floorplan``; ``routing`` in the derivative's
       sign-off
   * - D4
     - The flow's core aspect ratio is height over width, so a setting of
       1.3 would build a core 155.8 um wide that cannot hold the 189.3 um
       macro row.
     - low
     - None: the outline script sizes the core itself with
       ``OUTLINE_ASPECT`` as width over height (core 202.662 x 155.790 um).
     - ``make compact-check-floorplan`` (aspect 1.301)
   * - D5
     - The 146 um floor on the core's height follows from the west column,
       not from the west pins: at 146 um the 118 west pins would have
       11.6 um of edge, which holds them only two tracks apart.
     - low
     - None for the chosen outline, whose 21.4 um of west edge holds the
       pins three M4 tracks apart.
     - pin placement and ``routing`` of the derivative's build
   * - D6
     - At 65% and an aspect of 1.46 to 1.50 the core is too short for the
       west column and too narrow for the trig table in the row, and the
       floorplan check's own rules pass it.
     - low
     - None: the outline script stops on either case before the floorplan
       is written (column height and row width).
     - ``flow/outline.tcl`` errors at floorplan


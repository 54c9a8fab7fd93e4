# Satinwood-RCE

Satinwood-RCE is the beam-model ray-casting likelihood engine of a robot
localization SoC. For each particle pose it casts every beam of the current
range scan through a 512 x 512-cell occupancy window held in eight SRAM banks,
finds where each beam stops with eight one-cell-a-cycle marchers, and adds the
beam-model log-likelihood of the measured range into the particle's score. The
block is one flat level, `rce`, in SystemVerilog, implemented in ASAP7 at
1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks, with 11
SRAM macros.

![Routed rce, full-1](runs/full-1-route.png)

The picture is the routed database of run full-1: the macro row on the
north edge, logic in the band below.

## Status

The design is **not signed off**. The RTL is frozen (see below). Run full-1
took it from an empty build folder through scan, the clock tree, routing and
GDS, and `signoff run signoff/rce.toml` ran in full on it: SIGNOFF FAIL, with 22 checks passed and 7 failed. Its
detailed routing was capped at three iterations to fit the session and left
1,687 violations, so the routing, DRC and LVS results judge an unfinished
route. Every miss now stands in `signoff/pending` with its figure, and the repeat of
the run with `--record`, which wrote `runs/signoff.csv`, ended SIGNOFF OPEN
(22 passed; open: routing, drc, lvs, slack, clocks, electrical).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup -81 ps at SS (76 endpoints, -2.06 ns), on tile-port inputs | full-1, sign-off |
| Hold, every mode and corner | no violation | -6.5 ps at FF, -2.5 ps at TT (range_data[60]) | full-1, sign-off |
| Shift mode at 100 MHz | no violation | setup +696 ps; hold as in func | full-1, sign-off |
| Particle latency, 60 beams of 64 cells, idle engine | < 1,000 cycles | 878 cycles | full-1, sign-off bench |
| Throughput, sustained | >= 0.5 steps per marcher per cycle | 0.597 | full-1, sign-off bench |
| Placed instances | about 50,000 | 51,745 cells and 11 macros (2,425 taps) | full-1, `make place-figures` |
| Utilization, cells, taps and macros over the core | 56% at 1.4 : 1 | 56.1% placed, 57.8% final; core 224.8 x 160.7 um | full-1 |
| SLVT share | at most 32% of cells | 9.4% | full-1, `make place-figures` |
| Static IR drop per rail | at most 2% | pass at the bump model | full-1, sign-off |
| Clock-pin slew at TT | at most 60 ps | 132.9 ps on gated bank-output trees, 371 of 7,323 pins over | full-1, sign-off |
| Port registers near the mean arrival | sign-off bound | pass | full-1, sign-off |
| Slew, capacitance, fanout | Liberty limits | 88 pins over 320 ps at SS; 12 scan_out ports unbuffered | full-1, sign-off |
| Routing, DRC, LVS | clean | 1,687 router markers, 195 DRC markers, 57 GDS shorts, at one neck east of bank 7 | full-1, sign-off |
| Crossings, equivalence, gate-level simulation | pass | pass | full-1, sign-off |
| Line and branch coverage | 90% | 100% and 100%, in CI | full-1, sign-off; `make ci` |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (survivors in `runs/mutants.rst`) | full-1, sign-off |
| ECO on the kit update | zero banned cells, all targets | not started | |

Closed:

- The specification and interface specification, the full-size RTL
  (`MARCHERS` = 8) with its reference model and self-checking testbench, line
  and branch coverage at 100% in CI, and the functional and shift-mode
  constraints.
- The flow from RTL to GDS with its floorplan, power grid, scan stitching,
  clock tree with SRAM clock buffers, routing and the checks of each stage;
  `make signoff` runs it and the whole sign-off with the project's own checks.
- Every clock-domain crossing and reset input listed with its scheme; the
  bump feed points for the drop check.

Open:

- Detailed routing was capped at three iterations for full-1 and left 1,687
  markers, nearly all at x = 197 to 207 um, y = 72 to 79 um, the neck
  between bank 7 and the logic in the free corner east of the macro row. The
  routing, DRC and LVS misses all come from that spot. The floorplan must
  keep that corner clear, and the route must run to the end.
- Setup misses by 81 ps on tile-port inputs: their pins sit on the north edge
  over the banks with no row under them, so each net crosses the macro row
  unbuffered. Rows or buffers at the channel tops, or the pins at the channel
  tops, are the fix to try.
- Hold misses by 6.5 ps at FF on range-port inputs; the ECO stage
  (`make eco`) is written for such misses but has not run on a routed
  database.
- Clock-pin slew on the gated bank-output trees reaches 133 ps at TT against
  60 ps. Range buffer 0's SRAM clock pin has 59 ps at SS in the project's
  report, at the limit.
- Slew over 320 ps on 88 pins at SS, and the 12 `scan_out` ports have no
  buffer, because the chains are stitched after the flow buffers its ports.
- The port-register hook moved registers but did not bring them within 30 ps
  of the mean in the project's own report (41.5 ps after routing); sign-off's
  item passed.
- `make signoff` has not been run end to end from a clean checkout; its steps
  ran one at a time on the full-1 build.
- The IR figure of sign-off comes from a bench activity without glitches and
  the macros' stated power only.

## RTL freeze

The RTL is frozen at 9876550, the freeze commit: `rtl/` has not changed since, and
full-1 was built from it. The outline that
56% utilization at 1.4 : 1 gives on its synthesized netlist is fixed: core
224.802 x 160.650 um, die 229.122 x 164.970 um, 37,798 um2. A later change
to `rtl/` needs a reason from a report, a review or a failing test.

Figures in this file come from run full-1 (RTL of 9876550, flow of 7b8d3a3,
detailed route capped at three iterations on the command line) and its
sign-off runs; the run records in `runs/` give the report lines behind them.

## Tools

The build needs the machine's installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/rce.toml` with the locked limits in
`signoff/rce.limits.toml`), OpenROAD-flow-scripts at `$FLOW_HOME` with Yosys
and OpenROAD, Verilator, Icarus Verilog and KLayout's Python module, all on
the ASAP7 platform of the flow. `.ci/run` installs the Debian packages it uses
(make, python3) and fails if one of the others is missing.

## Commands

The test command, which CI runs:

    make ci

It runs `signoff run signoff/rce.toml --only lock,design,bench,coverage,mutants`,
the four-state reset simulation and its failing copy, the flow through global
placement with the placement, constraint and floorplan checks, the placement
figures, `signoff run --early` on the placed database, the floorplan check
on a copy with one bank flipped, which must fail, and the scan shift
simulation through all 16 chains with its copy of one chain cut short, which
must fail.

The full build and sign-off, from a clean checkout (about two and a half
hours with eight threads; `NUM_CORES` sets the threads):

    make signoff

It runs the flow to GDS (`make finish`), checks the committed bump feed
points against the floorplan, runs `signoff run signoff/rce.toml` in full, and
then the project's own checks on the final database: the scan shift
simulation and its broken chain, the four-state reset simulation and its
broken copy, the placement figures (utilization, SLVT share), and the clock
report and its broken copy. Its last line counts the passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into `build/rce` |
| `make bench` | bench, coverage and mutants under `signoff` |
| `make four-state` | Icarus reset simulation with X-initialized macros |
| `make place-figures` | counts, utilization and SLVT share of a database (`CHECK_ODB=`) |
| `make clock-report` | insertion delay, skew, port-register offsets and SRAM clock slews (`ODB=`) |
| `make congestion-map` | picture and summary of global-route usage (`ODB=`, `OUT=`) |
| `make scan-shift` | shifts a pattern through every scan chain of a database (`ODB=`) in Icarus |
| `make bumps` | writes `signoff/rce.bumps.toml` from the floorplan |
| `make ir-estimate` | OpenROAD's static drop estimate on the placed design, fed at every M9 strap |
| `make eco` | timing ECO on the routed database into the `eco` flow variant |

`build/` is where every result goes; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review |
| `rtl/` | RTL, one module per file |
| `model/`, `tb/` | reference model and testbench |
| `tests/` | test inputs, four-state simulation, cell models for it, deliberate faults |
| `constraints/` | one SDC per mode |
| `flow/` | flow settings and hooks |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |

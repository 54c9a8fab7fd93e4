# Satinwood-RCE

Satinwood-RCE is the beam-model ray-casting likelihood engine of a robot
localization SoC. For each particle pose it casts every beam of the current
range scan through a 512 x 512-cell occupancy window held in eight SRAM banks,
finds where each beam stops with eight one-cell-a-cycle marchers, and adds the
beam-model log-likelihood of the measured range into the particle's score. The
block is one flat level, `rce`, in SystemVerilog, implemented in ASAP7 at
1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks, with 11
SRAM macros.

![rce, run closure-2, cells coloured by unit](runs/closure-2-units.png)

The picture is the closed database of run closure-2, with every standard cell
coloured by its unit and the macros named: the load-port registers in the
strip over the macro row, the crossbar and bank logic at the channel mouths,
the marchers below them and the scorer across the south. Its congestion map
at global route is `runs/closure-2-congestion.png`.

## Status

The base closure is **signed off**: `signoff run signoff/rce.toml` ends
SIGNOFF PASS on the closed database of run closure-2 with `runs/signoff.csv`
recorded from it (`--record`), after the full run of `make signoff` ended
SIGNOFF OPEN with only the record open. Release 1.0 is **not** declared: the
kit-update ECO, its sign-off and the hand-off views of both databases are not
done.

Closure-2 is the redesigned macro row of closure-1 with 0.48 um between the
west column's macros, built from a clean clone with `make signoff`
(`11 passed, 0 failed`). The base route ended with no violation; the closure
ECO (`make closure`) then repaired the base's last misses on its own
extraction (SS setup -47.2 to +2.8 ps, FF hold -3.6 to +7.6 ps, one slew pin)
with 120 instances changed (94 added, 26 resized). Routing, DRC and LVS are
clean, and every timing, clock, electrical, power, IR and verification check
passes. See `runs/closure-2.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup +2.8 ps at SS, +168.8 TT, +253.8 FF (base before the ECO: -47.2 ps) | closure-2, sign-off |
| Hold, every mode and corner | no violation | func +22.9 / +16.1 / +7.6 ps at SS / TT / FF; shift +16.5 / +6.1 / +0.7 ps | closure-2, sign-off |
| Shift mode at 100 MHz | no violation | setup +738 ps | closure-2, sign-off |
| Particle latency, 60 beams of 64 cells, idle engine | < 1,000 cycles | 878 cycles | closure-2, sign-off bench |
| Throughput, sustained | >= 0.5 steps per marcher per cycle | 0.597 | closure-2, sign-off bench |
| Placed instances | about 50,000 | 51,884 cells and 11 macros (1,776 taps) | closure-2, `make place-figures` |
| Utilization, cells, taps and macros over the core | 56% at 1.4 : 1 | 56% starting, 57.8% final; core 224.8 x 160.7 um, die 37,798 um2 | closure-2 |
| SLVT share | at most 32% of cells | 9.2% | closure-2, `make place-figures` |
| Static IR drop per rail | at most 2% | 0.95% at the bump model | closure-2, sign-off |
| Clock insertion and skew (aim about 300 ps, under 60 ps at SS) | project's aim | mean 323 ps, skew 46.8 ps at SS | closure-2, `make clock-report` |
| Clock-pin slew at TT | at most 60 ps | 21.5 ps | closure-2, sign-off |
| Port registers near the mean | specification's 30 ps; sign-off's 50 ps | 30.3 ps at SS, 0 of 410 over sign-off's limit; 0.3 ps over the specification's | closure-2, sign-off |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 292 ps against 320 at SS | closure-2, sign-off |
| Routing, DRC, LVS | clean | clean | closure-2, sign-off |
| Crossings, equivalence, gate-level simulation | pass | pass | closure-2, sign-off |
| Scan shift through all 16 chains | pass | pass | closure-2, `make scan-shift` |
| Line and branch coverage | 90% | 100% and 100% | closure-2, sign-off; `make ci` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7% and 90% | closure-2, sign-off |
| ECO on the kit update | zero banned cells, all targets | not run on the closed database; 0 banned cells in full-1 | none |

Closed:

- The specification and interface specification, the full-size RTL
  (`MARCHERS` = 8) with its reference model and self-checking testbench, line
  and branch coverage at 100% in CI, and the functional and shift-mode
  constraints.
- The flow from RTL to GDS with its floorplan, power grid, scan stitching,
  clock tree with SRAM clock buffers, routing and the checks of each stage,
  and the closure ECO on the routed base (`make closure`); `make signoff`
  runs them, the whole sign-off and the project's own checks.
- The redesigned floorplan, reviewed against the requirements and the plan
  (entries P1 to P3 of the design review), with the west-column gap of entry
  L1, and its check in CI.
- Every clock-domain crossing and reset input listed with its scheme; the
  bump feed points for the drop check.
- Hand-off views (`make views`) with their read-back check, tried on full-1,
  and the integration notes in `doc/integration.rst` (written for full-1).
- The kit-update scripts: updated views with their own check, the banned-cell
  count, the ECO stage and its sign-off configuration `signoff/rce_eco.toml`.

Open:

- The kit-update ECO on the closed database, `signoff run
  signoff/rce_eco.toml`, the views of the closed and ECO databases, the
  integration notes for them and release 1.0 are not done.
- The closure ECO's detailed route reports 1,378 violations that sign-off's
  rule check does not find, and spends about an hour on iterations that
  change nothing; the cause is not known.
- The ECO times the functional mode only: shift-mode hold from the scan
  inputs is +0.7 ps at FF, and SS setup +2.8 ps.
- The port registers stand 30.3 ps from the mean at SS, within sign-off's
  50 ps but 0.3 ps over the specification's 30 ps.
- Range buffer 0's SRAM clock pin has 97.4 ps of slew at SS on the flow's
  extraction (the TT limit passes).
- The IR figure of sign-off comes from a bench activity without glitches and
  the macros' stated power only.

## RTL freeze

The RTL is frozen at 9876550, the freeze commit: `rtl/` has not changed since, and
full-1 was built from it. The outline that
56% utilization at 1.4 : 1 gives on its synthesized netlist is fixed: core
224.802 x 160.650 um, die 229.122 x 164.970 um, 37,798 um2. A later change
to `rtl/` needs a reason from a report, a review or a failing test.

Figures in this file come from run closure-2 (`make signoff` in a clean
clone: the base flow at 8f78240, the closure ECO, sign-off and checks at
1403736, which changes no input of the base flow) and its sign-off runs,
except where the table names another run; the run records in `runs/` give
the report lines behind them.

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

The full build and sign-off, from a clean checkout (about four hours with
eight threads in closure-2; `NUM_CORES` sets the threads):

    make signoff

It runs the flow to GDS (`make finish`, flow variant `base`), then the
closure ECO on the routed base (`make closure`, into flow variant `closed`),
checks the committed bump feed points against the floorplan, runs
`signoff run signoff/rce.toml` in full on the closed database, and then the
project's own checks on that database: the scan shift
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
| `make unit-picture` | picture of a database with cells coloured by unit (`ODB=`, `OUT=`) |
| `make closure`, `closure-repair` | closure ECO on the routed base into the `closed` flow variant; `closure-repair` stops before the router |
| `make views`, `views-check` | hand-off views of the closed base or `VARIANT=eco`, and their read-back check |
| `make kit-update` | the kit update's Liberty, extraction rules and layer RC under `build/kit` |
| `make banned-count` | banned instances of a database (`ODB=`) |
| `make eco`, `eco-check` | kit-update ECO on the closed base into the `eco` flow variant, and its SRAM and banned-cell check |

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
| `mk/` | make targets of the ECO, the hand-off views and the pictures |
| `scripts/` | the project's own checks and figures |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and run records |

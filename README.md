# Satinwood-RCE

Satinwood-RCE is the beam-model ray-casting likelihood engine of a robot
localization SoC. For each particle pose it casts every beam of the current
range scan through a 512 x 512-cell occupancy window held in eight SRAM banks,
finds where each beam stops with eight one-cell-a-cycle marchers, and adds the
beam-model log-likelihood of the measured range into the particle's score. The
block is one flat level, `rce`, in SystemVerilog, implemented in ASAP7 at
1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks, with 11
SRAM macros.

![rce, run eco-1, cells coloured by unit](runs/eco-1-units.png)

The picture is the kit-update ECO's database of run eco-1, with every
standard cell coloured by its unit and the macros named: the load-port
registers in the strip over the macro row, the crossbar and bank logic at
the channel mouths, the marchers below them and the scorer across the south.
The base's congestion map at global route is `runs/closure-2-congestion.png`
(the base of closure-3 is the same database).

## Status

Two products are released from the same RTL: the base with its kit-update
ECO (release 1.0.1, just below) and the compact derivative (release 1.1,
after the base's tables). Since 1.0.1 the documents and the sign-off
configurations' crossing reasons have changed in text only, and the closure
script has gained steps that only the derivative's closure sets (`make -n
closure` prints the base's commands unchanged). The base's and the ECO's
builds have not been run again since.

**Release 1.0.1.** Its databases were built by one `make signoff
NUM_CORES=8` from a clean checkout of b82ea3c into an empty build folder
(`runs/release-1.0.1.rst`), which ended `18 passed, 0 failed` after 16,881 s
(4 h 41 min). Its two sign-off steps closed with:

    SIGNOFF PASS rce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rce_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both sign-offs compared their figures with `runs/signoff.csv`, which the
`--record` runs on the first 1.0.1 build wrote; that build's databases are
this build's byte for byte (same SHA-256). On this build's databases,
`signoff run signoff/rce.toml --release` ended `SIGNOFF PASS rce: 29
passed` and `signoff run signoff/rce_eco.toml --release` ended
`SIGNOFF PASS rce_eco: 30 passed`.

| Target | Limit | Base, closed (1.0.1) | ECO on the kit update (1.0.1) |
|---|---|---|---|
| Core clock, SS, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup +2.4 ps at SS, +169.2 TT, +253.9 FF | +8.9 / +176.9 / +259.7 ps |
| Hold, every mode and corner | no violation | func and shift +21.3 / +16.5 / +9.0 ps at SS / TT / FF | func and shift +21.2 / +16.6 / +9.5 ps |
| Port registers near the mean | specification's 30 ps | 17.7 / 22.1 / 24.4 ps at SS / TT / FF | 18.8 / 23.1 / 25.1 ps |
| Static IR drop per rail | at most 2% | 0.95% VDD, 0.63% VSS | 0.96% VDD, 0.63% VSS |
| Power | reported | 72.98 mW | 73.07 mW |
| Instances changed by the ECO | reported | 135 (closure: 106 added, 29 resized) | 56 (12 added, 44 resized) |

The 1.0.1 figures come from the sign-off reports of the release build
(`build/signoff/rce/report.json` and `build/signoff/rce_eco/report.json`),
which equal those of the record runs, and from the ECO logs. The table below is release 1.0's, kept
for its other rows (cells, utilization, SLVT share, slews, coverage,
mutants, throughput), which the 1.0.1 ECOs do not move by more than the
cells they add.

| Target | Limit | Base, closed (closure-3) | ECO on the kit update (eco-1) |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | setup +0.9 ps at SS, +167.0 TT, +254.0 FF | +9.4 / +176.4 / +259.5 ps (-18.5 at SS before the ECO) |
| Hold, every mode and corner, 8 ps uncertainty | no violation | func +22.6 / +16.3 / +7.8 ps, shift +15.8 / +4.7 / +0.9 ps at SS / TT / FF | func +22.4 / +16.5 / +8.2 ps, shift +17.3 / +5.8 / +0.6 ps |
| Shift mode at 100 MHz | no violation | setup +738 ps | setup +732 ps |
| Port budgets, ring at 5 ns | met | met (sign-off) | met (sign-off) |
| Particle latency, 60 beams of 64 cells, idle engine | < 1,000 cycles | 878 cycles (sign-off bench) | 878 cycles |
| Throughput, sustained | >= 0.5 steps per marcher per cycle | 0.597 | 0.597 |
| Placed instances | about 50,000 | 51,884 cells and 11 macros (1,776 taps) | 51,897 cells and 11 macros |
| Utilization, cells, taps and macros over the core | 56% at 1.4 : 1 | 56% starting, 57.8% final; core 224.8 x 160.7 um | 57.8% |
| SLVT share | at most 32% of cells | 9.2% (`make place-figures`) | 9.2% (4,788 SLVT) |
| Static IR drop per rail, bump model | at most 2% | 0.95% VDD, 0.63% VSS | 0.96% VDD, 0.63% VSS |
| Port registers near the mean | specification's 30 ps; sign-off's 50 ps | 29.8 ps at SS, 30.5 ps at FF | 30.8 ps at SS, 31.1 ps at FF |
| Clock-pin slew at TT | at most 60 ps | 21.3 ps | 21.7 ps |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 292.5 ps at SS | 0 pins over; worst slew 302.8 ps |
| Routing, DRC, LVS | clean | clean | clean |
| Crossings, equivalence, gate-level simulation | pass | pass | pass |
| Scan shift through all 16 chains | pass | pass | pass (`make scan-shift-eco`) |
| Line and branch coverage | 90% | 100% and 100% | same RTL |
| Mutants caught | 85% of 30, 70% of 20 in control | pass (sign-off) | pass (sign-off) |
| Banned cells after the kit update | 0 | 0 (none mapped) | 0; 58 instances changed: 13 added, 0 removed, 45 resized, 0 moved, 606 nets rerouted |
| Clock insertion and skew (aim about 300 ps, under 60 ps at SS) | project's aim | mean 324 ps, skew 46.1 ps at SS (`make clock-report`) | mean 329 ps, skew 47.9 ps at SS |

Each base figure comes from the sign-off of closure-3's closed database
(`build/signoff/rce/report.json`) unless the row names a script; each ECO
figure from the sign-off of eco-1 (`build/signoff/rce_eco/report.json`).

Closed:

- The specification and interface specification, the full-size RTL
  (`MARCHERS` = 8) with its reference model and self-checking testbench, line
  and branch coverage at 100% in CI, and the functional and shift-mode
  constraints.
- The flow from RTL to GDS with its floorplan, power grid, scan stitching,
  clock tree with SRAM clock buffers, routing and the checks of each stage;
  the closure ECO on the routed base (`make closure`) and the kit-update ECO
  on the closed database (`make eco`); `make signoff` runs them, both
  sign-offs and the project's own checks.
- The redesigned floorplan with the west-column gap, and its check in CI.
- Every clock-domain crossing and reset input listed with its scheme; the
  bump feed points for the drop check.
- The kit-update scripts with their own check and its failing copies, the
  banned-cell count, the replacement step tried on a planted copy, and the
  ECO check (SRAM places, banned cells) with its failing copies.
- Hand-off views of both databases and the integration notes.

Closed in 1.0.1 (commits 624e568 to the head of this README):

- Both ECOs time the functional and the shift mode at every corner, each
  corner in a session of its own, before the ECO, after every repair round
  and after routing; they repair shift-only hold with functional setup
  guarded and stop with the worst path printed when a mode is negative.
- The port-register step resizes the tree above late registers; sign-off
  reads 24.4 ps (base) and 25.1 ps (ECO) at worst, within the
  specification's 30 ps, and the clock report fails on a register over
  30 ps, seen to fail on a late fault copy.
- Shift-mode hold at FF is +9.0 ps (base) and +9.5 ps (ECO), from +0.9 and
  +0.6 ps in release 1.0.
- The LEF abstract obstructs M1 to M9 over the whole outline outside the
  pins, and its check compares the obstructions with the outline, seen to
  fail on release 1.0's abstract (built on release 1.0's databases).
- The causes of RSZ-0074 and DRT-1231 (`runs/eco-stops-1.rst`).
- `make signoff` from a clean checkout passed end to end (above), and the
  views of both 1.0.1 databases were rebuilt and read back with the new LEF
  check (`runs/views-2.rst`); `doc/integration.rst` gives their figures.

Open:

- RSZ-0074: the closure routes its new cells globally before the detailed
  router gives them access points, so 28 nets of the closed database keep
  guides that miss a pin by one GCell, and a fresh global route gives the
  routed nets no route at all. The kit-update ECO therefore estimates its
  changed nets from placement. No repair that keeps the routed wires was
  found.
- DRT-1231: the first route attempt of each ECO stops on an untouched
  scan-enable pin whose wire the base route left split exactly on a router
  worker's edge; the ECO removes that wire and routes again (about 5
  minutes). This is the router's behaviour; a removal before the first
  attempt was tried on a cut-down database only.
- Power and IR rest on a bench activity without glitches and on the SRAMs'
  stated power only; SRAM timing is typical only, so figures through an
  SRAM are estimates.

**Compact derivative, release 1.1.** Flow variant `compact`
(`flow/config_compact.mk`) on the updated kit from synthesis on, with its
own sign-off configuration `signoff/rce_compact.toml`, bump model, closure
ECO into `compact_closed`, `make signoff-compact` and `make views
VARIANT=compact`. Its floorplan was chosen from three trials through global
route (`runs/compact-trial-1.rst` to `compact-trial-3.rst`) and reviewed
(entries D1 to D6 of the design review). Its release build is compact-5
(`runs/compact-5.rst`): a fresh clone of 4cf6e6c at twelve threads, which
took 3dcfb1a during the clock tree step (the commits between them change no
file that the flow's stages read), ran `make compact-finish` (1 h 50 min)
and `make compact-closure` (1 h 8 min). The closure runs in two passes; the
second splits the scan-enable nets with a load over 270 ps behind new
buffers, which took the scan-enable pins from up to 372.4 ps to 255.7 ps
(compact-4 had failed sign-off on 27 to 31 of them over the 320 ps limit).
Release 1.1 is the database that the flow and closure of 3dcfb1a build,
with its sign-off figures recorded in b958320. On that database:

    signoff run signoff/rce_compact.toml --record     SIGNOFF PASS rce_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff-compact NUM_CORES=12                 SIGNOFF PASS rce_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; 10 passed, 0 failed
    signoff run signoff/rce_compact.toml --release    SIGNOFF PASS rce_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

| Target | Limit | Compact, measured | Run |
|---|---|---|---|
| Die area | at most 34,000 um2 | 33,140 um2 (206.982 x 160.110 um) | compact-1, compact-5 sign-off |
| Outline | rectangle, 1.2 : 1 to 1.6 : 1 | 1.30 : 1 | compact-1 |
| Starting utilization | 63% to 65% | 64%; 66.2% final | compact-1, compact-5 |
| Banned cells | 0 | 0 on the closed database (`make banned-count`) | compact-5 |
| Global route | no overflow | 0 on every layer, 25.12% used | compact-5 |
| Setup at SS, 1.0 GHz | no violation | +16.3 ps (+195.0 TT, +273.4 FF); -61.9 on the routed database before the closure | compact-5 sign-off |
| Hold, both modes, every corner | no violation | +24.6 / +16.4 / +9.8 ps at SS / TT / FF | compact-5 sign-off |
| Port registers near the mean | specification's 30 ps; sign-off's 50 ps | 22.7 / 21.5 / 24.6 ps at SS / TT / FF | compact-5 sign-off |
| Slew, capacitance | Liberty and SDC limits | 0 pins over; worst slew 298.4 ps at SS (a data pin), scan-enable pins at most 255.7 ps | compact-5 sign-off and closure log |
| Clock-pin slew at TT | at most 60 ps | 21.5 ps | compact-5 sign-off |
| SLVT share | at most 32% | 9.1% (4,768 cells) | compact-5 (`make place-figures`) |
| Static IR drop per rail | at most 2% | 1.45% VDD, 0.61% VSS | compact-5 sign-off |
| Power | reported | 73.08 mW | compact-5 sign-off |
| Routing, DRC, LVS | clean | 0 router, 0 deck violations; LVS passed | compact-5 sign-off |
| Throughput, latency | as the base | 0.597 steps per marcher per cycle, 878 cycles | compact-5 sign-off |
| Scan shift through all 16 chains | pass | pass, and its broken chain fails | compact-5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS rce_compact, also with `--release` | compact-5 |
| Hand-off views | read back | `make views VARIANT=compact`: slacks as sign-off; `views-check` 11 passed, its three altered abstracts failed | compact-5 |

Each derivative figure comes from the run named in its row.

Open for the derivative:

- The release build ran as `make compact-finish`, `make compact-closure`,
  the `--record` sign-off and then `make signoff-compact` in one clone and
  build folder, not as one `make signoff-compact` from an empty folder.
- The scan-enable split counts every net of a cell whose scan-enable pin
  moved as touched, so the closure also reroutes those cells' clock and data
  nets (473 of 540 touched nets in compact-5). Its 150 ps target on
  placement estimates rests on one net's ratio of extraction to estimate
  (361 to 198 ps).
- One hold endpoint at FF is at +9.8 ps, under the closure's 10 ps repair
  margin (not a violation).

## RTL freeze

The RTL is frozen at 9876550, the freeze commit: `rtl/` has not changed since, and
full-1 was built from it. The outline that
56% utilization at 1.4 : 1 gives on its synthesized netlist is fixed: core
224.802 x 160.650 um, die 229.122 x 164.970 um, 37,798 um2. A later change
to `rtl/` needs a reason from a report, a review or a failing test.

Figures in this file come from the release build of 1.0.1 (databases built
from b82ea3c, `runs/release-1.0.1.rst`) and, in release 1.0's table, from
runs closure-3 and eco-1 and their sign-off runs, except where a table names
another run; the derivative's figures come from compact-5, whose closed
database was built by the flow and closure of 3dcfb1a (`runs/compact-5.rst`).
The run records in `runs/` give the report lines behind them.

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

The full build and sign-off, from a clean checkout (in closure-3 and eco-1
at eight threads: base flow 134 minutes, closure 37, ECO 40, each sign-off
about 18; `NUM_CORES` sets the threads):

    make signoff

It runs the flow to GDS (`make finish`, flow variant `base`), then the
closure ECO on the routed base (`make closure`, into flow variant `closed`),
checks the committed bump feed points against the floorplan, runs
`signoff run signoff/rce.toml` in full on the closed database, and then the
project's own checks on that database: the scan shift
simulation and its broken chain, the four-state reset simulation and its
broken copy, the placement figures (utilization, SLVT share), and the clock
report and its broken copy. It goes on with the kit update's failing copies,
the banned count of the closed database, the kit-update ECO (`make eco`,
into flow variant `eco`), its SRAM and banned-cell check and their failing
copies, `signoff run signoff/rce_eco.toml` and the scan shift of the ECO's
netlist. Its last line counts the passed and failed steps. `make eco` alone
runs the kit-update ECO on an existing closed database, and `make views`
and `make views VARIANT=eco` write the hand-off views of each into
`build/views/closed` and `build/views/eco`.

The compact derivative has its own full build and sign-off,
`make signoff-compact`: its flow, the closure ECO into flow variant
`compact_closed`, `signoff run signoff/rce_compact.toml` and the project's
checks on that database. `make views VARIANT=compact` writes its hand-off
views into `build/views/compact`.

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
| `make compact-synth`, `compact-floorplan`, `compact-place`, `compact-cts`, `compact-route`, `compact-finish` | flow stages of the compact derivative (flow variant `compact`, updated kit) into `build/compact` |
| `make compact-trial` | a floorplan trial of the derivative through global route into `build/compact-TRIAL`, with its settings on the command line |
| `make compact-setup-report`, `compact-congestion-map`, `compact-check-floorplan`, `compact-check-place` | setup at SS, congestion map and checks of a derivative database (`ODB=`, `OUT=`, `TRIAL=`) |
| `make channel-usage` | routes across each pin channel of a globally routed database (`ODB=`, `OUT=`) |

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

# Satinwood-RCE

Satinwood-RCE is the beam-model ray-casting likelihood engine of a robot
localization SoC. For each particle pose it casts every beam of the current
range scan through a 512 x 512-cell occupancy window held in eight SRAM banks,
finds where each beam stops with eight one-cell-a-cycle marchers, and adds the
beam-model log-likelihood of the measured range into the particle's score. The
block is one flat level, `rce`, in SystemVerilog, implemented in ASAP7 at
1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks, with 11
SRAM macros.

![Placed rce, trial-3](runs/trial-3-place.png)

The picture is the placed database of run trial-3 (not yet routed): the macro
row on the north edge, logic in the band below.

## Status

The design is **not signed off**. It has been placed, taken through the clock
tree and globally routed; it has not been detail-routed or streamed to GDS,
and no full `signoff run` has been made.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | 1.0 GHz | WNS -25 ps, TNS -0.04 ns at placement, ideal clocks | trial-3, 9876550 |
| Particle latency, 60 beams of 64 cells, idle engine | < 1,000 cycles | 878 cycles | bench `workload`, 9876550 |
| Throughput, sustained | >= 0.5 steps per marcher per cycle | 0.597 | bench `workload`, 9876550 |
| Placed instances | about 50,000 | 46,575 cells and 11 macros before the clock tree (trial-3, 9876550); 53,049 cells and 11 macros after it (cts-1, e4db223) | trial-3, cts-1 |
| Utilization, cells, taps and macros over the core | 56% at 1.4 : 1 | 56.1%, core 224.8 x 160.7 um | trial-3, 9876550 |
| SLVT share | at most 32% of cells | 9.3% | trial-3, 9876550 |
| Static IR drop per rail | at most 2% | macro row 1.74% (OpenROAD estimate at placement, cells idle) | trial-2, e4db223 |
| Line and branch coverage | 90% | 100% and 100% | `make bench`, 7de60df |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (survivors in `runs/mutants.rst`) | `make bench`, 7de60df |
| Setup and hold in both modes at SS and FF, extracted | no violation | not run | |
| Port skew, clock slew, DRC, LVS, antennas | sign-off | not run | |
| ECO on the kit update | zero banned cells, all targets | not started | |

Closed: the specification and interface specification, the full-size RTL
(`MARCHERS` = 8) with its reference model and self-checking testbench, the
functional and shift-mode constraints, and the flow through detailed
placement with its floorplan, power grid, scan stitching and checks.

Open:

- Timing at placement misses by 25 ps on four endpoints (trial-3), the worst
  in the marcher's one-cycle step. After the clock tree (cts-1) setup misses
  by 30 ps and hold at FF by 11 ps, with 343 ps of clock skew from unbalanced
  gated branches.
- Global routing (route-1) has no overflow on any layer, but the repair after
  it could not legalize two wire buffers, most likely on the load-port nets
  that cross the macro row; detailed routing was not reached.
- Detailed routing, GDS and a full `signoff run` in both modes have not been run, so
  gate-level simulation, equivalence, crossings, extracted slack, clocks,
  electrical rules, IR drop, DRC and LVS are unjudged.
- The IR estimate with every cell at OpenSTA's default activity gives 5.2% on
  VDD and 10.8% on VSS, far over the 2% budget; the grid over the logic band
  must be checked at the workload's activity in the full run.
- The scan shift simulation has run on placed and clock-tree databases only;
  there is no final netlist yet.
- RTL freeze is not declared; the outline follows the synthesized area.

Figures in this file come from the commits named in the table; the run
records in `runs/` give the report lines behind them.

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

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into `build/rce` |
| `make bench` | bench, coverage and mutants under `signoff` |
| `make four-state` | Icarus reset simulation with X-initialized macros |
| `make place-figures` | counts, utilization and SLVT share of the placed design |
| `make ir-estimate` | static drop at the bump model on the placed design |
| `make scan-shift` | shifts a pattern through every scan chain of a database (`ODB=`) in Icarus |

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

# Zarautz-DATR

Zarautz-DATR is the decoder-aided timing recovery engine of a hard-disk read
channel. When the on-the-fly LDPC decode of a 4 KiB sector fails, the block
keeps that sector's sampled waveform, and between the decoder's global
iterations it interpolates the waveform again, steered by the decoder's
latest soft decisions, so that the decoder can retry without waiting for
another revolution. It is one flat block, `datr`, in ASAP7 at 1.08 GHz, with
six units, eight SRAM macros and P = 5 interpolator lanes.

![Routed layout at P = 5](runs/012-routed-layout.png)

The picture is the routed design of record 012 before fill (macros blue,
standard cells orange, pins red).

**Status: not signed off.** One routed, scan-stitched layout has been judged
by a full run of `signoff run signoff/datr.toml` in both modes at SS, TT and
FF, and by the project's own scripts. Its misses stand in `signoff/pending`
with their figures, so the run ends SIGNOFF OPEN at best, not SIGNOFF PASS.

## Targets

Figures come from commit `862c2f0` (RTL frozen at `7eafe88`): the flow run
to GDS of record 012, the sign-off run on its `final.odb` and `final.gds`,
and the own scripts on the same database with the flow's extraction
(`make extract`). The macros have a typical Liberty only, so every timing
figure that touches them is an estimate.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lanes P | 3 to 5, nearest 48,000 instances | 5 | synthesis and placement at P = 4 and 5 (record 003) | met |
| instances (standard cells, taps, fill and decap aside) | about 48,000 | 39,380 routed, 36,399 synthesized | record 012 | below the estimate, reported as is |
| pass cycles for a full sector | 36,864/P + 184 = 7,556.8 | 7,395 | sign-off `bench` and `gatesim` (bench `test=workload`) | met |
| setup at SS with 5% OCV, extracted | 0 ps | +9.6 ps worst, every mode and corner (sign-off `slack`, 36 of 36 items) | record 012 | met |
| hold at SS, TT and FF in both modes | 0 ps | +1.4 ps worst (sign-off `slack`, and `make hold-report` on every group) | record 012 | met |
| hold report by group | every group at every corner | complete, no failing endpoint (`make hold-report`) | record 012 | met |
| skew per domain | 80 ps | 71.5 / 29.7 / 34.9 ps at SS (clk_core / clk_cfg / clk_dec), scan_clk 84.9 ps at SS; all within at TT and FF | `make clock-report`, record 012 | missed on scan_clk at SS |
| insertion delay | 350 ps | 317.1 / 261.6 / 292.9 / 346.7 ps at SS (clk_core / clk_cfg / clk_dec / scan_clk) | `make clock-report`, record 012 | met |
| clock-pin slew at TT | 60 ps (sign-off) | 79.3 ps on 16 of 5,891 clock pins | sign-off `clocks` | missed |
| hold buffers and delay cells | 10% of standard-cell area | 3.65% (2,076 cells, 211.9 um2) | `make cell-report`, record 012 | met |
| SLVT share | 25% of cells | 8.75% | `make cell-report`, record 012 | met |
| utilisation at floorplan | 53% | 52.9% | `make cell-report` | met |
| static IR drop per rail | 2.5% | 3.32% on VDD, 3.20% on VSS, at the output FIFO macro (estimate: macro power as specified) | sign-off `ir`, record 012 | missed |
| scan chains | 16, balanced within 5% | 16 chains of 368 to 369 flip-flops (0.3%), 2 lockup latches; every chain shifts in `make scan-shift` | records 006, 010, 012 | met |

## What is closed and what is open

Closed at this commit:

* The specification, the interface description and the review table
  (`doc/`), and the RTL, frozen at `7eafe88` (see the specification's section
  "RTL freeze").
* The bench, coverage (in CI) and mutant bars, gate-level simulation of the
  synthesized and final netlists, equivalence and the proof against the RTL.
* The flow from synthesis to GDS with scan stitching, clock trees, routing,
  post-route repair, fill and the hand-off views (`make views`, see
  `doc/handoff.rst`), and the project's own scripts: hold report by group,
  cell report, clock report, scan shift simulation and the four-state check.
* On the final layout the sign-off checks of placement, routing, grid,
  macros, DRC, LVS, structure, crossings, parasitics, electrical rules, slack
  in both modes at every corner, constraints, exceptions, power, gate-level
  simulation, mutants and goals passed. The run ended SIGNOFF FAIL on `ir`,
  `clocks`, `sdc` and `record`, each listed below.

Open, each in `signoff/pending` with its figure and cause:

* Clock-pin slew at TT on 16 pins (79.3 ps against 60 ps).
* `scan_clk` skew at SS (84.9 ps against 80 ps), which keeps review finding DR6 a miss.
* Static IR drop at the output FIFO macro (3.32% on VDD against 2.5%).
* The surviving mutants listed in `tb/README.rst`, which no port-level test
  shows.
* The `sdc` miss of that run (no functional budget for `scan_in`) is
  answered in the configuration but was not run again, and `record` needs
  a run with `--record`.
* Record 012 lists what else the full run reported and what was not run.

## Tools

## Tools

The project needs the `signoff` command of this machine, which is its
sign-off: only `SIGNOFF PASS` from it is signed off. It also uses Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, all
as installed.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It regenerates the model's cases and the coefficient package and compares
them with the committed ones, runs `signoff run signoff/datr.toml --only
lock,design,bench,coverage,mutants`, runs `make xcheck`, builds the flow through global placement and scan stitching with
the floorplan check (chains included), and runs `signoff run signoff/datr.toml --early` on the
placed database.

Other targets are listed by `make help`. `make signoff` builds every stage
from synthesis to GDS and the views in `build/datr/`, runs `signoff run
signoff/datr.toml` and the own scripts (`make own-checks`, `make
scan-shift`, `make xcheck` and the floorplan check on the final database),
and fails at the end if any of them failed. It takes about two and a half
hours on 8 threads and runs outside CI. Build outputs go to `build/datr/`.
Make `build/` a link to a folder of your own outside the checkout if you
want results to survive a new checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `datr.sv` is the top |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level bench, the four-state bench and the scan shift bench |
| `model/` | the reference model and the generators of the coefficient table and the cases |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC of the func and shift modes, and the flow's own SDC |
| `flow/` | one script per stage, and the settings by stage |
| `scripts/` | the project's own checks: floorplan, hold report, cell report, clock report, scan shift and four-state simulation |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

# Zarautz-DATR

Zarautz-DATR is the decoder-aided timing recovery engine of a hard-disk read
channel. When the on-the-fly LDPC decode of a 4 KiB sector fails, the block
keeps that sector's sampled waveform, and between the decoder's global
iterations it interpolates the waveform again, steered by the decoder's
latest soft decisions, so that the decoder can retry without waiting for
another revolution. It is one flat block, `datr`, in ASAP7 at 1.08 GHz, with
six units, eight SRAM macros and P = 5 interpolator lanes.

![Placed layout at P = 5](runs/005-placement-p5.png)

The picture is the placed design of record 005 (macros blue, standard cells
orange, pins red).

**Status: not signed off.** The design has been taken through placement,
scan stitching and a first clock-tree stage. The first trees miss the
insertion and skew limits, and routing, GDS and the full sign-off run have
not been run yet, so most targets below are still open.

## Targets

Figures come from the RTL of commit `d3acc03` (unchanged since): its flow
run to placement (record 005 in `runs/`), the scan and clock-tree run on it
(record 006), and the sign-off command's bench, coverage and mutant runs on
the same RTL. Placement
figures use ideal clocks at SS, so they are estimates of what the routed
design will give.

| target | limit | measured | run | state |
|---|---|---|---|---|
| lanes P | 3 to 5, nearest 48,000 instances | 5 | synthesis and placement at P = 4 and 5 (record 003) | met |
| instances (standard cells after placement repair) | about 48,000 | 35,977 placed, 36,356 synthesized | run 005 | below the estimate, reported as is |
| pass cycles for a full sector | 36,864/P + 184 = 7,556.8 | 7,395 | bench `test=workload` | met (RTL) |
| setup at SS, placement, within 5% of the period | -46 / -93 / -50 ps | +117.4 / +287.5 / +270.1 ps (clk_core / clk_cfg / clk_dec) | run 005 | met at placement |
| setup at SS with OCV after routing | 0 ps | not run | | open |
| hold at SS, TT and FF in both modes | 0 ps | not run | | open |
| skew per domain | 80 ps | 139.2 / 36.5 / 69.3 / 150.3 ps (clk_core / clk_cfg / clk_dec / scan_clk), macro pins counted, SS, before routing | record 006 | missed (clk_core, scan_clk) |
| insertion delay | 350 ps | 488.1 / 472.3 / 464.4 / 597.7 ps, SS, before routing | record 006 | missed |
| hold buffers and delay cells | 10% of standard-cell area | 1.72% at SS after the first tree (33 hold endpoints still failing; TT and FF not run) | record 006 | open |
| SLVT share | 25% of cells | 5.7% at placement | run 005 | met at placement |
| utilisation at floorplan | 53% | 53.0% | run 005 | met |
| static IR drop per rail | 2.5% | not run | | open |
| scan chains | 16, balanced within 5% | 16 chains of 368 to 369 flip-flops (0.3%), 2 lockup latches | record 006 | met on the stitched database |

## What is closed and what is open

Closed at this commit:

* The specification, the interface description and the review table
  (`doc/`), with every serious review finding covered by a bench run.
* The bit-exact reference model and the bench cases it writes (`model/`,
  `tests/cases/`).
* The whole RTL (`rtl/`), which passes all twelve bench runs and the
  sign-off's mutant bars (29 of 30 over all modules and 15 of 20 in control
  logic on the default draw), and the four-state Icarus simulation
  (`make xcheck`), in which no control output is unknown after reset. Coverage is 99.8% of lines and 99.5% of branches, and is checked in CI.
* The flow through placement, with the floorplan, the power grid and the
  constraints of both modes, and the early sign-off run on the placed
  database.

Open:

* Clock trees within 350 ps of insertion and 80 ps of skew, hold repair at
  TT and FF, routing, GDS and the hand-off views, and with them the full
  sign-off run and every target that needs a routed layout.
* A timing exception with a written reason for the scan paths through the
  lockup latches, which the flow's SDC times on the functional clocks, and
  the `dec_out_ready` input into two clock-gate enables, which misses setup
  by up to 51 ps after the tree (record 006).
* The project's own scripts for skew and insertion, hold by group and corner,
  hold-cell area, SLVT share on the final layout and the scan shift
  simulation.
* The review findings DR6, DR7 and DR12 (clock insertion and skew, macro
  hold, `clk_cfg` drift at FF) need the clock report and the hold report
  of the routed layout, which do not exist yet, so they are misses for now.
* The surviving mutants listed in `tb/README.rst`, which no port-level test
  shows.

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

Other targets: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make place-image`, `make check-floorplan` and `make cases`. Build outputs
go to `build/datr/`. Make `build/` a link to a folder of your own outside the
checkout if you want results to survive a new checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `datr.sv` is the top |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking top-level bench |
| `model/` | the reference model and the generators of the coefficient table and the cases |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC of the func and shift modes, and the flow's own SDC |
| `flow/` | one script per stage, and the settings by stage |
| `scripts/` | the floorplan check |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

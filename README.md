# Zarautz-DATR

Zarautz-DATR is the decoder-aided timing recovery engine of a hard-disk read
channel. When the on-the-fly LDPC decode of a 4 KiB sector fails, the block
keeps that sector's sampled waveform, and between the decoder's global
iterations it interpolates the waveform again, steered by the decoder's
latest soft decisions, so that the decoder can retry without waiting for
another revolution. It is one flat block, `datr`, in ASAP7 at 1.08 GHz, with
six units, eight SRAM macros and P = 5 interpolator lanes.

![Release 1.2 layout, standard cells coloured by unit](runs/018-final-layout.png)

The picture is the routed release 1.2 database of record 018 with fill
hidden: the eight macros along the south edge, the compute band above them
coloured by unit, and the register region to the east (`make layout-image`).

**Status.** Release 1.1 is signed off (record 016) and is rebuilt bit for
bit by `make gds` from a clean checkout (record 017, `final.def` MD5
`8911a58e621b9da7902f5ae11e3fc1bf`, on this host and with every stage
fingerprint of a second host reproduced). Release 1.2 adds the `SLIPS`
register as a functional ECO on that database (`eco/`, record 018). It
is **not signed off**: the fourth attempt missed setup by 52.6 ps at SS and
its netlist lost the new PASS_DONE event, and the sixth, with both causes
fixed, meets setup but misses hold at FF by 6.8 ps and has had no sign-off
run (record 018, `signoff/pending`). The figures below are release 1.1's.
`make signoff`,
which now builds and checks both, was not run from a clean checkout for
release 1.2.

## Targets

Figures come from `make signoff` in a clean checkout of commit `985abba`
(RTL frozen at `7eafe88`), record 016: the flow run to GDS, the sign-off run
on its `final.odb` and `final.gds`, and the own scripts on the same database
with the flow's extraction. Later commits change no file that the build or
the checks read, apart from CI files, `signoff/pending` (emptied) and
`runs/signoff.csv` (written by the `--record` run on the same database). The macros have a typical Liberty only, so every timing
figure that touches them is an estimate.

| target | limit | measured | corner and mode | state |
|---|---|---|---|---|
| lanes P | 3 to 5 | 5 | | met |
| size | about 48,000 instances planned | 39,617 standard cells routed, 36,391 synthesized; planned size corrected to about 39,400 (specification, "Planned size") | | reported as is |
| setup with 3% uncertainty and 5% OCV, extracted | 0 ps | +28.7 ps worst | SS func (sign-off `slack`) | met |
| hold with 8 ps uncertainty | 0 ps | +23.3 / +10.2 / +1.3 ps func, +19.7 / +7.2 / +0.6 ps shift | SS / TT / FF | met, thin at FF |
| skew per domain | 80 ps | clk_core 67.3, clk_cfg 33.1, clk_dec 36.6, scan_clk 67.3 ps | SS (worst corner), both modes | met |
| insertion delay | 350 ps | clk_core 311.0, clk_cfg 279.4, clk_dec 180.5, scan_clk 340.6 ps | SS (worst corner), both modes | met |
| clock-pin slew | 60 ps at TT (sign-off) | 36.1 ps | TT, both modes | met |
| hold buffers and delay cells | 10% of standard-cell area | 4.03% (2,308 cells, 235.6 um2) | | met |
| SLVT share | 25% of cells | 8.70% | | met |
| one pass | 36,864/5 + 184 = 7,556.8 cycles | 7,395 on the RTL and on the final netlist (`make workload-netlist`) | | met |
| static IR drop per rail | 2.5% | 1.44% VDD, 1.52% VSS (macros at the specification's power plus Liberty) | TT | met |
| scan chains | 16, balanced within 5% | 16 chains of 368 to 369 flip-flops (0.3%), 2 lockup latches; every chain shifts on the final netlist | shift | met |
| outline | 44,200 to 45,300 um2 | 44,640 um2 (389.9 x 114.5 um) | | met |

Hold by group (requirement 7), worst slack at SS / TT / FF from `make
hold-report` on the final database, with the hold cells that delay each
group's endpoints:

| group | func | shift | hold cells |
|---|---|---|---|
| clk_cfg to clk_core | 29.8 / 15.4 / 1.3 ps | 144.6 / 101.1 / 75.2 ps | 40, 4.1 um2 |
| clk_core to clk_cfg | 82.4 / 54.4 / 34.6 ps | 319.9 / 214.1 / 155.8 ps | 9, 0.9 um2 |
| output FIFO macro, `wclk` port | 70.3 / 31.7 / 8.3 ps | same | 54, 5.5 um2 |
| output FIFO macro, `rclk` port | 124.5 / 66.7 / 33.6 ps | same | 6, 0.6 um2 |
| soft FIFO macro, `wclk` port | 77.6 / 36.4 / 12.3 ps | same | 67, 6.8 um2 |
| soft FIFO macro, `rclk` port | 85.6 / 43.2 / 18.8 ps | same | 0 |
| sample macros 0 to 3 (worst) | 71.2 / 31.1 / 8.5 ps | same | 224 to 226 each, about 23 um2 each |
| soft macros 0 and 1 (worst) | 80.1 / 42.8 / 22.0 ps | same | 252 each, 25.7 um2 each |
| scan segments | | 19.7 / 7.2 / 0.6 ps | 1,530, 156.2 um2 |
| scan domain changes (2 lockup latches) | | 41.6 / 26.5 / 16.9 ps | 0 |

## What is closed and what is open

Closed at this commit:

* Release 1.1 is rebuilt bit for bit from a clean checkout, and a second
  host's build was reproduced stage by stage (record 017); the cause was the
  clock-mux cell order of the floorplan, now set in the settings.
* The specification, the interface description, the review table and the
  integration notes (`doc/`), and the RTL, frozen at `7eafe88`.
* The bench with an exact pass length, coverage, the mutant bars,
  gate-level simulation, equivalence and the proof against the RTL, and the
  unit checks and mutant proofs of record 013 (coverage, unit checks and
  mutant proofs in CI).
* The flow from synthesis to GDS with scan stitching, clock trees,
  routing, the post-route stage that mends the trees and repairs on
  extracted wires, fill, and the hand-off views (`doc/handoff.rst`).
* Sign-off: SIGNOFF PASS from `make signoff` in a clean checkout and from
  the release run on the same database (record 016).
* Own scripts on the final database: hold report, cell report, clock
  report, timing report (equal to sign-off's slack at every mode and
  corner), scan shift, four-state check and workload on the final netlist,
  floorplan check.
* Review findings DR6, DR7 and DR12 by the final layout's clock and hold
  reports (`doc/design_review.rst`).

Open:

* Release 1.2 (the `SLIPS` ECO, record 018) is not signed off. Its sixth
  attempt meets setup but misses hold at FF by 6.8 ps in the ECO stage's
  timing, and has had no sign-off run, own scripts or frozen figures; no
  `--record` or `--release` run of `signoff/datr_eco.toml` is committed,
  and `make signoff` was not run from a clean checkout for it. Closed for
  it: the patch (the bench passes all 12 runs, coverage 99.8% of lines,
  mutants 29 of 30 and 16 of 20), the ECO stage, and the interface and
  specification rules.
* The four-state bench reads `EVENTS` as soon as a pass ends, which the
  later PASS_DONE of release 1.2 defeats on the ECO netlist; the patch's
  copy of that bench does not yet wait for it.
* Hold margin is thin at FF: +0.6 ps on a scan segment in shift mode and
  +1.3 ps on clk_core in functional mode (record 016). It is met at every
  mode and corner; no further ECO round was run to widen it.
* Surviving mutants: the sign-off draws leave 5 survivors each; seven are
  caught only by `make unit-checks`, which looks inside the design and so
  stays outside sign-off, and three are proved equivalent (`tb/README.rst`).
* The size is below the 48,000 estimate, reported as is.
* Sign-off's DRC ran on 94 of the 468 windows that it draws by default.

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
lock,design,bench,coverage,mutants`, runs `make xcheck`, `make unit-checks`
and `make mutant-proofs`, builds the flow through global placement and scan
stitching with the floorplan check (chains included), and runs `signoff run
signoff/datr.toml --early` on the placed database. A clean clone with an
empty `HOME` passed it in about 15 minutes at commit `ec64495`.

The release 1.2 ECO has targets of its own. `make eco-source` applies
`eco/slips.patch` to a copy of the frozen sources in `build/eco/src/`,
`make eco-synth` synthesizes it with the frozen script, `make eco-layout`
runs the ECO stage (`eco/eco.tcl`) on `build/datr/final.odb` and then fill
and GDS into `build/eco/`, and `make eco-views`, `make eco-checks` and
`make eco-frozen` write its views, run `signoff run signoff/datr_eco.toml`
with the own scripts on its database, and write its frozen table. CI also
runs the ECO configuration's `lock,design,bench`; its coverage and mutants
run in `make signoff`.

Other targets are listed by `make help`. `make signoff` builds every stage
from synthesis to GDS and the views in `build/datr/`, then checks the base
while it builds the ECO on it and checks that, running `signoff run`
on both configurations and the own scripts (`make own-checks`, `make
scan-shift`, `make xcheck`, `make xcheck-netlist`, `make workload-netlist` and the floorplan check on the final database),
and fails at the end if any of them failed. The base takes about three
hours on 8 threads (`THREADS=8`, the default, to which the figures are
pinned) and the ECO about two more, partly beside the base's checks; the
whole target was not run from a clean checkout for release 1.2. It runs
outside CI. Build outputs go to `build/datr/` and `build/eco/`.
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
| `scripts/` | the project's own checks: floorplan, hold, cell, clock and timing reports, scan shift, four-state and workload simulation of the netlist, unit checks, mutant proofs, the IR drop map |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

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
coloured by unit, and the register region to the east (`make
eco-layout-image`; `make layout-image` draws release 1.1's).

**Status.** Release 1.2 is signed off: the `SLIPS` register, added as a
functional ECO on release 1.1's routed database (`eco/`, run record 018).
`make signoff` in a clean clone (commit `10ee96c`, fast-forwarded to
`2d857ea` before the steps that read the later changes; record 018, "The
clean run") ended with `signoff: PASS, every step of the base and the ECO
passed`: SIGNOFF PASS on both configurations, every own script passing on
both databases, and every clock domain within 1.1 ps of the base's at SS.
`signoff run signoff/datr_eco.toml --release` on the same database ended
with `SIGNOFF PASS datr_eco: 30 passed`. The figures below come from that
run and commit `2d857ea`; later commits change only documents and the
committed pictures. Release 1.1 stays signed off (record 016) and is
rebuilt bit for bit by `make gds` (`final.def` MD5 `8911a58e621b9da7902f5ae11e3fc1bf`,
record 017, and again in the clean run above).

## Targets

Figures come from release 1.2's database, run record 018: `make signoff` in
the clean checkout that the status names, whose ECO database gave the same
`final.def` as the working checkout's, where the own reports were read
first. Release 1.1's figures (record 016) stand beside them. The macros
have a typical Liberty only, so every timing figure that touches them is an
estimate.

| target | limit | release 1.2 (record 018) | release 1.1 (record 016) | corner and mode | state |
|---|---|---|---|---|---|
| lanes P | 3 to 5 | 5 | 5 | | met |
| size | about 48,000 instances planned | 39,804 standard cells routed, 36,805 synthesized | 39,617 routed, 36,391 synthesized | | reported as is; planned size corrected to about 39,400 (specification, "Planned size") |
| setup with 3% uncertainty and 5% OCV, extracted | 0 ps | +28.7 ps worst | +28.7 ps | SS func (sign-off `slack`) | met |
| hold with 8 ps uncertainty | 0 ps | +26.7 / +12.4 / +3.4 ps func, +20.4 / +7.6 / +0.8 ps shift | +23.3 / +10.2 / +1.3 func, +19.7 / +7.2 / +0.6 shift | SS / TT / FF | met, thin at FF |
| skew per domain | 80 ps | clk_core 68.4, clk_cfg 32.9, clk_dec 36.6, scan_clk 68.4 ps | 67.3, 33.1, 36.6, 67.3 ps | SS (worst corner), both modes | met |
| insertion delay | 350 ps | clk_core 312.1, clk_cfg 279.8, clk_dec 180.5, scan_clk 341.7 ps | 311.0, 279.4, 180.5, 340.6 ps | SS (worst corner), both modes | met |
| ECO's clock cost | 3 ps on each domain's skew and insertion | at most +1.1 ps (`make eco-clock-compare`) | | SS | met |
| clock-pin slew | 60 ps at TT (sign-off) | 36.6 ps | 36.1 ps | TT, both modes | met |
| hold buffers and delay cells | 10% of standard-cell area | 4.02% (2,312 cells, 236.0 um2) | 4.03% (2,308 cells, 235.6 um2) | | met |
| SLVT share | 25% of cells | 8.71% (3,465 of 39,804) | 8.70% | | met |
| one pass | 36,864/5 + 184 = 7,556.8 cycles | PASS_CYCLES 7,395 on the RTL and on the final netlist; PASS_DONE in cycle 7,398 | 7,395; PASS_DONE in 7,395 | | met |
| static IR drop per rail | 2.5% | 1.44% VDD, 1.53% VSS (macros at the specification's power plus Liberty) | 1.44% VDD, 1.52% VSS | TT | met |
| scan chains | 16, balanced within 5% | 16 chains of 368 to 386 flip-flops (4.7%), 2 lockup latches; every chain shifts on the final netlist | 368 to 369 (0.3%) | shift | met |
| outline | 44,200 to 45,300 um2 | 44,640 um2 (389.9 x 114.5 um), unchanged | same | | met |

Hold by group (requirement 7), worst slack at SS / TT / FF from `make
hold-report` on release 1.2's database, with the hold cells that delay each
group's endpoints:

| group | func | shift | hold cells |
|---|---|---|---|
| clk_cfg to clk_core | 33.4 / 18.2 / 3.4 ps | 143.3 / 100.1 / 74.1 ps | 40, 4.1 um2 |
| clk_core to clk_cfg | 87.6 / 57.7 / 37.0 ps | 313.3 / 209.8 / 152.7 ps | 8, 0.8 um2 |
| output FIFO macro, `wclk` port | 70.3 / 31.7 / 8.3 ps | same | 54, 5.5 um2 |
| output FIFO macro, `rclk` port | 124.5 / 66.7 / 33.6 ps | same | 6, 0.6 um2 |
| soft FIFO macro, `wclk` port | 77.6 / 36.4 / 12.3 ps | same | 67, 6.8 um2 |
| soft FIFO macro, `rclk` port | 85.7 / 43.3 / 18.9 ps | same | 0 |
| sample macros 0 to 3 (worst) | 71.2 / 31.1 / 8.5 ps | same | 224 to 226 each, about 23 um2 each |
| soft macros 0 and 1 (worst) | 74.6 / 38.3 / 17.9 ps | same | 252 each, 25.7 um2 each |
| scan segments | | 20.4 / 7.6 / 0.8 ps | 1,534, 156.6 um2 |
| scan domain changes (2 lockup latches) | | 41.6 / 26.5 / 16.9 ps | 0 |

## What is closed and what is open

Closed at this commit:

* Release 1.2: the patch, the ECO stage, its frozen table and goals, the
  `--record` and `--release` runs of its configuration, its hand-off views,
  and every own script on its database (record 018).
* Release 1.1 is rebuilt bit for bit from a clean checkout, and a second
  host's build was reproduced stage by stage (record 017); the cause was the
  clock-mux cell order of the floorplan, now set in the settings.
* The specification, the interface description, the review table and the
  integration notes (`doc/`), and the RTL, frozen at `7eafe88`.
* The bench with an exact pass length, coverage, the mutant bars,
  gate-level simulation, equivalence and the proof against the RTL, and the
  unit checks and mutant proofs of record 013 (coverage, unit checks and
  mutant proofs in CI); the patched design's bench, coverage, mutants,
  four-state check and unit checks run in `make signoff`.
* The flow from synthesis to GDS with scan stitching, clock trees,
  routing, the post-route stage that mends the trees and repairs on
  extracted wires, fill, and the hand-off views (`doc/handoff.rst`).
* Own scripts on both final databases: hold report, cell report, clock
  report, timing report (its worst setup and hold equal sign-off's
  slack on both), scan shift, four-state check and workload on the final netlist,
  floorplan check, and the ECO's clock comparison with its base.
* Review findings DR6, DR7 and DR12 by the final layout's clock and hold
  reports, and DR13 to DR17 by the patch's bench and the ECO's runs
  (`doc/design_review.rst`).

Open:

* Hold margin is thin at FF: +0.8 ps on a scan segment in shift mode and
  +3.4 ps on clk_core in functional mode (release 1.2; release 1.1 had
  +0.6 and +1.3 ps). It is met at every mode and corner; no repair round
  was run to widen it.
* Surviving mutants: the sign-off draws leave 5 survivors each on the
  frozen design and 1 of 30 and 4 of 20 on the patched one; seven are caught
  only by `make unit-checks`, which looks inside the design and so stays
  outside sign-off, and three are proved equivalent (`tb/README.rst`).
* The size is below the 48,000 estimate, reported as is.
* Sign-off's DRC ran on 94 of the die's 468 windows, the sample that it draws by default.
* The ECO stage's incremental global route writes its congestion report
  under a garbled name in the working folder instead of
  `build/eco/eco_congestion.rpt` (seen once in record 018); the file is
  not read by anything and is not committed.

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
and `make mutant-proofs`, builds the flow through global placement, the
spare cells, scan stitching and detailed placement with the floorplan check
(chains included) and the spare report with its planted faults, and runs
`signoff run signoff/datr.toml --early` on the placed database. A clean
clone with an empty `HOME` passed it in about 12 minutes at commit `390756b`
(`THREADS=4`).

Other targets are listed by `make help`. `make signoff` builds every stage
from synthesis to GDS and the views in `build/datr/`, then runs `signoff
run signoff/datr.toml` and the own scripts (`make own-checks`, `make
scan-shift`, `make xcheck`, `make xcheck-netlist`, `make workload-netlist`,
the floorplan check and `make spare-report` on the final database), and
fails at the end if any of them failed. `THREADS=8`, the default, is the
count to which every figure is pinned. It runs outside CI. Build outputs go
to `build/datr/`. Make `build/` a link to a folder of your own outside the
checkout if you want results to survive a new checkout.

The functional ECO stage (`eco/`, `mk/patch.mk`) stays for a later
functional change on a routed database. It needs a patch, a sign-off
configuration and a frozen table named on the command line (`make
eco-checks ECO_PATCH=... ECO_CONFIG=... ECO_FROZEN=...`); the head has none.

### Releases 1.1 and 1.2

Commit `5c39ea8` rebuilds both earlier releases. There `make gds` gives
release 1.1 (`final.def` MD5 `8911a58e621b9da7902f5ae11e3fc1bf`) and `make
eco-layout` gives release 1.2 on it (`build/eco/final.def` MD5
`ddbef612be5b90a519114cf844c58423`), and `make signoff` signs both off
(run record 018). Their hand-off views stay valid until the integrators
take release 2.0's.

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
| `scripts/` | the project's own checks: floorplan, spare, hold, cell, clock and timing reports, scan shift, four-state and workload simulation of the netlist, unit checks, mutant proofs, the IR drop map |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

# Zarautz-DATR

Zarautz-DATR is the decoder-aided timing recovery engine of a hard-disk read
channel. When the on-the-fly LDPC decode of a 4 KiB sector fails, the block
keeps that sector's sampled waveform, and between the decoder's global
iterations it interpolates the waveform again, steered by the decoder's
latest soft decisions, so that the decoder can retry without waiting for
another revolution. It is one flat block, `datr`, in ASAP7 at 1.08 GHz, with
six units, eight SRAM macros and P = 5 interpolator lanes.

![Release 2.0.1 layout, standard cells coloured by unit, spare clusters marked](runs/021-final-layout.png)

The picture is release 2.0.1's routed database (run record 021) with fill
hidden: the eight macros along the south edge, the standard cells coloured
by unit, and the 51 spare clusters marked (`flow/image.tcl` and
`flow/image.py` as `make layout-image MARK='spare_*'` runs them).

**Status.** Release 2.0.1 is signed off, and its hand-off views are the
ones to integrate. It has release 2.0's RTL (equal to the locked RTL),
outline, pins, macro places and grid, with the shift-mode constraints
mended: they hold `scan_en` at 1 on each of its loads but the clock gates,
so that shift mode times every register behind a gate (DR28). Its database
(run record 021, `final.def` MD5 `e099c5aa06d956fbbfdbe027d63482e6`) was
built on this machine in two steps: `make signoff THREADS=8` in a clean
clone of `70525a6` with an empty build folder, through the post-route
stage, and then `make fix`, `make gds views` and `make signoff` (each
`THREADS=8`) in the working checkout with the files of `aeafb31`, on the
same build folder, which ran the new last repair stage (DR29), fill, GDS,
the views, sign-off (`SIGNOFF PASS datr: 29 passed`) and every own
script. `signoff run signoff/datr.toml --release` after it ended with
`SIGNOFF PASS datr: 29 passed`. A single `make signoff` of `aeafb31` from an empty build
folder was not run. Release 2.0's database (record 020) could not be read
again on this machine, and the rebuild differs from it from the tree stage
on (DR26). The figures below come from record 021's database and commit
`aeafb31`; the commits after it change only documents.

## Targets

Figures come from release 2.0.1's database (run record 021): the sign-off
run and the own reports inside its `make signoff`. Release 2.0's figures
(record 020, run B) stand beside them; its shift-mode hold was timed with
the constant moved in the reports' own session. The macros have a typical
Liberty only, so every timing figure that touches them is an estimate.

| target | limit | release 2.0.1 (record 021) | release 2.0 (record 020) | corner and mode | state |
|---|---|---|---|---|---|
| lanes P | 3 to 5 | 5 | 5 | | met |
| size | about 48,000 instances planned | 43,069 standard cells routed (1,071 of them spares), 36,805 synthesized | 42,917 routed, 36,805 synthesized | | reported as is; planned size corrected to about 39,400 (specification, "Planned size") |
| setup with 3% uncertainty and 5% OCV, extracted | 0 ps | +37.5 ps worst | +27.1 ps | SS func (sign-off `slack`) | met |
| hold with 8 ps uncertainty | 0 ps | +40.7 / +23.1 / +8.0 ps func, +29.4 / +20.8 / +9.6 ps shift | +33.2 / +15.7 / +2.1 func, +21.9 / +12.5 / +8.7 shift | SS / TT / FF | met; 16 ps repair margin, 6 to 8 ps below it at FF |
| skew per domain | 80 ps | clk_core 59.3, clk_cfg 22.4, clk_dec 36.3, scan_clk 60.2 ps | 61.0, 24.0, 39.3, 61.0 ps | SS (worst corner), both modes | met |
| insertion delay | 350 ps | clk_core 310.1, clk_cfg 283.1, clk_dec 179.5, scan_clk 339.9 ps | 309.7, 285.3, 182.8, 339.3 ps | SS (worst corner), both modes | met |
| clock-pin slew | 60 ps at TT (sign-off) | 33.8 ps | 35.2 ps | TT, both modes | met |
| data-pin slew | 320 ps (Liberty) | 273.4 ps worst, no pin over | no pin over | SS / TT / FF, both modes (sign-off `electrical`) | met |
| hold buffers and delay cells | 10% of standard-cell area | 7.05% (4,339 cells, 438.3 um2) | 6.82% (4,189 cells, 423.0 um2) | | met |
| SLVT share | 25% of cells | 7.56% (3,256 of 43,069) | 7.58% (3,254 of 42,917) | | met |
| one pass | 36,864/5 + 184 = 7,556.8 cycles | PASS_CYCLES 7,395 on the RTL and on the final netlist; PASS_DONE in cycle 7,398 | same | | met |
| static IR drop per rail | 2.5% | 1.16% VDD, 1.48% VSS | 1.15% VDD, 1.47% VSS | TT | met |
| scan chains | 16, balanced within 5% | 16 chains of 376 to 377 flip-flops (0.3%), 102 spares at the chain ends, 4 lockup latches; every chain shifts on the final netlist | same | shift | met |
| outline | 44,200 to 45,300 um2 | 44,640 um2 (389.9 x 114.5 um), pins, macros and grid equal to release 1.1's (floorplan check) | same | | met |
| spare cells | a cluster within about 25 um of every cell | 51 clusters, 1,071 cells, 116.7 um2; nearest spare of each kind within 20.4 to 22.4 um | 51 clusters, 1,071 cells; nearest spare of each kind within 20.4 to 22.4 um | | met |

Hold by group (requirement 7), worst slack at SS / TT / FF from `make
hold-report` on release 2.0.1's database, which reads the shift-mode file
as sign-off does, with the hold cells that delay each group's endpoints
(func mode's count where the modes differ):

| group | func | shift | hold cells |
|---|---|---|---|
| clk_cfg to clk_core | 49.6 / 27.8 / 12.1 ps | 161.7 / 110.3 / 79.5 ps | 53, 5.4 um2 (5 in shift mode) |
| clk_core to clk_cfg | 83.2 / 55.4 / 35.8 ps | 217.6 / 151.9 / 114.8 ps | 2, 0.2 um2 (none in shift mode) |
| output FIFO macro, `wclk` port | 84.2 / 42.5 / 18.3 ps | 93.6 / 46.5 / 19.3 ps | 70, 7.1 um2 |
| output FIFO macro, `rclk` port | 114.3 / 59.2 / 27.4 ps | same | 6, 0.6 um2 |
| soft FIFO macro, `wclk` port | 115.9 / 60.9 / 28.7 ps | same | 70, 7.1 um2 |
| soft FIFO macro, `rclk` port | 146.6 / 74.8 / 34.1 ps | 158.8 / 89.1 / 49.9 ps | 6, 0.6 um2 |
| sample macros 0 to 3 (worst) | 89.5 / 38.5 / 9.6 ps | same | 259 to 266 each, 26.4 to 27.1 um2 each |
| soft macros 0 and 1 (worst) | 104.3 / 47.9 / 15.2 ps | same | 262 to 263 each, 26.7 to 26.8 um2 each |
| scan segments (6,024 endpoints) | | 29.4 / 20.8 / 10.7 ps | 3,450, 352.1 um2 |
| scan domain changes (4 lockup latches) | | 40.1 / 24.8 / 16.1 ps | 1, 0.1 um2 |

Sign-off's worst func hold at FF, +8.0 ps, is an input path
(`fe_sample[15]` to the capture packer), which the groups above leave out.

## What is closed and what is open

Closed at this commit:

* Release 2.0.1, signed off on record 021's database: `make signoff` ended
  with `SIGNOFF PASS datr: 29 passed` and every own script passing, the
  spare report included, and `signoff run signoff/datr.toml --release`
  after it ended with `SIGNOFF PASS datr: 29 passed`.
* The shift-mode constraints time every register behind a clock gate. The
  check of each resolved SDC in the views stage counts the cell pins that
  end a timed hold path at SS and fails when shift mode has clearly fewer
  than func mode; it failed with release 2.0's file (259 against 7,716)
  and passes now (8,052 against 7,716). The own reports no longer move the
  constant in their session.
* The last repair stage (`flow/fix.tcl`) on the routed database: the
  scan-out gates' enable behind the `scan_en` port buffer, slew, hold at the
  16 ps margin, a fresh route, and a stop on any slew, capacitance or hold
  violation left.
* The RTL of release 2.0, equal to the locked RTL (`signoff lock`); the
  bench, coverage (99.8% lines, 99.5% branches), mutants (29 of 30, 16 of
  20), gate-level simulation, equivalence and the proof against the RTL
  pass on it.
* The spare cells: the insertion stage, the spare report and its planted
  faults (CI and `make signoff`), and their derivation in
  `doc/floorplan.rst`.
* The flow from synthesis to GDS on the kept floorplan, with the hold
  repair margin of 16 ps derived in `doc/floorplan.rst`, and the hand-off
  views of record 021's database.
* The interface description and specification give the port and register
  rules that a reader of the ports needs, `OUT_BUSY` with no frame among
  them; DR18 to DR29 are in the review table.
* The ECO stage (`eco/`) stays for later functional changes.

Open:

* A rebuild is not bit for bit across machines. The tree stage's
  `optimize_mirroring` mirrored 13,365 cells in record 019's working run
  and in both runs of record 021 on this machine, and 13,366 in both runs
  of record 020, from the same placement, and every later stage followed
  (DR26). Two runs on this machine gave the same tree-stage database byte
  for byte. Release 2.0's database could not be built again here.
* Hold at FF is +8.0 ps in func mode (an input path of the capture packer)
  and +9.6 ps in shift mode (a sample macro's data input), below the 16 ps
  repair margin and close to the 4 to 6 ps that the integrator's flat
  timing can take away. The last repair stage's own timing read +15.9 ps
  at FF on the same wires; the difference from sign-off was not analysed.
* The stitch stage still hangs the scan-out gates on the `scan_en` port's
  own net, and the functional ECO stage (`eco/eco.tcl`) hangs a new
  flip-flop's `SE` there too; the last repair stage moves them behind the
  port buffer. The stitch stage was left as it is, because a change there
  rebuilds every later stage.
* `flow/fix.tcl` repeats the post-route stage's clearing and routing steps
  (about 35 lines) instead of sharing them, because moving them into a
  shared file would change the post-route stage's inputs and rebuild it.
* Sign-off's own `clock_skew_ns` figure reads 78.1 ps; sign-off sets no bar
  on it, and how it differs from the clock report's 60.2 ps per domain was
  not analysed.
* Surviving mutants: sign-off's draw leaves 1 of 30 and 4 of 20 on the RTL
  (the fetch unit's `line_valid` reset term, a lane gate's enable, two
  soft-store terms and the loop's `active_next`). `tb/README.rst` lists the
  earlier draws' survivors with the unit checks and proofs that catch them.
* The size is below the 48,000 estimate, reported as is.
* Sign-off's DRC ran on 94 of the die's 468 windows, the sample that it
  draws by default; no other draw was run on record 021's database.
* The metal-only fix that the spares serve has not been tried (DR20).
* With new flip-flops spread over the chains, the ECO stage added 3,178 um
  of scan wire on release 1.2's patch (187 um before), because it places one
  flip-flop at a time; choosing flop and chain together was not tried.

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
clone with an empty `HOME` passed it in 13 minutes at commit `aeafb31`
(`THREADS=4`, beside a layout run); later commits change only documents.

Other targets are listed by `make help`. `make signoff` builds every stage
from synthesis to GDS and the views in `build/datr/`, then runs `signoff
run signoff/datr.toml` and the own scripts (`make own-checks`, `make
scan-shift`, `make xcheck`, `make xcheck-netlist`, `make workload-netlist`,
the floorplan check and `make spare-report` on the final database), and
fails at the end if any of them failed, in about 3 hours. `THREADS=8`,
the default, is the count to which every figure is pinned; a rebuild on
another machine need not give the same `final.def` (DR26). It runs outside
CI. Build outputs go to `build/datr/`. Make `build/` a link to a folder of your own outside the
checkout if you want results to survive a new checkout.

The functional ECO stage (`eco/`, `mk/patch.mk`) stays for a later
functional change on a routed database. It needs a patch, a sign-off
configuration and a frozen table named on the command line (`make
eco-checks ECO_PATCH=... ECO_CONFIG=... ECO_FROZEN=...`); the head has none.

### Release 2.0

Commit `22300b6` holds release 2.0's flow and constraints. On record 020's
machine its `make signoff` gave release 2.0 (`final.def` MD5
`10d91e6717ae17f6a662bc2f18d38912`); on this machine the same flow gave
another tree stage (DR26), and its shift-mode file times hold at few
registers behind the clock gates (DR28). Release 2.0's views are replaced
by release 2.0.1's.

### Releases 1.1 and 1.2

Commit `5c39ea8` rebuilds both earlier releases. There `make gds` gives
release 1.1 (`final.def` MD5 `8911a58e621b9da7902f5ae11e3fc1bf`) and `make
eco-layout` gives release 1.2 on it (`build/eco/final.def` MD5
`ddbef612be5b90a519114cf844c58423`), and `make signoff` signs both off
(run record 018). Their hand-off views are replaced by release 2.0.1's.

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
| `eco/` | the functional ECO stage for a later change on a routed database: cone comparison, patching, frozen table |
| `scripts/` | the project's own checks: floorplan, spare, hold, cell, clock and timing reports, scan shift, four-state and workload simulation of the netlist, unit checks, mutant proofs, the IR drop map |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

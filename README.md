# Zarautz-DATR

Zarautz-DATR is the decoder-aided timing recovery engine of a hard-disk read
channel. When the on-the-fly LDPC decode of a 4 KiB sector fails, the block
keeps that sector's sampled waveform, and between the decoder's global
iterations it interpolates the waveform again, steered by the decoder's
latest soft decisions, so that the decoder can retry without waiting for
another revolution. It is one flat block, `datr`, in ASAP7 at 1.08 GHz, with
six units, eight SRAM macros and P = 5 interpolator lanes.

![Release 2.0 layout, standard cells coloured by unit, spare clusters marked](runs/020-final-layout.png)

The picture is release 2.0's routed database (run record 020, run B) with
fill hidden: the eight macros along the south edge, the standard cells
coloured by unit, and the 51 spare clusters marked (`flow/image.tcl` and
`flow/image.py` as `make layout-image MARK='spare_*'` runs them).

**Status.** Release 2.0 is signed off, and its hand-off views are the ones
to integrate. It is the full-layer revision: release 1.1's RTL with the
`SLIPS` change folded in (equal to the locked RTL), 51 spare clusters for
later metal-only fixes, and the whole flow run again on release 1.1's
outline, pins, macro places and grid. Its database (run record 020, run B,
`final.def` MD5 `10d91e6717ae17f6a662bc2f18d38912`) was built by `make
signoff THREADS=8` in a clean clone of commit `22300b6` with an empty build
folder. That run ended with `SIGNOFF PASS datr: 28 passed` (`lock` not
applicable in the clone) and every own script passing; `signoff run signoff/datr.toml --release` after it, in the working
checkout at the same commit on run B's build folder, ended with `SIGNOFF
PASS datr: 29 passed` (`lock` included). A first
clean-checkout run, of `4fb86a5`, missed `scan_clk` insertion (351.4 ps
against 350 ps) and is kept in record 020. The figures below come from
run B's database and commit `22300b6`; the commits after it change only
documents.

## Targets

Figures come from release 2.0's database (run record 020, run B): the
sign-off run and the own reports inside its `make signoff`. Release 1.2's
figures (record 018) stand beside them. The macros have a typical Liberty
only, so every timing figure that touches them is an estimate.

| target | limit | release 2.0 (record 020) | release 1.2 (record 018) | corner and mode | state |
|---|---|---|---|---|---|
| lanes P | 3 to 5 | 5 | 5 | | met |
| size | about 48,000 instances planned | 42,917 standard cells routed (1,071 of them spares), 36,805 synthesized | 39,804 routed, 36,805 synthesized | | reported as is; planned size corrected to about 39,400 (specification, "Planned size") |
| setup with 3% uncertainty and 5% OCV, extracted | 0 ps | +27.1 ps worst | +28.7 ps | SS func (sign-off `slack`) | met |
| hold with 8 ps uncertainty | 0 ps | +33.2 / +15.7 / +2.1 ps func, +21.9 / +12.5 / +8.7 ps shift | +26.7 / +12.4 / +3.4 func, +20.4 / +7.6 / +0.8 shift | SS / TT / FF | met; 16 ps repair margin, 7 to 14 ps below it at FF |
| skew per domain | 80 ps | clk_core 61.0, clk_cfg 24.0, clk_dec 39.3, scan_clk 61.0 ps | 68.4, 32.9, 36.6, 68.4 ps | SS (worst corner), both modes | met |
| insertion delay | 350 ps | clk_core 309.7, clk_cfg 285.3, clk_dec 182.8, scan_clk 339.3 ps | 312.1, 279.8, 180.5, 341.7 ps | SS (worst corner), both modes | met |
| clock-pin slew | 60 ps at TT (sign-off) | 35.2 ps | 36.6 ps | TT, both modes | met |
| hold buffers and delay cells | 10% of standard-cell area | 6.82% (4,189 cells, 423.0 um2) | 4.02% (2,312 cells, 236.0 um2) | | met |
| SLVT share | 25% of cells | 7.58% (3,254 of 42,917) | 8.71% (3,465 of 39,804) | | met |
| one pass | 36,864/5 + 184 = 7,556.8 cycles | PASS_CYCLES 7,395 on the RTL and on the final netlist; PASS_DONE in cycle 7,398 | same | | met |
| static IR drop per rail | 2.5% | 1.15% VDD, 1.47% VSS | 1.44% VDD, 1.53% VSS | TT | met |
| scan chains | 16, balanced within 5% | 16 chains of 376 to 377 flip-flops (0.3%), 102 spares at the chain ends, 4 lockup latches; every chain shifts on the final netlist | 368 to 386 (4.7%), 2 lockup latches | shift | met |
| outline | 44,200 to 45,300 um2 | 44,640 um2 (389.9 x 114.5 um), pins, macros and grid equal to release 1.1's (floorplan check) | same | | met |
| spare cells | a cluster within about 25 um of every cell | 51 clusters, 1,071 cells, 116.7 um2; nearest spare of each kind within 20.4 to 22.4 um | none | | met |

Hold by group (requirement 7), worst slack at SS / TT / FF from `make
hold-report` on release 2.0's database, with the hold cells that delay each
group's endpoints:

| group | func | shift | hold cells |
|---|---|---|---|
| clk_cfg to clk_core | 52.6 / 29.9 / 9.7 ps | 175.6 / 119.7 / 87.0 ps | 5, 0.5 um2 |
| clk_core to clk_cfg | 79.0 / 52.0 / 32.5 ps | 210.8 / 146.6 / 110.3 ps | 0 |
| output FIFO macro, `wclk` port | 83.1 / 41.8 / 17.9 ps | 94.9 / 46.9 / 19.2 ps | 70, 7.1 um2 |
| output FIFO macro, `rclk` port | 114.5 / 59.3 / 27.5 ps | same | 6, 0.6 um2 |
| soft FIFO macro, `wclk` port | 118.8 / 63.5 / 31.9 ps | same | 70, 7.1 um2 |
| soft FIFO macro, `rclk` port | 91.0 / 43.6 / 16.0 ps | same | 5, 0.5 um2 |
| sample macros 0 to 3 (worst) | 95.9 / 42.2 / 11.6 ps | 95.9 / 42.2 / 11.6 ps | 259 to 265 each, 26.4 to 27.0 um2 each |
| soft macros 0 and 1 (worst) | 102.6 / 46.3 / 13.0 ps | 103.9 / 48.1 / 15.6 ps | 261 each, 26.6 um2 each |
| scan segments | | 21.9 / 12.5 / 8.7 ps | 3,338, 340.7 um2 |
| scan domain changes (4 lockup latches) | | 39.9 / 24.5 / 16.0 ps | 1, 0.1 um2 |

## What is closed and what is open

Closed at this commit:

* Release 2.0, signed off: `make signoff` in a clean clone of `22300b6`
  with an empty build folder ran to its end with `SIGNOFF PASS` and every
  own script passing, the spare report included, and `signoff run
  signoff/datr.toml --release` after it ended with `SIGNOFF PASS datr: 29
  passed`.
* The RTL of release 2.0, equal to the locked RTL (`signoff lock`), with
  the model, cases, bench and bench notes of the `SLIPS` change; the bench,
  coverage (99.8% lines, 99.5% branches), mutants (29 of 30, 16 of 20),
  gate-level simulation, equivalence and the proof against the RTL pass on
  it.
* The spare cells: the insertion stage, the spare report and its planted
  faults (CI and `make signoff`), and their derivation in
  `doc/floorplan.rst`.
* The flow from synthesis to GDS on the kept floorplan, with the hold
  repair margin of 16 ps derived in `doc/floorplan.rst`, and the hand-off
  views of run B's database.
* Sign-off with `--record` on record 019's database, the first complete
  database of release 2.0 (`SIGNOFF PASS`, 28 checks); run B's figures lie
  within 2% of those rows.
* The specification, interface description, integration notes and review
  table describe `SLIPS` as part of the block; DR18 to DR27 are in the
  review table.
* The ECO stage stays for later functional changes. It now spreads new
  flip-flops over the shortest chains (369 to 371 on release 1.2's patch,
  against 368 to 386), reads the chain listing with its escaped names, and
  names its congestion report on every incremental route, which ends the
  garbled file name: the global router kept a pointer to an earlier call's
  freed name.

Open:

* A rebuild is not bit for bit. The tree stage's `optimize_mirroring`
  mirrored 13,366 cells in both clean-checkout runs of record 020 and
  13,365 in record 019's working run, from the same placement, and every
  later stage followed (DR26). Its public source orders nets of equal
  length by their addresses in memory; the installed build's source was
  not read. Run A's database missed `scan_clk` insertion by 1.4 ps where
  record 019's had met it by 0.4 ps; the post-route stage now takes the
  leaves out of small late gated trees (DR27), and run B has 10.7 ps to
  spare.
* Hold at FF is +2.1 ps in func mode (`u_fetch` slot registers) and +8.7 ps
  in shift mode, below the 16 ps repair margin: the final route took 13.9
  ps from the repaired figures.
* Sign-off's own `clock_skew_ns` figure reads 80.1 ps; sign-off sets no bar
  on it, and how it differs from the clock report's 61.0 ps per domain was
  not analysed.
* Surviving mutants: sign-off's draw leaves 1 of 30 and 4 of 20 on the RTL
  (the fetch unit's `line_valid` reset term, a lane gate's enable, two
  soft-store terms and the loop's `active_next`). `tb/README.rst` lists the
  earlier draws' survivors with the unit checks and proofs that catch them.
* The size is below the 48,000 estimate, reported as is.
* Sign-off's DRC ran on 94 of the die's 468 windows, the sample that it
  draws by default. Four more draws (`--seed` 2 to 5) on record 019's
  database and two (`--seed` 2 and 3) on release 2.0's found no violation;
  how many distinct windows they cover together was not counted.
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
clone with an empty `HOME` passed it in 13 minutes at commit `22300b6`
(`THREADS=4`, beside a sign-off run); later commits change only documents.

Other targets are listed by `make help`. `make signoff` builds every stage
from synthesis to GDS and the views in `build/datr/`, then runs `signoff
run signoff/datr.toml` and the own scripts (`make own-checks`, `make
scan-shift`, `make xcheck`, `make xcheck-netlist`, `make workload-netlist`,
the floorplan check and `make spare-report` on the final database), and
fails at the end if any of them failed, in about 2 hours 40 minutes.
`THREADS=8`, the default, is the count to which every figure is pinned; a
rebuild need not give the same `final.def` (DR26). It runs outside CI. Build outputs go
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
| `eco/` | the functional ECO stage for a later change on a routed database: cone comparison, patching, frozen table |
| `scripts/` | the project's own checks: floorplan, spare, hold, cell, clock and timing reports, scan shift, four-state and workload simulation of the netlist, unit checks, mutant proofs, the IR drop map |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan, review table, integration notes |
| `runs/` | the table of runs and the record of each run that decided something |

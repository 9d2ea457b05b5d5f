017 Repeatable floorplan: release 1.1 rebuilt on any host
======================================================

A clean checkout of ``4742c6f`` built with ``make signoff THREADS=8`` on a
second host of the same kind (15 cores, AMD EPYC) passed sign-off, but its
``final.def`` differed from record 016's (MD5 ``f8d9c6f1...`` against
``8911a58e...``). The first stage output that differed was the floorplan.

Cause
-----

The floorplan stage places the two cells of each clock mux (``u_select``,
the AO22 that carries the clock, and ``u_invert``, the inverter of the
static select) side by side from the clock pin. It took their order from
``lsort`` of the instance handles, and a handle is a memory address, so the
order changed from run to run. Six runs of the old script on this host, each
a fresh ``openroad`` session on record 016's netlist, gave three different
floorplans, which differed only in those six cells:

.. list-table::
   :header-rows: 1

   * - run of the old floorplan script
     - write_def MD5
     - order at each mux
   * - 8 threads (twice, once with an empty environment)
     - ``a27bf3ad...``, record 016's
     - select, invert
   * - 8 threads, 4 threads
     - ``d56382f2...``, the other host's
     - invert, select
   * - 15 threads, 8 threads with a large environment
     - ``1b2a9627...``
     - mixed

No other script walks an unordered collection: every other ``lsort`` in the
flow sorts numbers or names, and ``getInsts`` and ``getNets`` return the
database's own order, which the netlist fixes.

Fix
---

Commit ``9f12eb5`` gives the order in the settings
(``floorplan(clock_mux_cells)``, the clock-carrying AO22 nearest the pin,
then the inverter) and checks that each mux has exactly those cells. The
order equals record 016's, so no stage output changes on this host and
release 1.1 stays the base; no release 1.1.1 was needed. Six runs of the
fixed script (8 and 15 threads, with and without an empty environment) all
gave ``a27bf3ad...``.

Fingerprints
------------

Each figure is the MD5 of ``write_def`` of the stage's database, one
``openroad`` session each. "Other host" is the second host's run of
``4742c6f``. "Other floorplan here" continued from this host's reproduction
of the other host's floorplan (``d56382f2...``, old script) through every
later stage at 8 threads, to test whether any later stage depends on the
host. "Clean clone" is ``make gds THREADS=8`` in a fresh clone of
``9f12eb5`` with an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - record 016, this host
     - clean clone of 9f12eb5, this host
     - other host (4742c6f)
     - other floorplan here
   * - 1_synth.v
     - ``121fb677``
     - ``121fb677``
     - ``121fb677``
     - (same netlist)
   * - 2_floorplan
     - ``a27bf3ad``
     - ``a27bf3ad``
     - ``d56382f2``
     - ``d56382f2``
   * - 3_pdn
     - ``16cb5801``
     - ``16cb5801``
     - ``6daa463e``
     - ``6daa463e``
   * - 4_1_global_place
     - ``74127766``
     - ``74127766``
     - ``0233bfcf``
     - ``0233bfcf``
   * - 4_2_stitch
     - ``1d01f47c``
     - ``1d01f47c``
     - ``b469891d``
     - ``b469891d``
   * - scan_chains.txt
     - ``e01c81a4``
     - ``e01c81a4``
     - ``162d8f6d``
     - ``162d8f6d``
   * - 4_place
     - ``9d7ce68b``
     - ``9d7ce68b``
     - ``0cc35d8a``
     - ``0cc35d8a``
   * - 5_1_cts
     - ``7e523fb7``
     - ``7e523fb7``
     - ``b8be83e0``
     - ``b8be83e0``
   * - 5_cts
     - ``91c24285``
     - ``91c24285``
     - ``8e79e189``
     - ``8e79e189``
   * - 6_1_global_route
     - ``c0547027``
     - ``c0547027``
     - ``b43c6a46``
     - ``b43c6a46``
   * - 6_2_detail_route
     - ``eaf021a9``
     - ``eaf021a9``
     - ``3db0d9aa``
     - ``3db0d9aa``
   * - 6_3_eco
     - ``09f2a22e``
     - ``09f2a22e``
     - ``3079ba97``
     - ``3079ba97``
   * - final.def (file MD5)
     - ``8911a58e``
     - ``8911a58e``
     - ``f8d9c6f1``
     - ``f8d9c6f1``

From the same floorplan, this host gave every later fingerprint of the
other host, global placement, the tree builder and the detailed router at 8
threads included. The tools therefore repeat across the two hosts at a fixed
thread count, the clock-mux order was the only cause, and the clean clone
rebuilt release 1.1's ``final.def`` (MD5
``8911a58e621b9da7902f5ae11e3fc1bf``) exactly. The clean clone's stage times
at 8 threads, with other runs beside it: synthesis 179 s, floorplan 33 s,
grid 111 s, global placement 626 s, placement 81 s, trees 794 s and 363 s,
routing 2,991 s, post-route repair 3,028 s, fill 106 s, GDS 18 s.

Not checked: the other host's figures come from its report, not from a
run here, and only one such host was compared. The thread count stays a
setting (``THREADS``, 8 for every release); other thread counts give other
layouts.

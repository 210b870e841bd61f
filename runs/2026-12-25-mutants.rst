Mutant survivors answered
=========================

The last whole sign-off runs left survivors in the mutants check at both
levels: 3 of 30 over all modules and 2 of 20 in control logic in the tile
(run ``2026-12-24-ufd_tile-signoff-2``), 4 of 30 and 2 of 20 at the top (run
``2026-12-25-ufd_pool-route``). Both levels passed the bars. Each survivor was
read in the mutated netlist and replayed, where it could be caught, in the
reference model and in a mutant build of the testbench. The tile's RTL is
unchanged, and the top's differs only in the divider's run term (commit
``c32794a``), so the same mutants were drawn again at both levels. The runs
below are on the tree with that commit, and an earlier set on commit
``35a3d42`` gave the same verdicts.

Four survivors now fail a run. In the tile, edge 230 losing its mark on a
half-to-full step (control 104) needs two defects two layers apart on the
same check, which noise at these densities hardly ever gives. Case
``time_pairs`` holds such pairs, and the mutant decodes it to a frame and a
carry where none belongs. At the top, the fabric clock mux whose test branch
never opens (15) and the test reset register stuck high (24) left nothing to
see at the pins. The ``test_mode`` run now holds a read of ID on the AHB pins
through a capture and expects ``ahb_hrdata`` to show it. The runs below also
had a check that pulled ``core_rst_n`` low in test mode outside a scan
session, which caught 24. That check was removed after the runs, because the
test protocol keeps ``core_rst_n`` high from the entry into test mode to the
exit, and 24 is listed in the case notes as out of the RTL bench's reach. The
mutants check of ``make ci`` on commit ``184b1ed``, with the check removed,
gave 27 of 30 and 19 of 20 at the top, with 24 among the survivors, and the
same 27 of 30 and 19 of 20 at the tile. Edge 110 of tile 4
leaving the forest on a stale leaf flag (control 94) shows only from the
power-up state, because every peel ends with all leaf flags low. Case
``cold_start`` runs first in the ``dense`` run, so that every tile's first job
merges edge 110 and then another edge of its scan group. Whether the mutant
shows still depends on the random start, which sets at least one of the two
flags at edge 110's ends in three starts out of four. Sign-off's mutant runs
all start from Verilator's seed 1, which sets one in tile 4.

The other seven are explained in the case notes, under mutants without a
test. Six are equivalent. The tile's save counter mutant (1) is not: a save
ends with two extra beats of zeros, which only move the result unit's
arbitration by up to two cycles, and the bench checks no result timing to
the cycle.

::

    signoff run -j 4 signoff/ufd_tile.toml --only mutants --out <own folder>
    PASS  mutants      2 of 2 items passed, 334 s
            note: survivor 1 (all): rtl/tile/ufd_link_interface.sv:211: u_link.save_count[1] inverted ...
            note: survivor 10 (all): rtl/tile/ufd_peel_unit.sv:100: u_peel.defect_or_boundary[75] stuck at 1 ...
            note: survivor 21 (all): rtl/tile/ufd_peel_unit.sv:40: u_peel.g_leaf[25].tree_x[5] stuck at 1 ...
            note: survivor 108 (control): rtl/tile/ufd_growth_array.sv:95: u_control.grow stuck at 1 ...

    signoff run -j 4 signoff/ufd_pool.toml --only mutants --out <own folder>
    PASS  mutants      2 of 2 items passed, 898 s
            note: survivor 29 (all): rtl/pool/ufd_ring_ram.sv:10: u_ingress.ring_write_data[60] inverted ...
            note: survivor 30 (all): rtl/tile/ufd_growth_array.sv:43: ... stuck at 1, in the logic of u_tile_4.u_growth.g_group[18].u_gate.enable
            note: survivor 100 (control): rtl/tile/ufd_growth_array.sv:84: 'state == HALF' stuck at 1, ... u_tile_5.u_growth.g_edge[282].becomes_full

    signoff run -j 4 signoff/ufd_pool.toml --only bench --out <own folder>
    PASS  bench        16 of 16 items passed, 102 s
    figures: bench_cycles_per_job=10.85 bench_deadline_misses=0

    signoff run -j 4 signoff/ufd_pool.toml --only gatesim --out <own folder>
    PASS  gatesim      24 of 24 items passed, 290 s

    signoff run -j 4 signoff/ufd_tile.toml --only bench --out <own folder>
    PASS  bench        15 of 15 items passed, 88 s

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - before
     - after
     - caught now
   * - tile
     - all modules
     - 27 of 30
     - 27 of 30
     -
   * - tile
     - control
     - 18 of 20
     - 19 of 20
     - 104 by ``test=dense``
   * - top
     - all modules
     - 26 of 30
     - 28 of 30 (27 of 30 without the reset check, ``make ci`` on ``184b1ed``)
     - 15 by ``test=test_mode``, 24 only by the removed reset check
   * - top
     - control
     - 18 of 20
     - 19 of 20
     - 94 by ``test=dense``

The bench's twelve runs take 8.4 s together (``rtl_simulation_s``), and
``dense`` grows from 6,604 to 8,099 core cycles. The new ``test_mode`` checks
leave no shift between the event and the check, so that they hold on the
scan netlist too. Gatesim confirms it on the top's netlists of run
``2026-12-25-ufd_pool-route``, which predate the divider commit. The tile's
gatesim, coverage and the other checks did not run on this change.

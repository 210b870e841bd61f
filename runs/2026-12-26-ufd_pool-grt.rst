Top global route stage with the long-wire cuts on placement estimates
=====================================================================

The top's global route stage ran on the tree database of run
``2026-12-26-ufd_pool-rebuild-4`` (commit ``56ad5a0`` with the clock leaf
clearance), on 8 threads, with
``make -f flow/flow.mk ufd_pool-grt NUM_CORES=8 -o ufd_pool-cts -o ufd_tile-abstract -o ufd_tile-views -o ufd_tile-place``.
One change to the stage: the long-wire cuts after the clock edits run on the
placement estimate, after the incremental global route of the clock edits
has ended. In run ``2026-12-26-ufd_pool-rebuild-4`` the same cuts inside the
incremental global route had not ended after more than an hour. The step
now prints the time at which each of its parts ends.

Times
-----

::

    stage time: steps ahead of the clock edits done at 18:11:12
    stage time: first global route done at 18:20:45
    stage time: setup repair done at 19:03:19
    stage time: clock edits done at 19:04:26
    stage time: long-wire cuts done at 19:05:49

The cuts took 1.4 minutes. After the input hold chains (362 buffers on 36
scan inputs) the stage's own global route took 28 minutes, 4 of them in pin
access. It needed 28 extra iterations to clear one overflow. The overflow lay
in the column between the channel beside tile 2 and context memory 3
(x = 77.5 um, y = 354.5 um), on tile 3's link-buffer entry clocks. The
global route ended at 20:10 with no overflow. The slew repair then took
about 25 minutes and the setup repair about 40 minutes. The hold repair
began at about 22:16 and had not ended at 01:20, when the work was landed.
The stage was stopped there and wrote no database.

Results
-------

::

    grt-clocks-before: setup WNS -0.650 ns, TNS -99.775 ns, hold WNS -0.590 ns, TNS -30.933 ns
    grt-clocks-edits: setup WNS -0.050 ns, TNS -0.177 ns, hold WNS -0.590 ns, TNS -31.157 ns
    [INFO RSZ-0037] Found 2384 long wires.
    [INFO RSZ-0038] Inserted 3068 buffers in 2535 nets.
    grt-clocks-cuts: setup WNS -0.058 ns, TNS -0.207 ns, hold WNS -0.263 ns, TNS -41.546 ns
    grt: 67650 cells, 12429.4 um2, 8.4% SLVT, 5227 hold buffers, 4.19% of cell area
    grt: setup WNS -0.683 ns, TNS -432.802 ns, hold WNS -0.352 ns, TNS -105.664 ns
    [INFO RSZ-0038] Inserted 339 buffers in 219 nets.
    setup repair: from -213.0 to -120.5 ps with its 40 ps margin, 274 endpoints left,
      the worst g_tile[6].u_link.u_down_spine_gate.u_icg/ENA

The hold repair started from 4,340 endpoints, the worst
``g_tile[0].u_link.up_spine_inverted[53]$_DFF_P_/SI`` at -351.6 ps (with
the stage's 15 ps margin). Each hold buffer reroutes its nets on the
global-route estimate, so this repair is now the stage's longest part.

On the committed flow before this change, the stage's global route read
-195 ps (run ``2026-12-25-ufd_pool-rebuild-3``). Here it read -683 ps, and
its setup repair ended at -120.5 ps as its table reads it. The trial in that
run had also read -530 ps after cuts on the placement estimate. The faster
cuts therefore leave longer routed wires that the placement estimate does
not see. They trade about an hour of the stage for setup that the stage's
repair and the closing ECO must recover.

Not run: the end of the stage, detailed route, grid, ECO, final stage,
whole sign-off and own checks of this layout.

Same tree, bench side
---------------------

The bench with the new status sweep in ``+test=reset_core`` and the
eight-phase PATCH_ERROR sweep in ``+test=ahb`` ran with
``signoff run signoff/ufd_pool.toml --only bench,coverage,mutants -j 4``:

::

    PASS  coverage     3 of 3 items passed, 292 s
    PASS  bench        16 of 16 items passed, 293 s
    PASS  mutants      2 of 2 items passed, 1170 s
    figures: bench_cycles_per_job=10.85 bench_deadline_misses=0

The mutant survivors are the four named in the run's notes (24, 29, 30 and
100), as before.

ECO routing with every net regular on the tile
==============================================

The ECO stage used to route only the changed nets and hand every other net
to the detailed router as special wiring. The router misses most
corner-spacing and end-of-line markers against special wiring, so its
checker found new markers after every round, and keep-out rounds left 18,
5, 8 and 7 on the tile test case without reaching zero (run
``2026-12-25-ufd_tile-eco-drc``). The two ECO routes that ``signoff help
closing`` describes for ASAP7 were run on the same test case to find one
that converges.

The test case is the routed tile with 19 trial buffers and 3 repair cells
(``eco_placed.odb``, 44 nets without wire, every net with guides from the
ECO's incremental global route). Every run used 6 threads. New markers are
those of ``drt::check_drc`` over the strips that hold every net whose wire
changed (``flow/tcl/eco_strips_probe.tcl`` on the result and on the test
case, ``flow/eco_new_markers.py``), and held nets changed are counted by the
wire digest of ``flow/tcl/eco_wires.tcl`` over all 25,999 held nets.

Methods
-------

Method 1 keeps every untouched net's wire as ordinary routing and runs a
plain ``detailed_route`` from the test case as it is. It did not stop on a
pin without access (DRT-1231), so no further wires were destroyed. The
router reads about 365 violations in the held wiring and the new nets in
its 0th iteration and clears them in seven iterations, moving 244 held
nets on the way::

    [INFO DRT-0199]   Number of violations = 365.
    [INFO DRT-0199]   Number of violations = 253.
    [INFO DRT-0199]   Number of violations = 256.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

Its 0th and 1st iterations walk the whole die (6 min 10 s and 5 min 57 s),
so the run costs about as much as a full route however small the change.

The checker still finds 4 markers that the test case lacks, all within
10 nm of a multiple of 3.99 um, where the router's worker boxes meet. One
is a corner gap of 2 nm between the M3 via enclosures of ``net2015`` and
``_22063_`` at (35.91, 30.57) um, where ``net2015``'s M3 wire ends exactly
on the box edge at x = 35.91 um. This suggests that the router misses them
because the two shapes lie in different workers.

Method 2 destroys every signal net's wire, keeps the guides and routes the
whole block. It reached zero router violations in eight iterations, 15,259
after the 0th. Because every wire can move, 14,152 held nets changed, and
the checker's markers over the whole die moved with them: 325 against 359 in
the test case, 233 of them at new places, 222 of those within 30 nm of a
worker edge.

.. list-table::
   :header-rows: 1

   * - method
     - router violations
     - new checker markers
     - wall time, peak memory
     - held nets changed
   * - special hold with keep-out boxes (before)
     - 0 in rounds 4 to 6
     - 18, 5, 8, 7 over six rounds
     - about 34 min, 11.2 GB
     - 9 in the rounds run by hand
   * - 1: held nets regular, plain ``detailed_route``
     - 0
     - 4 in 14 strips
     - 22 min 1 s, 10.8 GB
     - 244
   * - 2: every wire destroyed, guides kept
     - 0
     - 233 in 12 strips (the whole die)
     - 44 min 1 s, 12.8 GB
     - 14,152
   * - full detailed route of the tile, for scale (``route.log``)
     - 0
     - not checked
     - 31 min 45 s on 14 threads, 10.9 GB
     - every net

Method 2 on 6 threads took twice as long as method 1, and longer than the
tile's own full route on 14 threads.

Stage
-----

Neither method reaches zero new markers in one route, because the router
misses markers where its worker boxes meet whenever it moves a wire. Method
1 moves few wires, so the stage takes it and follows each clean route with
the rule check of ``eco_check.tcl`` over the strips of every net changed
since the ECO's placed input, on the result and on that input side by side.
Both nets of each new marker lose their wire, since the held neighbour is an
ordinary net now, and the next try routes them again. A route that ends
with violations is followed by method 2, and one that stops on a pin
without access (DRT-1231) runs again with that pin's net unwired. The stage
fails after ``ECO_TRIES`` (6) tries, and when method 2 leaves violations.

The stage ran on the test case as ``make ufd_tile-eco`` would run it, with
``ufd_tile_ECO_STEPS=flow/tcl/eco_trial_buffers.tcl``, in a build folder
that held only a link to the tile's ``route.odb``. Its ``eco_placed.odb``
was byte-identical to the test case, and it converged in three tries::

    eco route 1: no violations, 288 nets changed since the placed input, 14 strips to check
    eco check: new Corner Spacing on M3 at (35910, 30569) to (35928, 30571): net2015 _22063_
    eco check: 356 markers, 4 new (Corner Spacing M3 2, Lef58EolKeepOut M4 1, Min Width M4 1), 6 nets to route again
    eco route 2: no violations, 362 nets changed since the placed input, 13 strips to check
    eco check: 362 markers, 3 new (Lef58EolKeepOut M3 2, Metal Spacing M3 1), 1 nets to route again
    eco route 3: no violations, 372 nets changed since the placed input, 13 strips to check
    eco check: 359 markers, 0 new (none), 0 nets to route again

.. list-table::
   :header-rows: 1

   * - try
     - wires destroyed
     - router violations after the 0th and last iteration
     - new checker markers
     - route, check
     - router peak memory
   * - 1
     - none (44 nets without wire)
     - 365, 0
     - 4
     - 21 min 40 s, 3 min 13 s
     - 10.8 GB
   * - 2
     - 6
     - 208, 0
     - 3, all on ``_08069_`` at (51.84, 89.27) um
     - 17 min 50 s, 3 min 19 s
     - 11.0 GB
   * - 3
     - 1
     - 112, 0
     - 0
     - 16 min 16 s, 3 min 12 s
     - 10.6 GB

The whole stage, extraction and repair included, took 66 min 44 s. The two
checks of a try ran side by side on 3 threads each; the same check run by
hand peaked at 4.5 GB. The result
differs from the test case in 371 nets, 327 of them held. A level without
edits of its own is still written unchanged: on the tile's own build the
stage wrote ``eco.odb`` byte-identical to ``route.odb`` in 53 s at 1.3 GB::

    eco: the level meets timing on its extracted wires, nothing to repair

The stage's failure was shown once on a bad input: the same test case with
the router capped at its 0th and 1st iterations (``ECO_ROUTE_ITERATIONS=1``
on make's command line), so that no route can end clean. The first try
ended with violations and handed over to the fallback, which also ended with
violations, and the stage stopped without writing ``eco.odb``::

    eco route 1: 253 violations, every net is routed again in the next try
    eco route 2: every net, 25999 wires destroyed
    Error: eco_route.tcl, 137 eco route 2: 3879 violations after routing every net again, see .../eco_drc.rpt

The first try took 13 min 28 s and the second 23 min 4 s, and the recipe
exited with status 1 after 37 min 40 s in all. No ``eco.odb`` was written.

Traps
-----

- ``make -n`` runs every recipe that calls ``$(MAKE)``, so asking it for
  the ECO stage's command in an empty build folder ran the tile's synthesis
  there.
- Every try walks the whole die in the router's 0th and 1st iterations,
  reads 112 to 365 violations in the wiring that it is given and moves held
  nets to clear them, so a try costs 16 to 22 min on the tile however small
  the change.

Not done
--------

Nothing was run on the top. Its first ECO ran method 1 before the
extraction moved into a session of its own, so on wires that extraction had
reordered, and climbed past 1.3 million violations at 38 GB (run
``2026-12-24-ufd_pool-eco``). A top ECO with this stage was not tried, and
its time and memory there are not known. Timing after the ECO, the final stage and
sign-off's deck were not run on the result, so whether the 359 checker
markers that the test case already had are deck markers was not checked
here (the tile's own route passes sign-off's drc). The fallback was run only
as method 2 by hand and in the failing input below, not followed by the
rule check: on the test case it would hand the check 233 markers at new
places, and whether later tries clear those was not run. Convergence on
another edit is not shown, since every try moves held wires and can leave
new markers at worker edges. The probes ``eco_strips_probe.tcl`` and
``eco_new_markers.py`` are kept for measurements like these and are not
part of the stage.

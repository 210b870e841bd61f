ECO routing against the router's checker on the tile
====================================================

The ECO stage routes only the changed nets and hands every other net to the
detailed router as special wiring. The router misses most corner-spacing and
end-of-line markers of its new wires against special wiring, so
``drt::check_drc`` finds markers once every net is regular again (551 on the
top trial of run ``2026-12-25-ufd_pool-eco``). This run tried several ways of
clearing them on the tile, and none reached zero new markers. Each was judged
by the checker's markers over the strips of ``eco_check.tcl`` around the
rerouted nets, wall time, peak memory and the wiring of held nets.

The main finding is that most of the checker's markers were there before the
ECO. In the strips of the second special-hold round, the test case with its
44 nets still unwired already has 242 of the 260 markers, none of them on a
rerouted net. The loop in ``eco_check.tcl`` reroutes both nets of every marker, so it
chases markers that the ECO did not make and does not converge. Only 18
markers were new, each between one rerouted net and one held net.

Test case
---------

The tile's former test case (``eco_placed.odb`` with 19 trial buffers, 44
nets without wire) had been written by the ECO before extraction moved into
a session of its own. Its wires are therefore reordered, and the checker
reads them wrongly. A wire that the path iterator gives on M3 comes out on M2
and shorts to the rail, for example.

.. list-table::
   :header-rows: 1

   * - database
     - markers in box (9, 9) to (29, 19) um
   * - routed tile, current build (``route.odb``)
     - 0
   * - former test case (``eco_placed.odb``)
     - 35,432 (Short and Rect Only capped at 10,000 each)
   * - former ECO result (``eco.odb``)
     - 35,431

The test case was built again from the current routed tile with the
committed ``eco.tcl``, with ``flow/tcl/eco_trial_buffers.tcl`` as the ECO
step and extraction in its own session. This gave 22 new or resized cells
(19 trial buffers, 2 slew buffers and 1 hold buffer) and 44 nets to route,
as before, in 1 min 1 s at 1.6 GB::

    BUILD=$B LEVEL=ufd_tile ECO_SOURCE=route openroad -threads 6 flow/tcl/eco_extract.tcl
    BUILD=$B LEVEL=ufd_tile SDC_FILE=constraints/ufd_tile/flow.sdc CORNERS='slow fast' \
      DONT_USE_CELLS='...' ECO_SOURCE=route ECO_STEPS=flow/tcl/eco_trial_buffers.tcl \
      openroad -threads 6 flow/tcl/eco.tcl

Held wiring was compared net by net with ``flow/tcl/eco_wires.tcl``, which
writes a digest of the sorted wire shapes of every signal net. All nets were
compared, not a sample. New markers are those of a result that the test case
does not have at the same type, layer and corner in the same strips
(``flow/tcl/eco_strips_probe.tcl`` run on both, ``flow/eco_new_markers.py``).

Results
-------

Every run used 6 threads unless noted otherwise.

.. list-table::
   :header-rows: 1

   * - method
     - rounds and markers
     - wall time, peak memory
     - held nets changed
   * - special hold, check, reroute both nets (``eco_route.tcl``, ``eco_check.tcl``)
     - round 1: 13 router markers, 14 nets again. Round 2: 0 router markers, then 260 checker markers (18 new) naming 144 nets. Round 3 (144 nets) had 1,152, 217, 168 and 28 router markers after four iterations and was stopped
     - 3 min 38 s at 7.0 GB, 4 min 26 s at 8.9 GB, check 1 min 51 s at 4.5 GB
     - none in round 1, 8 rerouted in full in round 2
   * - ``detailed_route -single_step_dr`` and ``drt::step_dr``, every net regular, guides only on the 44 nets
     - rip-up modes 0 and 2 ran 0.0 s and changed nothing, because no markers exist before the first step. Mode 3 walked the whole die (10 % in 2 min 2 s on 2 threads) and was stopped
     - initialization 4 min 38 s on 2 threads, of which pin access for all 99,733 pins took 4 min 34 s, at 0.96 GB
     - none (mode 0)
   * - clean-up round: held nets regular without guides, the 14 marker nets of round 1 rerouted, ``-droute_end_iter 3``
     - 0th iteration 363 router violations (Metal Spacing 181 on M2, 62 on M1), stopped in the 1st iteration
     - pin access 1 min 25 s, 0th iteration 6 min 29 s at 10.2 GB
     - not measured, total wire length 208,419 um before and 208,422 um after the 0th iteration
   * - special hold with keep-out boxes: after round 2, only the rerouted net of each new marker is routed again, with every new marker box as an obstruction on its layer
     - round 3: 11 nets, 3 router markers, 6 new checker markers. Round 4: 4 nets, 5 router markers (two against a keep-out box), 2 new. Round 5, with the held neighbour of the one marker that round 4 could not clear routed as well: 2 nets, 1 router marker (a short to a keep-out box), 2 new corner-spacing markers between the same rerouted net and another held net
     - rounds 3 to 5: 5 min 23 s at 8.9 GB, 4 min 6 s at 11.2 GB, 2 min 10 s at 5.4 GB, each followed by checks of the result and of the test case (3 min 55 s to 4 min 34 s)
     - none beyond the 8 of round 2 in rounds 3 and 4, one more (``_08829_``) in round 5
   * - full detailed route of the tile, for scale (``route.log``)
     - 0 after five iterations
     - 31 min 45 s on 14 threads, 10.9 GB
     - every net

The step-wise router needs markers before its DRC rip-up mode has anything to
do. The only step that produces markers on a database without them walks the
whole die, and so does the 0th iteration of an ordinary run with the held
nets regular, at about a fifth of a full route. With held nets regular, the
router also sees the markers that were there before the ECO and starts to
route held nets again to clear them.

The keep-out boxes keep the held wiring as it is and let the special-hold
round see what it otherwise misses. A rerouted net keeps its spacing from the
obstruction instead of landing on the same corner again. The new markers fell
from 18 to 6, 2 and 2 over rounds 3 to 5, and the last ones all lie on one
net (``_08839_``) near (51.7, 106.2) um at the die's upper edge, where the
rerouted net moves from one held neighbour to the next. Zero was not reached
in the time given. Note that the router did report end-of-line keep-out
markers against held nets in rounds 3 and 4, so it checks some of these rules
against special wiring, and that it treats the boxes as real shapes, so a
marker against a box alone need not be a marker in the checker.

The five rounds with their checks took about 35 min on the tile, more than a
full detailed route of it. Each round still walks the whole die in the
router's 0th iteration, and later rounds spent their time on iterations that
could not clear markers against held or keep-out shapes (16 iterations in
round 4). The checks of the test case could run once over every strip that
the ECO may touch instead of once per round.

Traps
-----

- The checker over the whole die took 25.5 GB on the tile, so it must be run
  in strips as ``eco_check.tcl`` does.
- The markers that must reach zero are the new ones. The checker reports 242
  markers between held nets of the test case in the same strips, and 552
  over the whole routed tile, many of them on the 3.99 um boundaries of the
  router's workers.
- Clearing every access point, which the special-hold rounds need, makes any
  later router run with every net regular compute pin access for all pins
  again. Access points already in the database are not reused.
- ``detailed_route`` with no guides at all stops with DRT-0626 (guide loading
  failed).
- ``insert_buffer`` without ``-buffer_name`` and ``-net_name`` crashed in
  ``dbBlock::makeNewInstName`` (signal 11).
- Some marker boxes have zero width or height. They were used as they are.
- Round 4 peaked at 11.2 GB with 4 nets to route, close to what the machine
  can spare beside a top-level run.

Not done
--------

``eco_check.tcl`` still reroutes both nets of every marker and writes no
keep-out boxes. The flow change that this run supports is a check that also
runs on the ECO's input in the same strips, counts only new markers, names
only the rerouted net of each, and writes their boxes for the next round. It
was run by hand here and is not yet in the flow. A sixth round was not run,
and neither was a rule for a marker that a keep-out round cannot clear (round
5 rerouted the held neighbour by hand). The clean-up round and the step-wise
router were not run to their end. Nothing was run on the top.

Commands for rounds 3 to 5, with ``$B`` the round's build folder and ``$E``
the folder of the test case::

    BUILD=$B LEVEL=ufd_tile ECO_INPUT=$input ECO_ROUND=$round openroad -threads 6 flow/tcl/eco_route.tcl
    BUILD=$B LEVEL=ufd_tile DB=$B/ufd_tile/eco_round.odb NETS=$B/ufd_tile/routed.txt \
      OUT=$B/ufd_tile/strips.txt openroad -threads 6 flow/tcl/eco_strips_probe.tcl
    BUILD=$B LEVEL=ufd_tile DB=$E/case.odb NETS=$B/ufd_tile/routed.txt \
      STRIPS_IN=$B/ufd_tile/strips.txt.strips OUT=$B/ufd_tile/strips_case.txt \
      openroad -threads 6 flow/tcl/eco_strips_probe.tcl
    python3 flow/eco_new_markers.py $B/ufd_tile/strips.txt $B/ufd_tile/strips_case.txt \
      $B/ufd_tile/routed.txt $B/ufd_tile

The keep-out boxes of earlier rounds were appended to ``eco_keepout.txt`` by
hand before each round.

The check in the flow
---------------------

The ECO stage then took the keep-out method into its round loop: the
router's markers against an obstruction are left to the rule check while
keep-out boxes are drawn, the strips cover every net routed since the last
check, both checks run side by side on half the cores
(``flow/tcl/eco_check.tcl``), and ``flow/eco_markers.py`` names the rerouted
nets of each new marker, or every source of a marker whose rerouted net an
earlier round had named already. A replica of the stage's loop ran on the
same test case, 6 threads for the router and 3 for each check:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router markers
     - new checker markers
     - wall time, route and check
   * - 1
     - 44
     - 13
     - not checked
     - 3 min 31 s
   * - 2
     - 14
     - 0
     - 18 (11 nets named)
     - 4 min 8 s, 3 min 19 s
   * - 3
     - 11
     - 3
     - not checked
     - 5 min 52 s
   * - 4
     - 2
     - 0
     - 5 (9 nets named)
     - 57 s, 2 min 29 s
   * - 5
     - 9
     - 0
     - 8 (11 nets named)
     - 4 min 53 s, 1 min 55 s
   * - 6
     - 11
     - 0
     - 7
     - 4 min 58 s, 2 min 20 s

The new markers did not fall below 5 in six rounds, so the stage stops with
"markers remain after six rounds" on this case, about 34 minutes in. Naming
the held neighbour of a net that an earlier round named already moved the
markers on to that neighbour's other neighbours. The flow's stage therefore
fails whenever its repair changes nets that it cannot route clean, instead of
writing a layout with these markers as it did in run
``2026-12-25-ufd_pool-eco``. A level without edits of its own is still
written unchanged, which is how the rebuilt tile passes.

Top rebuilt from synthesis with the frame port, PATCH_ERROR, hold register and victim changes
=============================================================================================

The top was rebuilt from synthesis on commit ``4afc13c``, which carries the
RTL changes listed in the specification's RTL freeze table after the stale
decision fix: ``frm_req_ready`` gated by ``core_rst_n``, the PATCH_ERROR bit
set only by a wrong round or an overflow, no configuration copy while
``ahb_hresetn`` is low, the status hold gate closed during a core reset, the
fabric's status acknowledge without reset, and no PREEMPT decision on a
stale tile sample. The flow constraints now cut hold only from the five
scan enable registers. The tile was that of run
``2026-12-26-ufd_tile-rebuild``. Synthesis, the floorplan and the placement
stages ran on 8 threads, with ``make -f flow/flow.mk ufd_pool-cts``.

::

    synthesis: 49103 cells
    floorplan: utilization 52.3% of the free area
    scan: 16198 scan flops on 50 chains of 323 to 324 flops; pool-wide 323 to 328
    place: 54265 cells, 9997.3 um2, 6.8% SLVT
    balance: registers' tree at 783.2 ps at SS, 1 branches raised, 305 of 536 gates and leaves delayed by 481 buffers
    tree: setup WNS -0.455 ns, TNS -94.437 ns, hold WNS -0.563 ns, TNS -79.958 ns
    cts: 63769 cells, 11720.6 um2, 7.3% SLVT, 4823 hold buffers, 4.18% of cell area
    cts: setup WNS -0.014 ns, TNS -0.033 ns, hold WNS -0.001 ns, TNS -0.001 ns

The 18 flops of the victim change show in the scan count (16,198 against
16,180 on the previous RTL). The tree stage's setup repair ended at
-13.8 ps on 7 endpoints, the worst into ``u_dispatcher.taken_effective[18]``
in the tournament, where the previous rebuild ended at -8 ps. Its hold
repair left -1 ps with 4,823 hold buffers, where the previous rebuild left
-145 ps with 4,963 (run ``2026-12-25-ufd_pool-rebuild-3``). Synthesis took
5 minutes, the floorplan to placement 7 minutes and the tree stage 41
minutes.

The top's target check at the floorplan, which now judges the memories,
passed all 19 items on this run's scan database. The reset check passed on
the synthesis netlist of this tree before the victim change was merged
(``syn_ready`` and ``frm_req_ready`` high 200 core cycles after reset, no
control output unknown).

``make targets`` on this run's placed database failed 8 items. Seven were
the memory side items, which took in the clock pin's net, at this stage
one net with 2,291 loads across the die, and so put every memory's cells at
the die's centre. The check now leaves clock nets out, and 20 items then
pass. Two fail and stay open:

::

    FAIL  utilization: 54.6% of 31622 um2 (target 52 +- 2)
    FAIL  macro_side/u_ring.g_macro\[0\].u_ram.u_macro: R0, pins on the west edge, its cells centred at (15.9, 28.1) um

The utilization target is the floorplan's, where it reads 52.6%, and the
placed figure includes the buffers of placement's repair. The first ring
memory's pins face west at x = 13.08 um, but the mean of its nets' cells
lies 2.8 um east of that edge, since its write and read data cells are
spread between the column in front of it and the ingress above it.

Global route
------------

The global route stage's first global route, after the clock leaf step,
ended with congestion and stopped the stage after 22 minutes:

::

    violation type: Horizontal congestion
        srcs: net:clock_leaf_40
        comment: capacity:0 usage:1 overflow:1
        bbox = (124.8300, 481.6500) - (125.4000, 482.2200) on Layer -

All three overflows were on two leaf nets of the clock leaf step, in the
global-route cells at the keep-out's west edge (x = 124.90 um), which have
no capacity on M4 to M7, the clock nets' layers. The step puts each new
leaf buffer at the centre of its registers' clock pins, and two of those
centres lay against the keep-out. The step now moves a leaf that comes
within 1.5 um of the keep-out to 1.5 um outside it, on the nearer side.
With that change the stage's first global route ended without overflow:

::

    grt-clocks-before: 64002 cells, 11780.2 um2, 7.3% SLVT, 4865 hold buffers, 4.20% of cell area
    grt-clocks-before: setup WNS -0.650 ns, TNS -99.775 ns, hold WNS -0.590 ns, TNS -30.933 ns

The previous rebuild read -734 ps of setup and -235 ps of hold at the same
point. The setup repair that follows reached -69.5 ps, with 56 endpoints
left under its 40 ps margin, and the clock edits then gave each down-spine
gate one delay buffer, the most that the 25 ps window above the register
tree allows:

::

    eco clocks: down-spine gate 2, enable setup -60.2 ps before, -38.5 ps after 1 buffers, 26.2 ps later
    eco clocks: down-spine gate 3, enable setup -33.4 ps before, -13.0 ps after 1 buffers, 24.7 ps later
    eco clocks: down-spine gate 7, enable setup -69.5 ps before, -50.1 ps after 1 buffers, 23.3 ps later
    grt-clocks-edits: setup WNS -0.050 ns, TNS -0.177 ns, hold WNS -0.590 ns, TNS -31.157 ns

The other five gates end between +24.8 and +60.4 ps, short of the step's
100 ps target. On the previous rebuild every gate reached its target and the
edits ended at +35 ps. The down-spine enables of tiles 2, 3 and 7 are
therefore the paths to read first when this layout reaches sign-off, since
they lost 78 ps from global route to the extracted wires on an earlier
layout. The stage then spent over an hour in the long-wire cuts on 8
threads, and was stopped there at 17:45, 2 h 5 min after its start, when the
work was landed, so it wrote no database.

Not run: the rest of the global route stage, the detailed route, ECO, final
stage, whole sign-off and own checks of this layout.

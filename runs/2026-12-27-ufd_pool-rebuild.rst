Top rebuilt with the ingress and dispatcher changes and the tree stage's clock net split
======================================================================================

The top was rebuilt from synthesis on the tree of commit ``5daac2d``. Its RTL
carries the two changes after run ``2026-12-26-ufd_pool-rebuild-4``: the
PATCH_ERROR bit set by a wrong round or an overflow whatever it holds, and a
backlog or BACKLOG_CREDIT change after a round's sample that keeps the round
from deciding and drops a PREEMPT not yet sent (the specification, RTL
freeze). Its tree stage splits and buffers the long clock nets ahead of the
balance (``clock_leaves.tcl``), where the global route stage used to do it
after the balance. The tile was that of run ``2026-12-26-ufd_tile-rebuild``.
Every stage ran on 8 threads: ``make -f flow/flow.mk ufd_pool-cts``, then
``ufd_pool-grt`` with ``-o ufd_pool-cts``.

The layout is not routed. The target check on its placed database found two
synchronizer pairs reversed on their scan chains, the stitch was mended
(commit ``5873b86``), and the top was started again from the stitch.

Why the tree stage changed
--------------------------

On the tree of run ``2026-12-26-ufd_pool-rebuild-4``, global routing the
tree alone (placement database plus ``global_route``, no repair) read 37
clock nets over 100 ps of slew at SS. Two causes were read from that
database and from the tree builder's log:

- Global route lays the nets that drive registers on M2 and M3, and only
  the nets between tree buffers on M4 to M7. On that run's global route
  stage database, 1,892 of the 2,372 leaf nets had M2 or M3 guides longer
  than a cell, 47 mm of guides in all, against 0.6 mm on the 1,623 nets
  between tree buffers.
  The tree stage estimated every clock wire as M5 (19 ohm/um, against 36
  and 46 on M3 and M2).
- The tree builder stops dividing a clock net's sinks at 15 of them however
  far apart they lie. The dispatcher's gated groups stand in a column about
  30 um wide, and one tile job's clock reached its 12 registers over 170 um
  from one BUFx12 (``u_dispatcher.g_tile_job[5].job_clock``). The builder's
  ``-sink_clustering_size 10 -sink_clustering_max_diameter 25`` changed
  nothing there (82 against 83 leaf nets with a half-perimeter over 80 um).

The clock leaf step of the global route stage split such leaves and hung
one copy of the leaf buffer per group on the net above, which then spanned
up to 200 um: 1.2 ns of slew at SS on tile 0's up-spine gate on that run's
global route (run ``2026-12-27-ufd_pool-grt``).

The step now runs in the tree stage, after the controller's delay chains
are taken out and ahead of the balance. Leaf nets are judged with M3 wires,
and each net above a copy is judged with M5 wires and split in turn, up to
the first buffer after a gate, a mux or a port, below which the groups get
a tree of buffers halved along the longer side. The tree builder also moves
each clock mux's output OR to the centre of its tree, up to 130 um from the
mux's gates, and leaves those branches unbuffered (201 ps at SS): they get
the ECO's chains at 60 ps in the same stage.

Tree stage
----------

::

    floorplan: utilization 52.3% of the free area
    scan: 16226 scan flops on 50 chains of 324 to 325 flops; pool-wide 324 to 328
    place: 53677 cells, 9928.9 um2, 6.4% SLVT
    balance: 159 delay buffers taken out ahead of the clock muxes
    clock leaves: 27 of 1992 leaf nets over 50.0 ps with M3 wires
    clock leaves: 23 of 661 tree nets over 50.0 ps with M5 wires
    clock leaves: 357 buffers, 2 of 2041 leaf nets over 50.0 ps with M3 wires
    clock leaves: 7 of 811 tree nets over 50.0 ps with M5 wires
    eco clock nets: 11 buffers on 9 nets
    balance: registers' tree at 873.6 ps at SS, 6 branches raised, 44 of 542 gates and leaves delayed by 86 buffers
    balance: top registers at 972.4 ps, tiles at 514.7 to 637.2 ps with 197.0 ps of insertion delay, at SS
    tree: setup WNS -0.234 ns, TNS -23.997 ns, hold WNS -0.773 ns, TNS -165.693 ns
    cts: 64450 cells, 11761.2 um2, 6.8% SLVT, 6156 hold buffers, 5.31% of cell area
    cts: setup WNS -0.001 ns, TNS -0.001 ns, hold WNS -0.346 ns, TNS -8.087 ns

The 29 flops of the dispatcher change show in the scan count (16,226
against 16,198). The register tree's latency rose from 783.2 to 873.6 ps at
SS, since the split nets' buffer trees add levels. The tiles then need 17 to
23 delay buffers in front of their clock pins. The stage's hold repair
stopped (RSZ-0064) at -346 ps on the tiles' scan inputs in shift, where the
previous tree's ended at -1 ps. The global route stage's port chains take
those inputs (1,042 buffers on 48 inputs, against 362 on 36).

A global route of this tree database alone (``global_route``, then the
clock pins of registers, memories and tiles on its estimate) read 13 clock
pins over 60 ps at SS on 7 nets, the worst 100 ps: the controller's
inverted clock of its five mux flops (``_14006_``), then memory clock
repeaters at 65 to 74 ps. Hold read -357 ps and setup -90 ps there.

Global route stage
------------------

First part, 11:46 to 12:57 (1 h 11 min, against 3 h 11 min on the previous
tree):

::

    grt-clocks-before: setup WNS -0.118 ns, TNS -10.038 ns, hold WNS -0.364 ns, TNS -39.318 ns
    stage time: first global route done at 11:57:58
    stage time: setup repair done at 12:18:38
    eco clocks: 4 delay buffers on the down-spine gates, 5 clock pins moved
    hold ports: 1042 buffers on 48 inputs
    [INFO GRT-0303] Global routing runtime = 00:07:50
    grt: setup WNS -0.135 ns, TNS -5.818 ns, hold WNS -0.097 ns, TNS -29.925 ns
    grt: 17 clock pins over 60 ps at SS
    grt-setup: 68543 cells, 12417.7 um2, 7.4% SLVT, 7232 hold buffers, 5.66% of cell area
    grt-setup: setup WNS 0.031 ns, TNS 0.000 ns, hold WNS -0.097 ns, TNS -30.163 ns
    grt-setup: 17 clock pins over 60 ps at SS

On the previous tree the same global route read setup -683 ps and hold
-352 ps, and the first global route -650 ps of setup. The worst clock pins
on the stage's wires were the controller's mux flops at 96.4 ps, then a
link's up-link registers and one dispatcher entry at 76 to 78 ps.

Second part, 12:58 to 13:41. The hold repair on the read-back parasitics
found 4,882 endpoints at -97.7 ps and ended at -44.9 ps (RSZ-0064) after
35.7 minutes, 8 threads shared with the next run's tree stage:

::

    grt-hold: 73537 cells, 12927.1 um2, 6.9% SLVT, 12226 hold buffers, 9.38% of cell area
    grt-hold: setup WNS -0.029 ns, TNS -0.261 ns, hold WNS -0.045 ns, TNS -0.428 ns
    grt-repaired: 73541 cells, 12927.3 um2, 6.9% SLVT, 12230 hold buffers, 9.38% of cell area
    grt-repaired: setup WNS -0.029 ns, TNS -0.261 ns, hold WNS -0.045 ns, TNS -0.428 ns

The clock nets no longer cause the hold misses, but the hold cells still
take 9.38% of the cell area, over the requirement of under 8%. Of them,
5.66 points were in place before the global route's hold repair, 1,042
cells of them in the port chains that the later tree makes longer.

Placement at the global route (``runs/2026-12-27-ufd_pool-rebuild.png``),
drawn from ``grt.odb`` by ``flow/tcl/picture.tcl`` with
``PICTURE_SOURCE=grt`` and ``flow/picture.py``.

Target check and the stitch
---------------------------

``make targets-ufd_pool`` on this run's placed database failed three items:
the placed utilization (54.4% of 31,622 um2, target 52 +- 2), ring memory
0's side (its cells centred at (17.5, 27.2) um, east of its west-facing
pins), and ``chain_ends``: the first stages of ``u_copy_request_sync`` and
``u_status_acknowledge_sync`` were followed on their chains by
``u_regs.core_acknowledge`` and ``u_regs.cfg_error_clear[4]``, not by their
second stages. The stitch turned a piece round by reversing its flops, so a
pair that it had kept in order came out second stage first. A piece is now a
list of units and is flattened after it is turned. The tile's stitch
database from the mended script is byte for byte that of its build.

After the mend, the top was started again from its stitch on commit
``5873b86``. Its placed database passed ``chain_ends``; the utilization and
the ring memory's side remain the check's two failures (20 passed, 2
failed).

Restart from the stitch, and the tree stage's split held to one level
---------------------------------------------------------------------

The restart from the mended stitch reached the end of its tree stage at
14:22 with the figures of the first tree (register tree at 873.6 ps at SS,
hold cells 5.31%, setup -1 ps and hold -346 ps on the placement estimate).

Read on the first run's ``grt_setup.odb`` at FF on its global-route wires,
2,609 endpoints were within the hold repair's 15 ps margin: 696 in
``u_regs``, 598 in ``u_dispatcher``, 150 in ``u_result`` and the rest in
the links. A sampled path, from ``g_tile[6].u_link.u_buffer.write_select[5]``
to its entry's clock gate, had its launch and capture clocks 175 ps apart at
FF, through buffers that the split had added near the register tree's root
(``clock_leaf_348``, 139.5 ps at FF, and ``clock_leaf_350``, 133.4 ps). The
split had climbed the register tree from its leaves to its root, and its
second pass split every slow net of the tree above the leaves.

Two variants of the tree stage were run side by side on the restart's
placed database, each with the tree builder, the split and the balance,
then a global route alone (``ctsbal.tcl`` outside the tree, 4 threads each):

::

    variant                                   split buffers  register tree  tiles' delay buffers  hold at the tree (WNS, TNS)
    split to the root, then the tree's nets   357            873.6 ps       17 to 23              -0.773 ns, -267.6 ns
    split once above the leaves               112            786.0 ps       7 to 14               -0.563 ns, -119.3 ns

    on the global route alone                 clock pins over 60 ps at SS  setup (WNS, TNS)       hold (WNS, TNS)       endpoints within 15 ps of hold at FF
    split to the root, then the tree's nets   14                           -0.307 ns, -91.8 ns    -0.824 ns, -344.8 ns  15,668
    split once above the leaves               16                           -0.277 ns, -84.0 ns    -0.616 ns, -166.3 ns  12,004

The figures are before any repair. Split once above the leaves, the clock
pins stay within two of the full split on the global route, and the hold
misses fall by half. The tree stage now splits once above the leaves
(``clock_leaves.tcl``), so the restart's tree database no longer matches the
committed flow, and the top must run its tree stage again before its global
route.

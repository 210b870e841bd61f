Top hold buffers, trial trees and repairs
=========================================

Trial runs on the top's placement of run ``2026-12-23-ufd_pool-route-2``
(the same 51,019 placed cells as ``2026-12-23-ufd_pool-route``), built with
the tree and balance steps of ``flow/tcl/cts.tcl`` and stopped before repair.
They used the placed tile's abstract in place of the routed views, with the
tile's insertion delay set to the routed view's 197.2 ps, on four threads.
They judged why the top needs 19,867 hold buffers (11.84% of cell area,
against 8%) and which fix goes into the next clock tree run. None of them
changed the flow that built the top in this session.

Gated groups are balanced
-------------------------

The earlier record put most hold misses on direct links between clock-gated
groups. A trial step measured, for each of the top's clock gates, the mean
FF latency of its registers against the registers behind no gate of the
same clock, and put delay buffers in front of each gate that was early:

::

    gates: 392 clock gates with registers, 73 early by more than 10 ps at FF, 62 late (14.9 ps on average)
    gates: 84 delay buffers (48 in the second pass at 13.5 ps each at FF); groups against free registers at FF from -9.6 to 18.3 ps, median -0.0 ps

The groups were already within about 20 ps of the free registers, and hold
endpoints missed before repair fell only from 6,687 to 6,640 (the session of
that step read the SDC before it set the clock-tree flag, so only its group
figures are quoted). The step was not kept. Register latencies at FF are
tight:

::

    analyze: core_clk at FF: 14373 registers, min 80 p10 582 p50 589 p90 604 max 638 ps
    analyze: 11433 hold paths
    analyze: kinds from_port 374 reg 10098 macro_or_tile 950 to_port 11
    analyze: skew -20..0 ps: 2804
    analyze: skew 0..20 ps: 6764

Of 10,098 register-to-register hold misses, 9,568 lie between registers whose
mean latencies differ by less than 20 ps. In a sample of 4,001 scan flops,
1,121 missed hold at their scan input.

Cause: derate beyond the common clock path
------------------------------------------

The misses come from the 5% on-chip variation on the clock path that launch
and capture do not share. The top's tree is delayed to the tiles' insertion,
so its registers sit about 600 ps after the clock pin at FF and 830 ps at SS,
and links between branches that part near the root keep little pessimism
removal. The worst path of the trial tree, a chain link from a link stage's
gated group into the register tree, at SS:

::

     486.0 ^ top_clock_delay17590/Y (BUFx12_ASAP7_75t_L)      last common point
     898.3 ^ g_tile[1].u_link.dn_data[42]$_DFF_P_/CLK         launch, early
     955.1 v g_tile[0].u_link.down_spine_valid$_SDFF_PN0_/SI  data arrival
    1092.8 ^ g_tile[0].u_link.down_spine_valid$_SDFF_PN0_/CLK capture, late
     -57.0   clock reconvergence pessimism
    1064.5   data required time

The chains are stitched by location before the tree exists, so successive
flops of a chain often hang on different leaves. The tile, whose tree is
short, needs 838 hold buffers for 2,620 flops; the top needs more than one
for each of its 16,105.

Delay cells for hold repair
---------------------------

The platform bars every ``*xp*`` cell, and with it the HB delay cells. The
same trial tree was repaired for hold at FF twice, once as the flow does and
once with HB1xp67 to HB4xp67 allowed:

==========================  ==================  ==================
repair on the trial tree     BUFx2 (the flow)    HB cells allowed
==========================  ==================  ==================
hold buffers                 11,771              9,834 (9,677 HB4xp67)
hold buffer area             860.6 um2           999.1 um2
share of cell area           7.43%               8.53%
hold TNS after repair        -104.8 ns           -32.8 ns
==========================  ==================  ==================

Both stopped short of the scan inputs of pairs 1 to 3 (RSZ-0064), which
the global-route stage later fixes with delay chains. With HB cells the
repair bought 1.8 times the negative slack for 1.16 times the area, so
delay cells cut the hold area for the same repair by about a third.

Detailed route of a routed tile
-------------------------------

The tile's closing ECO had stopped after its first routing iteration
climbed to 544,000 violations (``2026-12-23-ufd_tile-eco``). The unchanged
``route.odb`` of the tile was now routed again in detail, with no global
route in between, on four threads:

::

    eco trial: 26021 nets with wires, 26021 nets with guides
    [INFO DRT-0199]   Number of violations = 239.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 01:49:51, elapsed time = 00:30:44, memory = 8519.52 (MB), peak = 9790.38 (MB)

The router takes the whole design again, as long as the first route, but
converges. The violations of the ECO therefore came from its incremental
global route in a fresh session, not from routing over existing wires.

Next steps
----------

- Reorder each chain after the tree by clock leaf, inside the chain's own
  flops so that lengths and phases stay as they are, so that most links share
  their clock path up to the leaf.
- Allow the HB delay cells in the top's hold repair only.
- Write the top's ECO without the incremental global route, and allow for a
  whole detailed route (about 1.5 hours at the top on 14 threads).

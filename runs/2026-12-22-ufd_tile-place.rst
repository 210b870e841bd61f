Tile through detailed placement
===============================

First run of ``ufd_tile`` from synthesis to detailed placement with the flow
SDC of the tile (``test_mode`` and ``scan_en`` free), timed at the slow
corner (SS, 0.63 V, 100 C) with ideal clocks and placement parasitics. The
netlist has no scan flops yet and the chains are not stitched.

Synthesis gave 34,684 cells and 3,973 um2 with LVT, RVT and SLVT and no adder
map. Synthesis on a stand-in netlist of similar size had given 37% SLVT; on the
real tile it was 23.5%, and the removal of the synthesis buffers before
placement brought it to 15.0% after placement. The floorplan came out at
62.64 x 125.28 um and 53.9% utilization. Global placement took about a
minute, detailed placement with repair about another.

::

    floorplan: die 62.640 x 125.280 um, cells 3973.1 um2, taps 39.9 um2, utilization 53.9%
    [INFO RSZ-0026] Removed 3468 buffers.
    [INFO RSZ-0098] No setup violations found
    place: 31744 cells, 3841.4 um2, 15.0% SLVT
    worst slack max 246.098
    tns max 0.000

The worst endpoint is the ``dn_ready`` output against its 626 ps port
budget. The worst path between registers has 261 ps of slack. It is the
merge step of the find-and-union unit: it starts at ``u_union.root_low[3]``,
selects the surviving root through a buffer tree of fanout 16 to 37, compares
it with every parent pointer (XNOR and AND5) and ends at
``u_union.g_layer[2].g_vertex[50].pointer[1]``, 12 cell levels in all. The
broadcast to all pointers, not the logic depth, takes most of the time.

Global routing of the placed tile (M2 to M6, not saved) shows no overflow:

::

    M2              205985        128242           62.26%             0 /  0 /  0
    M3              251349        160409           63.82%             0 /  0 /  0
    Total           956138        405856           42.45%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis
     - placement
   * - cells
     - 34,684
     - 31,744
   * - cell area
     - 3,973 um2
     - 3,841 um2
   * - SLVT
     - 23.5%
     - 15.0%
   * - setup WNS, slow corner
     -
     - +0.246 ns
   * - routing overflow
     -
     - 0

Not checked: timing with a built clock tree, hold at the fast corner, scan,
the power grid's drop and the ``signoff run --early`` check. The tile RTL
changed after this run and no longer synthesizes: Yosys turns several case
tables into 24 x 512 ROMs and the flow stops at its memory check
(``Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS``).

Second run
----------

The outline is now sized from the cells less the synthesis buffers, which
global placement removes. The first outline came out at 52.0% after global
placement, at the edge of the 54% target; the second at 54.2% on the
floorplan and 55.7% after global placement (60.48 x 120.96 um)::

    floorplan: die 60.480 x 120.960 um, cells 3717.0 um2, taps 38.5 um2, utilization 54.2%
    place: 31140 cells, 3862.1 um2, 16.7% SLVT
    worst slack max 188.390
    Total           895615        414360           46.27%             0 /  0 /  0

The worst path between registers is still the union broadcast from
``u_union.root_low`` to the parent pointers (+188 ps). Global routing has no
overflow.

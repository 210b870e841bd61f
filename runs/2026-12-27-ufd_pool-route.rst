Top routed with the current RTL, the tree stage's split held to one level
=========================================================================

The top ran from its tree stage on, on commit ``db509b6``, with the RTL and
the placed database of run ``2026-12-27-ufd_pool-rebuild`` (its stitch
mended on ``5873b86``). Its tree stage splits the slow clock leaf nets once
above the leaves (``clock_leaves.tcl`` of commit ``2f714db``), and the
global route stage's clock edits now also give register clock pins that the
clock-pin step cannot move a clock buffer of their own
(``eco_clock_slew.tcl`` in ``grt_clocks.tcl``). The tile was that of run
``2026-12-26-ufd_tile-rebuild``. Commands, on 8 threads up to the global
route and 14 for the detailed route::

    make -f flow/flow.mk ufd_pool-cts NUM_CORES=8 -o ufd_tile-abstract -o ufd_tile-views -o ufd_tile-place
    make -f flow/flow.mk ufd_pool-grt NUM_CORES=8 -o ufd_pool-cts -o ufd_tile-abstract -o ufd_tile-views -o ufd_tile-place
    make -f flow/flow.mk ufd_pool-route NUM_CORES=14 -o ufd_pool-grt -o ufd_pool-grt-setup -o ufd_pool-cts ...

Tree stage
----------

15:07 to 15:47 (40 min)::

    balance: 159 delay buffers taken out ahead of the clock muxes
    clock leaves: 27 of 1992 leaf nets over 50.0 ps with M3 wires
    clock leaves: level 0, 78 buffers so far, 11 of 17 nets above over 50.0 ps with M5 wires
    clock leaves: level 1, 112 buffers so far, 5 of 6 nets above over 50.0 ps with M5 wires
    clock leaves: 112 buffers, 2 of 2041 leaf nets over 50.0 ps with M3 wires
    clock leaves: 20 of 624 tree nets over 50.0 ps with M5 wires
    eco clock nets: 11 buffers on 9 nets
    balance: registers' tree at 786.0 ps at SS, 0 branches raised, 326 of 542 gates and leaves delayed by 483 buffers
    balance: u_tile_0 269.4 ps early, 13 delay buffers ... u_tile_7 149.4 ps early, 7 delay buffers
    tree: setup WNS -0.221 ns, TNS -26.719 ns, hold WNS -0.563 ns, TNS -81.000 ns
    cts: 63183 cells, 11641.1 um2, 6.9% SLVT, 4752 hold buffers, 4.15% of cell area
    cts: setup WNS 0.001 ns, TNS 0.000 ns, hold WNS 0.003 ns, TNS 0.000 ns

The stage's hold repair ended clean, where the split to the root had left
-346 ps on the tiles' scan inputs, and the hold cells took 4.15% of the cell
area against 5.31%.

Global route stage
------------------

First part, 15:57 to 16:40 (43 min, against 1 h 11 min)::

    grt-clocks-before: setup WNS -0.062 ns, TNS -2.019 ns, hold WNS -0.280 ns, TNS -21.702 ns
    eco clocks: 8 delay buffers on the down-spine gates, 5 clock pins moved
    eco clock slew: _14006_, 5 pins over 50 ps and 0 beside them behind clock_slew_buffer_729740 at (16.4, 47.8)
    eco clock slew: 9 clock buffers for register pins over 50.0 ps
    hold ports: 370 buffers on 33 inputs
    [INFO GRT-0303] Global routing runtime = 00:04:14   (no overflow)
    grt: setup WNS -0.096 ns, TNS -5.140 ns, hold WNS -0.073 ns, TNS -16.508 ns
    grt: 6 clock pins over 60 ps at SS   (worst 63.5 ps, u_dispatcher.g_tile_job[4].job_deadline[11])
    grt-setup: 66617 cells, 12262.6 um2, 7.3% SLVT, 5164 hold buffers, 4.19% of cell area
    grt-setup: setup WNS 0.015 ns, TNS 0.000 ns, hold WNS -0.073 ns, TNS -16.949 ns

Second part, 16:41 to 16:54 (13 min)::

    [INFO RSZ-0046] Found 4185 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3596 hold buffers.
    grt-hold: 70859 cells, 12695.6 um2, 6.8% SLVT, 9406 hold buffers, 7.46% of cell area
    hold tile inputs: 183 delay cells on 552 tile input pins
    grt-repaired: 71042 cells, 12706.3 um2, 6.8% SLVT, 9589 hold buffers, 7.54% of cell area
    grt-repaired: setup WNS -0.006 ns, TNS -0.006 ns, hold WNS 0.004 ns, TNS 0.000 ns

The stage's report after its first part listed three inputs over the slew
limit at SS, ``clock_leaf_87/A`` to ``clock_leaf_89/A`` at 344.7 to 349.6 ps
(at most 320 ps). They hang on one net of the dispatcher's taken clock,
``clock_leaf_86``: the tree stage's split cloned a leaf buffer of that clock
once per group of its registers, which lie in a column from y = 79 to 256
um, and the one-level split left the net above them as it was. That net
drives six BUFx24 inputs from one BUFx12 at (73.5, 234.6) um, three of them
about 150 um south. The ECO stage now has a step for such nets (below).

Detailed route
--------------

16:56 to 19:02 on 14 threads::

    iterations 0 to 5: 50270, 11099, 9265, 391, 24, 3 violations; 0 at the 7th
    [INFO DRT-0267] cpu time = 24:37:36, elapsed time = 02:02:09, memory = 29297.77 (MB), peak = 35380.54 (MB)
    Total number of vias = 960136.
    [INFO ANT-0002] Found 0 net violations.

The route ended without a marker. The grid stage then redrew M8 (105
straps removed, 165 added).

Sign-off of the routed top before its ECO
-----------------------------------------

The grid stage's database was copied to ``eco.odb`` and the final stage run
on it (4 min), as on the previous layout. Its final report read setup -80
ps (TNS -4.33 ns) and hold -17 ps (TNS -1.17 ns) on the extracted wires.
Sign-off ran with ``--only slack,clocks,electrical,drc`` into a folder of
its own on 11 cores (``signoff run -j 11 ... --out
build/signoff/ufd_pool-preeco``)::

    FAIL  electrical   10 of 19 items passed, 689 s
            slew/func/SS: 11 pins over; worst clock_leaf_89/A 0.4046 ns (at most 0.32), clock_leaf_88/A 0.4007 ns
            slew/func/TT and FF: 3 pins over; clock_leaf_89/A 0.3984 and 0.4015 ns
            (the same in shift and capture)
    OPEN  slack        58 of 69 items passed, 690 s
            setup/func/SS: -0.079946 ns, u_dispatcher.u_tournament.group_select[5] to a_deadline[5][17]; 187 of 34145 endpoints
            hold/func/SS: -0.042429 ns, scan_in[112] to g_tile[4].u_link.dn_valid/SI; 2 of 33561 endpoints
            hold/func/FF: -0.042907 ns, the same path; 25 endpoints
            hold/shift/FF: -0.04773 ns; 213 of 50891 endpoints
            setup/capture/SS: -0.079946 ns; 190 of 50782 endpoints
    FAIL  clocks       21 of 22 items passed, 1402 s
            pending/*: nothing fails under the pending row ufd_pool:clocks: remove the row
            slew/func/TT: 59.199 ps (at most 60), u_dispatcher.g_tile_job[2].job_deadline[19]/CLK; 0 of 16275 pins over
            port_skew/func/SS/core_clk: 0.034781 ns (at most 0.0588)
    PASS  drc          3 of 3 items passed, 1477 s
            the deck ran on 206 of the die's 1026 windows
    figures: period_ns=1.176 setup_slack_ns=-0.079946 hold_slack_ns=-0.04821

The 8 signal pins over the limit at SS only are long-wire buffers' inputs
and two gate outputs (``place18699/A`` 392.8 ps, ``_52063_/Y`` 388.2 ps).
Every clock item passed, so the pending row of the top's clocks is
removed. The hold misses are scan input paths into tile link 4, and the
setup misses the tournament's group select into its deadline registers,
the same class as on the previous RTL.

ECO of this layout, its repair only
-----------------------------------

The ECO stage's extraction and repair (``eco_extract.tcl``, then
``eco.tcl`` with the stage's steps, on 4 threads beside the sign-off run)
ran on the grid stage's database. Its detailed route, about two hours on
the top, has not run::

    eco-routed: setup WNS -0.080 ns, TNS -4.333 ns, hold WNS -0.017 ns, TNS -1.165 ns
    eco clocks: down-spine gates 1 to 4, 6 and 7: enable setup -44.1 to -3.4 ps before, 21.5 to 36.1 ps after 2 to 5 buffers
    eco clock slew: 2 clock buffers for register pins over 55.0 ps
    eco clock nets: 0 buffers on 0 nets
    eco clock tree nets: clock_leaf_86_net0, 2 of 6 loads 155.4 um away, slew up to 404.5 ps, 4 buffers
    eco clock tree nets: clock_leaf_86_net0, 1 of 6 loads 137.6 um away, slew up to 404.5 ps, 3 buffers
    setup repair: 205 endpoints, -80.8 ps to +5.1 ps (168 cells resized, 3 cloned)
    hold repair: 666 endpoints, -32.0 ps to +10.0 ps, 722 hold buffers
    eco: 918 new or resized cells, 1915 nets to reroute
    eco-placed: 71810 cells, 12787.8 um2, 6.9% SLVT, 10311 hold buffers, 8.06% of cell area

The ECO's repair reaches both slack targets on the extracted wires, and
its new clock tree step buffers the one net that fails sign-off's slew
check. The hold cells come to 8.06% of the cell area, 0.06 points over the
requirement's 8%. The repaired database (``eco_placed.odb``) is not routed.

Own checks on the routed top before its ECO
-------------------------------------------

``make checks-shares checks-floorplan`` on the final databases of both
levels, then ``make checks-flat-timing checks-clock-phases`` with
``FLAT_SPEF`` pointed at this sign-off run's parasitics
(``build/signoff/ufd_pool-preeco/parasitics``) and the tile's sign-off
parasitics::

    PASS  shares-hold_buffers-ufd_pool: 9589 hold buffers, 957.6 of 12713.4 um2 of cell area, 7.53% (under 8%)
    PASS  shares-slvt-ufd_pool: 4839 of 71206 cells SLVT, 6.8% (at most 25%)
    PASS  floorplan-channels-ufd_pool: widest strip without rows beside 15 macros 9.99 um (at most 10 um)
    OPEN  flat_timing-setup-func: setup at slow, worst -79.9 ps, total -4278.4 ps, 187 of 79074 endpoints below zero
    OPEN  flat_timing-hold-func: hold at fast, worst -40.2 ps, total -432.9 ps, 85 of 79074 endpoints below zero
    PASS  flat_timing-setup-shift: setup at slow, worst 40.9 ps
    OPEN  flat_timing-hold-shift: hold at fast, worst -51.1 ps, total -1239.0 ps, 214 of 116897 endpoints below zero
    OPEN  flat_timing-setup-capture: setup at slow, worst -79.9 ps, total -4328.4 ps, 190 of 116890 endpoints below zero
    OPEN  flat_timing-hold-capture: hold at fast, worst -40.2 ps, total -431.2 ps, 84 of 116890 endpoints below zero
    OPEN  clock_phases-spread_ph0-slow: shift_ph0 arrivals spread over 248.4 ps, 21475 registers of the top and tiles 0 and 4 (under 100 ps)
    OPEN  clock_phases-spread_ph0-fast: shift_ph0 arrivals spread over 206.7 ps
    PASS  phases 1 to 3: offsets -29.3 to -79.8 ps at SS and -8.0 to -42.6 ps at FF (within 150 ps),
          spreads 37.5 to 52.6 ps at SS and 26.5 to 33.2 ps at FF (under 100 ps)
    OPEN  clock_phases-port_skew-slow: 2112 link registers of the top and tiles, worst 109.4 ps from the mean arrival
          (g_tile[1].u_link.up_link_data[62]$_DFF_P_/CLK), within 58.8 ps
    FAIL  clock_phases-port_skew-fast: worst 85.4 ps from the mean arrival (the same register), within 58.8 ps

The floorplan's channels now pass (9.99 um), since this top was built on
the floorplan script that cuts its rows 9.99 um from each tile; that
pending row is removed. The port skew of the links failed at FF, where it
had not failed before. Its worst registers, ``up_link_data[62]`` and
``[63]`` of tile link 1, read 72.3 ps of clock slew at SS on the global
route stage's first global route, 45 ps after the mean of the port
registers, and no leaf net of their clock gate stood near them. The
stage's clock slew step then gave them a clock buffer of their own below
their leaf net, which took the slew off their pins and made them later
still. A buffer fed from the net above their leaf buffer, a copy of the
leaf buffer as the tree stage's split makes, would keep their depth in the
tree; that change to the step has not been made or tried.

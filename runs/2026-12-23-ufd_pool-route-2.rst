Top from a clean build folder, and its sign-off by groups
=========================================================

Both levels were built again from synthesis in an empty build folder, with
the stage scripts of run ``2026-12-23-ufd_pool-route`` (the tile's floorplan
to placement on 10 threads, its tree to views and the top's tree and global
route on 8, the top's detailed route and finish on 14). The tile reproduced
run ``2026-12-23-ufd_tile-route-3`` cell for cell (26,146 cells, 838 hold
buffers, flow setup +13 ps and hold +10 ps) and passed its whole sign-off
again on the bench of that time. The top reproduced run
``2026-12-23-ufd_pool-route``:

::

    cts: 70522 cells, 11857.7 um2, 5.9% SLVT, 15361 hold buffers, 9.45% of cell area
    grt-repaired: 75267 cells, 12237.0 um2, 5.6% SLVT, 19867 hold buffers, 11.84% of cell area
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:21:38, elapsed time = 01:28:25, memory = 28255.39 (MB), peak = 33583.09 (MB)
    final: setup WNS -0.066 ns, TNS -0.741 ns, hold WNS -0.046 ns, TNS -18.784 ns

The tile's tree stage ran a second time on the way, after its script had
been edited and restored, and gave the same database.

Sign-off by groups
------------------

The top's sign-off ran in four parts side by side, each with its own output
folder, so that the quick groups reported first. Sign-off DRC was started
with LVS and had not finished when this record was written. Bench, coverage
and mutants come from the continuous-integration command on the same tree.

============  =======  ==================================================
group         verdict  worst item
============  =======  ==================================================
size          PASS
placement     PASS
grid          PASS
routing       PASS
antenna       PASS
parasitics    PASS
corners       PASS
sdc           PASS
constrained   PASS
exceptions    PASS
levels        PASS
power         PASS     76.7 mW
lvs           PASS     metal and vias traced to the cells' pins
equiv         PASS
structure     open     17 constant outputs, 6 unread inputs not allowed
crossings     open     core_rst_n to the reset bypass register unlisted
macros        open     tile LEF differs in 12 places from the layout's
electrical    open     slew 0.402 ns at SS on 91 pins (at most 0.32)
slack         open     27 of 81 items, below
clocks        open     clock slew 197 ps at TT, port skew in test modes
ir            open     VDD 2.21% (at most 1.8%)
gatesim       open     run test=preempt, the order case, on both netlists
rtl           open     3,717 of 15,591 registers' next states differ
bench         open     run test=preempt, the order case
coverage      open     needs every run to pass
mutants       open     needs every run to pass
drc           not run  still running
============  =======  ==================================================

::

    fail setup/func/SS: -1.501 ns (at least 0), scan_in[46] to u_tile_5/scan_in[6]; 98 of 34013 endpoints miss
    fail hold/func/SS: -0.1962 ns (at least 0), u_test_control.fabric_run$_DFFE_PN0P_/QN to u_test_control.u_fabric_mux.u_test_gate.u_icg/ENA; 6 of 33320 endpoints miss
    fail recovery/shift/SS: -2.7717 ns (at least 0), core_rst_n to u_test_control.g_core_mux[4].u_mux.func_on$_DFF_NN1_/SETN; 42 of 51 endpoints miss
    fail hold/shift/SS: -1.0097 ns (at least 0), u_test_control.scan_enable[3]$_DFFE_PN0P_/QN to u_regs.status_hold_inverted[120]$_DFF_P_/SE; 15781 of 50517 endpoints miss

The flow times the top with one SDC that leaves test_mode and the scan
enables free, and the worst misses lie where that SDC differs from the sign-off
modes. The setup misses in func run from scan inputs through the delay chains
put ahead of them for hold, paths that the flow SDC does not time against
core_clk. The hold misses in shift start at the scan enable registers, whose
hold the flow SDC cuts. The recovery misses in shift come from core_rst_n at
the clock-mux flops. Each needs its constraint or design answer before an
ECO is worth running. Gate-level simulation agrees with the RTL in every run
but the one that fails on the RTL too.

Own checks
----------

``make checks-shares checks-floorplan`` on the final databases: the top's
hold buffers 11.84% (open) and channels 10.04 um (open); everything else
passes. ``make checks-flat-timing checks-clock-phases`` read both final
netlists with sign-off's SS and FF parasitics; their figures stand in
``signoff/pending`` and ``runs/runs.csv``.

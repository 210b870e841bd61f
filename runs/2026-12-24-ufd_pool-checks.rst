Own checks on the routed top
============================

The own checks ran on the final databases of runs
``2026-12-24-ufd_pool-route`` (top) and ``2026-12-24-ufd_tile-signoff``
(tile), with sign-off's SS and FF parasitics of that top (from its clocks run
with ``--only``) and of the tile:

::

    make scan-shift-ufd_pool NUM_CORES=4
    make checks-flat-timing checks-clock-phases NUM_CORES=4 \
      FLAT_SPEF='POOL_SPEF=<the top's sign-off parasitics>/$$process.spef TILE_SPEF=build/signoff/ufd_tile/parasitics/$$process.spef'

Scan shift, through the chains as reordered by clock leaf:

::

    chains: 114 chains, 114 traced, lengths 323 to 328, 37140 flops
    SCAN SHIFT PASS: 114 chains, 392 shift edges

Flat timing across both netlists:

::

    OPEN  flat_timing-setup-func: setup at slow, worst -115.4 ps, total -1468.8 ps
    OPEN  flat_timing-hold-func: hold at fast, worst -3.0 ps, total -4.9 ps
    PASS  flat_timing-setup-shift: setup at slow, worst 59.9 ps, total 0.0 ps
    OPEN  flat_timing-hold-shift: hold at fast, worst -163.4 ps, total -854985.8 ps
    OPEN  flat_timing-setup-capture: setup at slow, worst -115.4 ps, total -1532.8 ps
    OPEN  flat_timing-hold-capture: hold at fast, worst -3.0 ps, total -4.9 ps

Setup in func and capture is sign-off's miss on the down-spine gate enables.
The worst shift hold runs from ``u_test_control.scan_enable[3]`` into the
tiles' scan-enable pins; the top's shift constraints give those paths their
four-cycle hold at the tile pin, which the flat netlist does not have as a
pin, so the flat run times them at the launching edge.

The flat timing check now gives those paths the same four cycles through
the tiles' ``scan_en`` pins (``flow/checks/flat_timing.tcl``), and fails if
it finds no scan-enable register or not eight tile pins (seen once on a
tile netlist with the port renamed). Rerun alone on the same netlists and
parasitics, in shift at FF and SS and in capture at FF:

::

    OPEN  flat_timing-hold-shift: hold at fast, worst -5.2 ps, total -5.6 ps
    PASS  flat_timing-setup-shift: setup at slow, worst 59.9 ps, total 0.0 ps
    OPEN  flat_timing-hold-capture: hold at fast, worst -3.0 ps, total -4.9 ps
    FAIL  flat_timing-setup-shift: 2 scan-enable registers and 0 tile scan_en pins found, not 8   (renamed port)

The worst shift hold is now sign-off's own miss, into
``u_regs.cfg_error_clear[14]``. Func and the setup of capture were not rerun.

Clock phases:

::

    OPEN  clock_phases-spread_ph0-slow: shift_ph0 arrivals spread over 231.5 ps, 21429 registers of the top and tiles 0 and 4
    OPEN  clock_phases-spread_ph0-fast: shift_ph0 arrivals spread over 195.9 ps
    PASS  ph1 to ph3: offsets -20.5 to +25.7 ps from nominal, spreads 24.2 to 49.2 ps
    OPEN  clock_phases-port_skew-slow: 2112 link registers, worst -70.6 ps from the mean (g_tile[6].u_link.up_link_data[21])
    PASS  clock_phases-port_skew-fast: worst 48.9 ps from the mean

The shift_ph0 spread grew from 149.4 ps on the previous layout; phase 0 also
clocks the top's own registers, whose tree now carries the split leaves and
the chain order by leaf.

IR in shift, from the shift simulations of the routed tile and top at 1.25
times (the tile's shift simulation rerun with ``make scan-shift-ufd_tile``,
then ``flow/checks/ir.tcl`` with ``MODE=shift`` at each level, the tile
first):

::

    PASS  ir-shift-VDD-ufd_tile: 0.05% (0.4 mV) at 4.5 mW from 182 feed points
    PASS  ir-shift-VSS-ufd_tile: 0.05% (0.4 mV) at 4.5 mW from 182 feed points
    note  ir-shift-activity-ufd_pool: 237596 of 237596 pins annotated (100.0%)
    PASS  ir-shift-VDD-ufd_pool: 1.19% (8.3 mV) at 82.7 mW from 120 feed points (under 2.25%)
    PASS  ir-shift-VSS-ufd_pool: 1.09% (7.7 mV) at 82.7 mW from 120 feed points (under 2.25%)

IR in func on the top stays unmeasured (``ir-func-activity-ufd_pool``).

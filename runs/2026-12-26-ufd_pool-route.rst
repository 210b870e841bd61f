Detailed route and first ECO of the top's third rebuild
======================================================

The top of run ``2026-12-25-ufd_pool-rebuild-3`` (global route stage's
database of commit ``0bf7072``, unchanged through ``134b6aa``) was
detailed-routed on 14 threads, its grid stage was run, and the ECO stage
ran once on it. The tile was that of run ``2026-12-26-ufd_tile-signoff``.

Detailed route
--------------

::

    [INFO DRT-0267] cpu time = 28:33:12, elapsed time = 02:26:20, memory = 29377.07 (MB), peak = 34805.51 (MB)
    iterations 0 to 3: 33001, 6435, 5163, 247 violations; 1 from the stubborn-tile passes to the 64th
    Total wire length = 1203614 um.
    Total number of vias = 938194.
    [INFO ANT-0002] Found 0 net violations.

The one marker left is M4 spacing between the keep-out's obstruction and
``g_tile[5].u_link.u_buffer.g_entry[4].entry_clock``, at (124.835, 478.944)
to (124.896, 478.968). The net runs from the entry's clock gate, which
stood 0.16 um west of the keep-out, to its root buffer
``clkbuf_0_g_tile[5].u_link.u_buffer.g_entry[4].entry_clock`` at (133.38,
469.53), under the keep-out's south edge, so it turns round the keep-out's
south-west corner. The grid stage then redrew M8 (105 straps removed, 165
added).

First ECO
---------

The ECO stage timed the routed top on its extracted wires (commit
``fde598a``):

::

    eco-routed: setup WNS -0.046 ns, TNS -1.267 ns, hold WNS -0.038 ns, TNS -1.632 ns
    max slew: clock_leaf_36/A 512.30 ps, u_test_control.g_core_mux[1].u_mux.u_output/B 493.42 ps (limit 320 ps)
    eco clocks: 14 delay buffers on the down-spine gates, 0 clock pins moved
      (gate 3 enable -30.6 to +33.1 ps with 4 buffers, gate 7 -38.1 to +26.2 ps with 4)
    eco clock nets: ...g_core_mux[1].u_mux.func_gated, 126.7 um, slew 225.4 ps, 2 buffers
    eco clock nets: ...g_core_mux[1].u_mux.test_branch, 123.0 um, slew 493.4 ps, 2 buffers
    eco clock nets: ...g_core_mux[2].u_mux.func_gated, 94.2 um, slew 176.0 ps, 1 buffers
    eco clock nets: u_test_control.u_fabric_mux.test_branch, 94.9 um, slew 158.8 ps, 1 buffers
    eco clock nets: net24755, 248.9 um, slew 512.3 ps at clock_leaf_36/A, 4 buffers
    eco keep-out: g_tile[5].u_link.u_buffer.g_entry[4].u_gate.u_icg moved 1.5 um west of the keep-out
    repair_timing -setup: -45.9 ps on 95 endpoints to +6.4 ps (75 cells resized, 1 cloned)
    repair_timing -hold: -24.3 ps, -7.99 ns on 859 endpoints to +10.0 ps with 815 hold buffers
    eco: 908 new or resized cells, 1844 nets to reroute

Its first route kept every other wire as an ordinary net. It took 1 h 52 min
on 14 threads at a peak of 36.4 GB, with 6337, 2721, 2600, 50 and 4
violations after iterations 0 to 4, and ended at the 64th with one: the
same M4 spacing on the same net, at (124.835, 478.656), 0.3 um lower. The
gate had moved west, but the net still turned round the keep-out's corner
to its root buffer. The stage's second try, a route of every net from its
guides, was stopped at its start, since it would meet the same corner.

The ECO step now moves the cell of such a marker beside the net's other
cells, 1.5 um outside the keep-out on the nearer side. The gate goes to
(133.38, 468.51), under its root buffer and beside the delay buffer that
drives its clock input (134.57, 468.99). Its output net is a root net with
the tree's double-spacing rule, which is why the router could not fit it
beside the keep-out's edge. That ECO (commit ``e9c8a67``) was started and
then stopped: its route alone takes about two hours, more than the time
that was left for it.

Sign-off of the routed top before its ECO
-----------------------------------------

To read the rebuilt top in sign-off before any ECO, the grid stage's
database was copied to ``eco.odb`` and the final stage run on it (4 min).
Its final report read setup -46 ps (TNS -1.27 ns) and hold -39 ps. Sign-off
ran with ``--only slack,clocks,electrical,drc`` into a folder of its own, on
12 cores:

::

    FAIL  electrical   10 of 19 items passed, 622 s
          slew: clock_leaf_36/A 512.3 ps, u_test_control.g_core_mux[1].u_mux.u_output/B 493.4 ps at SS (at most 320)
    OPEN  slack        61 of 69 items passed, 623 s
          setup/func/SS: -45.9 ps, group_select[5] to u_tournament.a_deadline[1][3], 76 of 34,055 endpoints
          hold/func/SS: -4.1 ps, 4 endpoints (tournament into tile link 7's buffer, scan input)
          hold/func/FF: -38.7 ps, 26 endpoints, tile link 7's beat count into tile link 5's up spine (scan input)
          hold/shift/FF: -38.7 ps, 154 of 50,757 endpoints
    FAIL  drc          3 of 4 items passed, 1237 s
          deck ran 258 rules in 206 of 1026 windows, no marker; the pending row ufd_pool:drc fails no more
    OPEN  clocks       18 of 21 items passed, 1267 s
          slew/TT: 71.2 ps on u_dispatcher.g_entry_state[18].u_entry.window[1]/CLK, 7 of 16,229 pins over 60 ps
          port_skew: every item passes, core_clk 28.6 ps at SS

Both slew misses are the nets that the ECO's clock-net step buffers, and
the ECO's own timing on the same wires (setup -46 ps, hold -38 ps) matches
sign-off's. The ECO repaired them to +6.4 ps and +10.0 ps before its route.

The own clock phase check ran on the netlists of this final database with
sign-off's parasitics of the same run:

::

    OPEN  clock_phases-spread_ph0-slow: shift_ph0 arrivals spread over 284.8 ps, 21429 registers of the top and tiles 0 and 4 (under 100 ps)
    OPEN  clock_phases-spread_ph0-fast: shift_ph0 arrivals spread over 237.6 ps
    PASS  phases 1 to 3: offsets -65.0 to -122.4 ps at SS and -30.2 to -50.6 ps at FF (within 150 ps),
          spreads 36.6 to 45.5 ps at SS and 25.6 to 28.2 ps at FF (under 100 ps)

The phase 0 spread is wider than on the previous layout (237.0 and 171.9 ps,
run ``2026-12-25-ufd_pool-route``). A probe with the check's setup read the
shift_ph0 arrivals at SS by group:

=======================  ========  ==============  ==============
group                    pins      mean            range
=======================  ========  ==============  ==============
top's units and links    16,189    3772 to 3803    3715.7 to 3849.1
``u_tile_0``             2,620     3924.4          3910.7 to 3943.5
``u_tile_4``             2,620     3942.1          3928.3 to 3961.2
=======================  ========  ==============  ==============

The one top register outside 3716 to 3850 ps is
``g_tile[5].u_link.up_spine_inverted[62]`` at 4000.5 ps. Tiles 0 and 4 are
clocked through core clock mux 1. Its test branch reaches the output OR at
3226.1 ps with 493 ps of slew, after 142 ps on the unbuffered net from the
cut gate, and the OR's output follows at 3342.1 ps. Mux 0, whose branch the
global route stage had buffered, gives its output at 3232.8 ps. The ECO's
clock-net step buffers both branch nets of mux 1. The rest of the spread
is the top's own registers, about 135 ps wide.

Sign-off's clocks group read port skew within its limit (``u_ingress.ready_q``
28.6 ps at SS, at most 58.8 ps; 70.5 ps on the previous layout) and clock
slew over it at 7 of 16,229 pins (71.2 ps at TT at worst, on
``u_dispatcher.g_entry_state[18]``'s leaf and ``u_dispatcher.g_tile_job[4]``'s
leaves). The ECO's clock-pin step found no leaf net near those registers to
move them to. The deck found nothing in its 206 windows (258 rules), so the
drc group failed only on its pending row, which no longer fails and was
removed.

The placement picture of this database is ``2026-12-26-ufd_pool-route.png``
(``make ufd_pool-picture``).

For those seven pins the ECO now has a step of its own
(``eco_clock_slew.tcl``): the pins of a leaf net still over 55 ps at SS,
with the net's pins within 10 um of them, get a clock buffer at their
centre. Run alone on the grid stage's database with its extracted wires and
a 65 ps limit, it put one buffer beside ``u_dispatcher.g_entry_state[18]``'s
two registers and one beside seven registers of
``u_dispatcher.g_tile_job[4]``. It has not run inside an ECO.

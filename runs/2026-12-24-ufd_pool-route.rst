Top rebuilt from synthesis, routed, with the M8 grid stage
==========================================================

The top was rebuilt from synthesis on the tree that adds this record, with
the tile of run ``2026-12-24-ufd_tile-signoff``:

- synthesis keeps the RTL's state encodings (``-nofsm``) and register arrays
  (``memory -nowiden``), and each tile link's flops apart, so that every RTL
  register has its own flop (run ``2026-12-24-ufd_pool-rtl-trial``);
- the dispatcher's preemption fix and the controller's new assertion (the
  RTL freeze table in the specification);
- the chain order by clock leaf, the split clock leaves, the delay chains
  ahead of the clock muxes' test inputs, the tile input hold margin and a
  hold margin of 15 ps at global route (run ``2026-12-24-ufd_pool-grt``);
- after detailed routing, M8 redrawn with 2 um straps at a 6.4 um pitch
  (``ufd_pool-grid``).

Synthesis through placement ran on 6 threads, the tree and global route on
8, detailed route, the grid stage and the final stage on 14.

Flow figures
------------

::

    place: 53359 cells, 9872.8 um2, 6.7% SLVT
    scan reorder: 50 chains, 13041 links between clock leaves before, 3502 after, 273 unloaded buffers removed
    cts: 61601 cells, 11416.8 um2, 7.4% SLVT, 4081 hold buffers, 3.63% of cell area
    clock leaves: 115 buffers, 0 nets still over 50.0 ps
    hold controller: 42 delay cells on 11 inputs
    grt-repaired: 65437 cells, 11855.2 um2, 7.2% SLVT, 7449 hold buffers, 6.35% of cell area
    grt-repaired: setup WNS -0.039 ns, TNS -0.152 ns, hold WNS 0.010 ns, TNS 0.000 ns
    grid_eco: removed 105 M8 straps, 2127 V7 and 1107 V8 vias; added 165 M8 straps, 3342 V7 and 1716 V8 vias
    final: 65437 cells, 11855.2 um2, 7.2% SLVT, 7449 hold buffers, 6.35% of cell area
    final: setup WNS -0.115 ns, TNS -1.473 ns, hold WNS -0.005 ns, TNS -0.005 ns

The setup miss after global-route repair lies on the clock-gate enables of
the tile links' down-spine gates. The path runs from
``u_loader.release_entry`` through the send decision, about 900 ps of logic
at SS, and the gate's clock arrives 300 ps ahead of the launching register,
since the gate feeds a tree of its own:

::

    964.4  964.4   clock network delay (propagated)   launch, u_loader.release_entry[2]
                   ...
    1865.9 ^ g_tile[7].u_link.u_down_spine_gate.u_icg/ENA   data arrival
    660.1 1836.1   clock network delay (propagated)   capture at the gate
    -84.9   slack (VIOLATED)                            placement parasitics, func, SS

The flow's repair could not close it, since most of the gap is clock
latency. It needs the send decision registered ahead of the gate, or the
gate moved below the tree's branch point.

Sign-off
--------

Detailed route took 2 h 07 min on 14 threads with no marker left. The first
grid stage wrote an empty special wire that the GDS stream could not read,
and the stage now removes such wires. Sign-off ran in parts with ``--only``
(bench, coverage and mutants earlier on the same RTL, then the layout
groups, then drc and lvs, then clocks again after the offset entry was
corrected), so there is no whole run and the record item was not run.
Gatesim was not run on this layout.

- pass: size, structure, grid, equiv, crossings, placement, power, macros,
  parasitics, corners, exceptions, sdc, drc (3 of 3), lvs (7 of 7), and bench,
  coverage and mutants on this RTL
- rtl, ir (VDD 1.69% against 1.8%) and constrained now pass; they failed only
  on their stale pending rows, which are removed
- open: slack (setup -115 ps on the link gate enables, hold -5 ps in shift),
  clocks (one pin at 60.13 ps, port skew on ``frm_rsp_valid``), electrical
  (48 pins over slew at SS), routing (one M4 spacing marker), levels (the
  tile's run predates the top-only RTL commits)

Hold buffers came to 6.26% of cell area in the own share check, against 8%.


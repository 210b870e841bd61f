# Hummingbird-UFD decoder pool

Hummingbird-UFD is a union-find decoder pool for a quantum-control chip. One
pool decodes 32 distance-7 surface-code patches: syndrome rounds arrive on a
64-bit stream, are kept in a 16-round ring per patch, and are decoded in
four-round windows by eight identical growth-engine tiles (`ufd_tile`,
hardened). The top (`ufd_pool`) schedules jobs by deadline, preempts and
reloads jobs through a context store, and applies every correction to a
Pauli frame per patch and check type, which the control sequencer reads. It
is built in ASAP7 for 850 MHz at the slow corner, with RTL in SystemVerilog,
OpenROAD-flow-scripts through synthesis and own Tcl stages after it.

![Routed top with the 2 um M8 grid](runs/2026-12-24-ufd_pool-route.png)

**The design is not signed off.** The tile is routed to GDS with scan, its
clock tree and fill, and passed its whole sign-off on this tree (run
2026-12-24-ufd_tile-signoff-2). The top was rebuilt from synthesis and routed
(run 2026-12-24-ufd_pool-route): synthesis keeps the RTL's state encodings
and register arrays, the top's chains follow the clock leaves after the tree,
the dispatcher's slow clock leaves are split, the clock muxes' test inputs
get delay chains for their shift hold, and M8 is redrawn at 2 um on a 6.4 um
pitch after routing for the IR drop at the frame memory. Its layout groups
ran in parts with `--only` on the routed top: DRC, LVS, rtl, equivalence,
crossings and IR (VDD 1.69%) pass, levels passes against the tile's new run, and slack (-115 ps on the tile links'
down-spine clock-gate enables), clocks, electrical and routing stay open;
gatesim passed on its own later (24 of 24, run 2026-12-25-ufd_pool-checks), and a whole run was not done on this layout. A closing ECO on the
extracted wires (`make ufd_pool-eco`, run 2026-12-24-ufd_pool-eco) delays
those gates' clocks, moves four clock pins and repairs slew, setup and hold
to +5.8 ps and +10.0 ps before routing, but its detailed route does not
converge, so it is kept out of the chain. The global route stage now makes
the same clock edits on a first global route, ahead of its own repair
(`flow/tcl/grt_clocks.tcl`). A first trial of them after the stage's repair
(run 2026-12-24-ufd_pool-grt-2) gave +12 ps of setup on global-route wires,
but its second hold repair took hold buffers to 12.56% of cell area, so it
was not routed; the current order has not yet run through detailed route,
and the committed results are still those of run 2026-12-24-ufd_pool-route.
Every open item of either level is
listed in `signoff/pending` with the run that measured it.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`) at
D = 4, on the commit that adds this table.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, WNS >= 0 | tile +91.6 ps in sign-off; top -115 ps in sign-off in func and capture (55 endpoints, the down-spine clock-gate enables); +5.8 ps on the extracted wires after the ECO's edits and repair, before its routing, which did not finish | 2026-12-24-ufd_tile-signoff-2, 2026-12-24-ufd_pool-route, 2026-12-24-ufd_pool-eco |
| hold at FF | WNS >= 0 | tile +9.7 ps in sign-off; top -5.2 ps in shift at one endpoint, func and capture met, in sign-off | 2026-12-24-ufd_tile-signoff-2, 2026-12-24-ufd_pool-route |
| throughput | at most 36 cycles per job | 10.85 cycles per job | bench `+test=workload`, 2026-12-24-ufd_tile-signoff-2 |
| deadline misses below 90% load | 0 | 0 | bench `+test=load90` |
| cycles from JOB to CARRY | at most 270 on average | 36.8 (model) | `python3 model/ufd_model.py --cycles` |
| tile size | about 25,000 instances | 25,840 synthesized, 26,146 after routing | 2026-12-24-ufd_tile-signoff |
| top size | at most 54,000 synthesized cells (1.5 x 36,000) | 49,020 synthesized (sign-off's count), 65,437 after routing (7,449 of them hold buffers) | 2026-12-24-ufd_pool-route |
| tile utilization | 54%, 2:1 | 53.4% at the floorplan, 56.59 x 113.18 um | 2026-12-23-ufd_tile-route-3 |
| top utilization | 52% | 52.2% of the free area at the floorplan, 184.90 x 530.28 um | 2026-12-23-ufd_pool-grt-3 (the same floorplan in 2026-12-24-ufd_pool-route) |
| scan chains | at most 350 flops, within 5% | 8 tile chains of 327 or 328, 50 top chains of 323 or 324; the scan shift simulation passed through all 114 chains of the routed top with its tiles (392 shift edges), on the chains as reordered by clock leaf | `make ci-targets`, `make scan-shift`, 2026-12-24-ufd_pool-checks |
| hold buffers | under 8% of cell area | tile 1.75%; top 6.26% | 2026-12-24-ufd_tile-signoff, 2026-12-24-ufd_pool-route |
| SLVT share | at most 25% of cells | tile 16.9%, top 7.2% | 2026-12-24-ufd_tile-signoff, 2026-12-24-ufd_pool-route |
| DRC | no class beyond a stock block's | tile and top pass sign-off's drc and lvs; the top's routing check has one M4 spacing marker against a tile's obstruction | 2026-12-24-ufd_tile-signoff-2, 2026-12-24-ufd_pool-route |
| IR drop | under 3% per rail at 1.25 times | tile 0.09% VDD and 0.11% VSS in func from the workload's gate-level activity, 0.05% in shift; top: sign-off's IR passes with VDD 1.69% against its 1.8%; the own shift check reads VDD 1.19% and VSS 1.09% (tile 0.05%) from the shift simulation of the routed top; the own func check reads VDD 2.07% and VSS 1.50% at the top from the workload's gate-level activity, with every pin annotated | `flow/checks/ir.tcl`, 2026-12-24-ufd_pool-route, 2026-12-24-ufd_pool-checks, 2026-12-25-ufd_pool-checks |
| mutants | 26 of 30 and 14 of 20 | tile 27 of 30 and 18 of 20; top 26 of 30 and 18 of 20 | 2026-12-24-ufd_tile-signoff-2, 2026-12-24-ufd_pool-route (mutants run with `--only` on the same RTL) |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification (`interface.rst`), the design review table, the floorplan derivation, the model-checking notes and the build notes |
| `rtl/` | `common/` (package, clock gate and synchronizer wrappers), `tile/`, `pool/` |
| `tb/` | the self-checking top-level testbench, the clock controller's testbench and the simulation models of the memories and kit cells |
| `model/` | the Python reference model, the case generator and the Murphi models |
| `tests/cases/` | the testbench's stimulus and expected frames, generated by `model/gen_cases.py` |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings, own Tcl stages, target checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the run table, run records and layout pictures |

## Tools and commands

The project needs OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7
platform, OpenROAD, Yosys, Verilator, Python 3, and the machine's sign-off
command `signoff`, which is the project's sign-off. `make model` also needs the
Debian package `rumur`.

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the tile
through global placement with its own checks, `signoff run --early` on both
levels, the floorplan and scan target checks, and the clock controller's
capture bench. `make signoff` rebuilds every level to GDS and runs the whole
sign-off, the scan shift simulation, the reset check and the capture bench; it
takes hours. The reset check also needs the Debian package `iverilog`.
`doc/build.rst` lists every target.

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

![Top after global routing](runs/2026-12-23-ufd_pool-route.png)

**The design is not signed off.** The tile is routed to GDS with scan, its
clock tree and fill. Rebuilt from a clean build folder, it passed its whole
sign-off again (the same figures as run 2026-12-23-ufd_tile-route-3) on the
bench as it stood before the dispatch-order case. That case, a check of the
top's dispatcher that the tile's bench shares, now fails on the RTL: a job
claimed before any tile is free is dispatched ahead of a more urgent one
(`bench-dispatch_order` in `signoff/pending`). While it fails, bench,
coverage and mutants stay open at both levels. The top is synthesized,
placed with its scan chains, given its clock tree, routed without a router
marker and finished to GDS (run 2026-12-23-ufd_pool-route-2, which repeats
run 2026-12-23-ufd_pool-route from a clean build folder), with setup -66 ps
and hold -46 ps in the flow's extracted timing. Its sign-off ran by groups,
not as one whole run: 14 groups pass, among them placement, grid, routing,
LVS, equivalence, power and the constraint checks, while slack (setup -1.50 ns
in func from a scan input, hold -1.01 ns in shift from the scan enables),
clocks, electrical, IR, structure, crossings, macros and rtl are open, and
DRC had not finished. Every open item of either level is listed in `signoff/pending`,
the testbench's own misses among them. The RTL is frozen (see the
specification, section "RTL freeze"); the dispatch-order miss is the first
reason to reopen it.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`) at
D = 4, on the commit that adds this table.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, WNS >= 0 | tile +91.6 ps in sign-off (worst mode, shift); top -66 ps in the flow's extracted timing (+10 ps at global route) | 2026-12-23-ufd_tile-route-3, 2026-12-23-ufd_pool-route-2 |
| hold at FF | WNS >= 0 | tile +9.7 ps in sign-off; top -46 ps in the flow's extracted timing (+4 ps at global route) | 2026-12-23-ufd_tile-route-3, 2026-12-23-ufd_pool-route-2 |
| throughput | at most 36 cycles per job | 11.06 cycles per job | bench `+test=workload` |
| deadline misses below 90% load | 0 | 0 | bench `+test=load90` |
| cycles from JOB to CARRY | at most 270 on average | 36.8 (model) | `python3 model/ufd_model.py --cycles` |
| tile size | about 25,000 instances | 25,840 synthesized, 26,146 after routing | 2026-12-23-ufd_tile-route-3 |
| top size | at most 54,000 synthesized cells (1.5 x 36,000) | 47,823 synthesized, 75,267 after routing (19,867 of them hold buffers) | 2026-12-23-ufd_pool-route |
| tile utilization | 54%, 2:1 | 53.4% at the floorplan, 56.59 x 113.18 um | 2026-12-23-ufd_tile-route-3 |
| top utilization | 52% | 52.3% of the free area at the floorplan, 184.46 x 530.28 um | 2026-12-23-ufd_pool-route |
| scan chains | at most 350 flops, within 5% | 8 tile chains of 327 or 328, 50 top chains of 322 or 323; the scan shift simulation passes through every chain of the routed tile and of the globally routed top | `make ci-targets`, `make scan-shift`, 2026-12-23-ufd_pool-route |
| hold buffers | under 8% of cell area | tile 1.75%; top 11.84% after global-route repair (missed), mostly from the 5% derate on clock paths beyond their common point | 2026-12-23-ufd_tile-route-3, 2026-12-23-ufd_pool-route-2, 2026-12-23-ufd_pool-hold-trial |
| SLVT share | at most 25% of cells | tile 16.9%, top 5.6% | 2026-12-23-ufd_tile-route-3, 2026-12-23-ufd_pool-route |
| DRC | no class beyond a stock block's | tile passes in sign-off; top routed with no router marker, sign-off DRC not finished; top LVS passes (metal traced to the cells' pins) | 2026-12-23-ufd_tile-route-3, 2026-12-23-ufd_pool-route-2 |
| IR drop | under 3% per rail at 1.25 times | tile 0.09% VDD and 0.11% VSS in func from the workload's gate-level activity, 0.05% in shift from the shift simulation; top 1.52% in shift from the pool's shift simulation; top in func not measured, since the workload's activity file annotates 0.6% of the top's pins (VDD 2.79% at a fixed toggle rate, against its 2.25% share) | `flow/checks/ir.tcl` on the routed tile, the globally routed top (shift, fixed rate) and the placed top (activity) |
| mutants | 26 of 30 and 14 of 20 | tile 27 of 30 and 17 of 20; top 26 of 30 and 18 of 20, both on the bench before the dispatch-order case, which now stops the check at both levels | 2026-12-23-ufd_tile-route-3, `signoff run --only mutants` |

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification (`interface.rst`), the design review table, the floorplan derivation, the model-checking notes and the build notes |
| `rtl/` | `common/` (package, clock gate and synchronizer wrappers), `tile/`, `pool/` |
| `tb/` | the self-checking top-level testbench and the simulation models of the memories and kit cells |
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
levels, and the floorplan and scan target checks. `make signoff` rebuilds
every level to GDS and runs the whole sign-off, the scan shift simulation and
the reset check; it takes hours. The reset
check also needs the Debian package `iverilog`. `doc/build.rst` lists every
target.

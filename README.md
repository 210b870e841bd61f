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

![Placement of the routed top, cells coloured by unit](runs/2026-12-27-ufd_pool-route.png)

Placement of the top on its current RTL after its detailed route (run
2026-12-27-ufd_pool-route, before its ECO), north up, drawn by
`flow/tcl/picture.tcl` and `flow/picture.py` (`make ufd_pool-picture`),
with the power grid and signal wires left out. The tiles stand in two
columns beside the spine, the four context memories in the middle of the
spine, and the ring and frame memories in the south-west pocket. The 60 um
keep-out is at the north-east corner, and the rings mark the VDD and VSS
bump sites. Cells that synthesis left without a name are drawn in the unit
of the nearest register or memory that they feed.

**The design is not signed off.** The tile passed its whole sign-off on
the committed tree (SIGNOFF PASS, run 2026-12-26-ufd_tile-rebuild, built
again from synthesis with the figures of run 2026-12-25-ufd_tile-signoff).
The top's routed layout that holds its current RTL has not had its ECO.

The top was rebuilt with its current RTL (the frame port, the PATCH_ERROR
set, the crossing hold registers under reset and the dispatcher's choice
of PREEMPT victim, each changed with a failing test as its reason) and
routed (run 2026-12-27-ufd_pool-route). Its tree stage splits the clock
leaf nets that are too long for their wires once above the leaves, and its
register tree stands at 786 ps at SS. Its global route stage read 6 clock
pins over 60 ps at SS, the worst 63.5 ps, and ended at setup -6 ps and hold
+4 ps on the global-route wires with hold cells at 7.54% of the cell area,
in 56 minutes. The detailed route took 2 h 2 min on 14 threads and ended
without a marker. Sign-off of that layout before its ECO (slack, clocks,
electrical and drc only) read:

- setup -79.9 ps at SS in func, on 187 of 34,145 endpoints (the
  tournament's group select into its deadline registers);
- hold -42.4 ps at SS and -42.9 ps at FF in func, on 2 and 25 endpoints,
  from `scan_in[112]` into tile link 4, and -47.7 ps at FF in shift on 213
  endpoints;
- slew over 320 ps at three clock buffer inputs on one net of the
  dispatcher's taken clock (404.6 ps at SS, and over the limit at TT and FF
  too), which the tree stage's split had left driving three group buffers
  150 um away, and at 8 signal pins at SS;
- clock slew within 60 ps at TT at all 16,275 register and memory clock
  pins (59.2 ps at worst, on a dispatcher tile job's deadline register),
  and port skew within its limits (34.8 ps at SS on the core clock's port
  registers, at most 58.8 ps);
- no marker of the deck in its 206 windows.

The own checks on that layout, with the parasitics of that sign-off run,
passed the hold and SLVT shares (7.53% and 6.8%) and the floorplan, and
read flat timing as sign-off does. The phase 0 spread of the shift clocks
was 248.4 ps at SS (under 100 ps). The links' port skew failed at FF
(85.4 ps, and 109.4 ps at SS, within 58.8 ps) on two registers of tile
link 1, far from their leaf buffer, that the global route stage's clock
slew step had put behind a clock buffer of their own.

The ECO stage now also buffers such clock nets (`eco_clock_tree_nets.tcl`).
Its extraction and repair ran on the routed layout: setup +5.1 ps and hold
+10.0 ps on the extracted wires, with the hold cells at 8.06% of the cell
area, over the requirement of under 8%. Its detailed route (about two
hours), the final stage, the whole sign-off and the own checks on it are
still to run.

On the previous RTL, the top's third rebuild (run
2026-12-25-ufd_pool-rebuild-3) held only the clock path of the controller
at its pins. Its register tree was at 787.6 ps at SS, and after the global
route stage's repair setup and hold read +4 ps on the global-route wires,
with hold buffers at 7.17% of the cell area. Its detailed route took 2 h 26
min on 14 threads and ended with one M4 spacing marker between the keep-out
and a clock-gate net of tile link 5 that turns round the keep-out's corner
(run 2026-12-26-ufd_pool-route). On its extracted wires it read setup -46 ps
and hold -38 ps. The ECO buffered the clock-path nets whose slew was over
the limit, gave the links' down-spine gates their delay, and repaired setup
to +6.4 ps and hold to +10.0 ps (815 hold buffers) before routing. Its
route, with every held wire as an ordinary net, took 1 h 52 min and ended
with the same marker, since the gate had moved west but its net still
turned round the corner. The ECO now moves such a gate beside its root
buffer; that ECO was started and stopped, since its route takes about two
hours. Sign-off of the routed top before any ECO read setup -45.9 ps on 76
endpoints, hold -38.7 ps at FF, and two clock-path nets over the slew
limit, and 7 register clock pins over 60 ps of clock slew (71.2 ps at
worst). Its port skew passed (28.6 ps at SS), and the deck found no marker.
The own clock phase check read the phase 0 spread at 284.8 ps at SS and
237.6 ps at FF: tiles 0 and 4 arrive 140 to 160 ps after the top's
registers, behind core clock mux 1, whose two unbuffered branch nets the
ECO now buffers (run 2026-12-26-ufd_pool-route). The table below holds the
figures of the top's layouts on the previous RTL, and none from either
rebuilt top.

The ECO stage used to route only the changed nets and hold every other wire
as special wiring. On the top's previous layout that fixed every hold item
and all but 12.2 ps of setup (run 2026-12-25-ufd_pool-eco), but the router
does not check corner spacing and end-of-line rules against special wiring,
and 196 routing and 120 DRC markers were left. The stage now routes with
every held net as an ordinary net, checks each clean route with the
router's checker against its input, and routes the nets of new markers
again. On a tile test case with 19 trial buffers it converged in three
tries (66 min, run 2026-12-25-ufd_tile-eco-converge). On the top one such
route walks the whole die, about as long as its detailed route. Every open
item of either level is listed in `signoff/pending` with the run that
measured it.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`) at
D = 4, on the commit that adds this table.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, WNS >= 0 | tile +92.6 ps in sign-off; top -27.9 ps in sign-off in func (22 endpoints) and capture (23), on long-wire paths in the frame unit and the tournament ; top -12.2 ps on 3 endpoints after the closing ECO on that layout | 2026-12-25-ufd_tile-signoff, 2026-12-25-ufd_pool-route, 2026-12-25-ufd_pool-eco |
| hold at FF | WNS >= 0 | tile +9.7 ps in sign-off; top -12.3 ps at FF in func and capture at one endpoint (from `scan_in[69]`), -18.3 ps at FF in shift on 319 endpoints, and -26.5 ps at SS in shift, in sign-off ; every hold item of the top passes after the closing ECO on that layout | 2026-12-25-ufd_tile-signoff, 2026-12-25-ufd_pool-route, 2026-12-25-ufd_pool-eco |
| throughput | at most 36 cycles per job on the sustained workload (the specification, Verification) | 10.85 cycles per job | bench `+test=workload`, 2026-12-25-ufd_tile-signoff |
| deadline misses below 90% load | 0 at 90% of one job per 36 cycles (the specification, Verification) | 0 | bench `+test=load90` |
| cycles from JOB to CARRY | at most 270 on average | 36.8 (model) | `python3 model/ufd_model.py --cycles` |
| tile size | about 25,000 instances | 25,840 synthesized, 26,146 after routing, 5% over | 2026-12-25-ufd_tile-signoff |
| top size | about 18,000 instances | **missed:** 49,020 synthesized and 68,393 after routing, 2.7 and 3.8 times the estimate | 2026-12-25-ufd_pool-route |
| pool size | about 218,000 placed instances | **missed:** about 277,600 (eight tiles of 26,146 and the top's 68,393), 27% over | 2026-12-25-ufd_tile-signoff, 2026-12-25-ufd_pool-route |
| tile utilization | 54%, 2:1 | 53.4% at the floorplan, 56.59 x 113.18 um | 2026-12-23-ufd_tile-route-3 |
| top utilization | 52% | 52.2% of the free area at the floorplan, 184.90 x 530.28 um | 2026-12-23-ufd_pool-grt-3 (the same floorplan in 2026-12-24-ufd_pool-route) |
| scan chains | at most 350 flops, within 5% | 8 tile chains of 327 or 328; 50 top chains of 323 or 324 at the top's stitch, 114 chains of 323 to 328 traced through the routed top with its tiles; the scan shift simulation passed through all 114 chains (392 shift edges), on the chains as reordered by clock leaf | tile: `make ci-targets`; top: 2026-12-23-ufd_pool-grt-3, 2026-12-24-ufd_pool-checks; shift: `make scan-shift`, 2026-12-25-ufd_pool-route |
| scan capture | unstaggered | capture simulation through every chain of both routed netlists: tile 2,620 and top 37,140 bits compared, 0 mismatches; the pulses came at cycles 20 and 21 on the top and all eight tile pins and at 24 on the fabric clock | `make capture-sim`, 2026-12-25-ufd_pool-capture |
| hold buffers | under 8% of cell area | tile 1.75%; top 6.13% (7,548 hold cells, with the delay chains ahead of tile and controller inputs) | 2026-12-25-ufd_tile-signoff, 2026-12-25-ufd_pool-route |
| SLVT share | at most 25% of cells | tile 16.9%, top 7.1% | 2026-12-25-ufd_tile-signoff, 2026-12-25-ufd_pool-route |
| DRC | no class beyond a stock block's | tile and top pass sign-off's drc, lvs and routing checks ; after the closing ECO the top has 120 deck and 196 routing markers, corner spacing between rerouted and held wires | 2026-12-25-ufd_tile-signoff, 2026-12-25-ufd_pool-route, 2026-12-25-ufd_pool-eco |
| IR drop | under 3% per rail at 1.25 times | tile 0.09% VDD and 0.11% VSS in func from the workload's gate-level activity, 0.05% in shift; top: sign-off's IR passes with VDD 1.69% against its 1.8%; the own checks read VDD 2.09% and VSS 1.51% in func from the workload's gate-level activity, with every pin annotated, and VDD 1.19% and VSS 1.10% in shift from the shift simulation | `flow/checks/ir.tcl`, 2026-12-25-ufd_pool-route |
| mutants | 26 of 30 and 14 of 20 | tile 27 of 30 and 19 of 20; top 27 of 30 and 19 of 20; every survivor left is explained in the case notes | 2026-12-25-mutants, and `make ci` on commit 184b1ed for the top |

The top and the pool are over the requirements' size estimates. The top's
flops are mostly the tile link and spine stages, the eight up-link receive
buffers and the three copies of the configuration, as the specification's
Sizes section gives, and routing adds the hold cells (7,548) and long-wire
buffers.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface specification (`interface.rst`), the design review table, the floorplan derivation, the model-checking notes, the build notes and the integration notes |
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
sign-off, the scan shift simulation, the reset check, the capture bench and
the scan capture simulation; it takes hours. The reset check also needs the Debian package `iverilog`.
`doc/build.rst` lists every target.

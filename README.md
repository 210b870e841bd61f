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

![Placement of the rebuilt top at its global route, cells coloured by unit](runs/2026-12-27-ufd_pool-rebuild.png)

Placement of the top on its current RTL at the global route (run
2026-12-27-ufd_pool-rebuild, before the stitch was mended), north up, drawn
by `flow/tcl/picture.tcl` with `PICTURE_SOURCE=grt` and `flow/picture.py`
(`make ufd_pool-picture` draws the routed database the same way), with the
power grid and signal wires left out. The tiles stand in two columns beside
the spine, the four context memories in the middle of the spine, and the
ring and frame memories in the south-west pocket. The 60 um keep-out is at
the north-east corner, and the rings mark the VDD and VSS bump sites. Cells
that synthesis left without a name are drawn in the unit of the nearest
register or memory that they feed.

**The design is not signed off.** The tile passed its whole sign-off on
the committed tree (SIGNOFF PASS, run 2026-12-26-ufd_tile-rebuild, built
again from synthesis with the figures of run 2026-12-25-ufd_tile-signoff).
No routed layout of the top holds its current RTL. Since the top's last
routed layout, the frame port, the PATCH_ERROR set, the crossing hold
registers under reset and the dispatcher's choice of PREEMPT victim have
changed, each with a failing test as its reason (the specification, RTL
freeze).

The top's tree stage now splits and buffers the clock nets that are too
long for their wires, ahead of its balance. Global route lays the nets
that drive registers on M2 and M3, and the tree builder left some of the
dispatcher's gated groups spread over 170 um on one buffer. On the previous
tree the global route read 51 clock nets over 100 ps of slew at SS, the
worst 1.2 ns (run 2026-12-27-ufd_pool-grt). The top rebuilt from synthesis
with the current RTL and this tree stage read 17 clock pins over 60 ps at
SS on its global route, the worst 96.4 ps on the clock controller's own mux
flops, and setup -135 ps and hold -97 ps before repair, against -683 ps and
-352 ps. Its global route stage's first part took 1 h 11 min, against 3 h 11 min,
and the stage ended at setup -29 ps and hold -45 ps on the global-route
wires. The
hold cells still take 9.38% of the cell area, over the requirement of under
8%: the tree's register latency rose from 783 to 874 ps at SS, and the
tiles' scan inputs took 1,042 port chain cells (run
2026-12-27-ufd_pool-rebuild). That layout was not routed: the target check
found two synchronizers whose stages the stitch had put on their chain in
reverse order, and the stitch is mended. The hold misses at that global
route came from skew that the split itself had added near the register
tree's root, so the split now goes only one level above the leaves. Run on
the mended stitch and routed globally alone, that tree read 786 ps at SS,
16 clock pins over 60 ps, and hold TNS -166 ns before repair, against
-345 ns with the full split. The top's tree stage, global route, detailed route, ECO and whole
sign-off are still to run on it.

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
ECO now buffers (run 2026-12-26-ufd_pool-route). Nothing in the table below
comes from the rebuilt top.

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

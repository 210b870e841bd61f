run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
2026-12-22-ufd_tile-place,ufd_tile,place,0.246,0.000,0.004,0,,3841,31744 cells; 15.0% SLVT; 53.9% utilization; ideal clocks; no scan
2026-12-22-ufd_pool-place,ufd_pool,gpl,-3.858,-12205.096,,,,11136,83693 cells after synthesis; 4405 taps not in rows (DPL-0033); test_mode paths from the flow SDC
2026-12-22-ufd_pool-place-2,ufd_pool,gpl,-3.849,-7278.099,,,,8660,57754 cells after synthesis; rows cut in channels; 437 cells not in rows (DPL-0033); test_mode paths from the flow SDC
2026-12-22-ufd_tile-place-2,ufd_tile,place,0.188,0.000,0.003,0,,3862,31140 cells; 16.7% SLVT; 54.2% at the floorplan; outline sized without synthesis buffers; ideal clocks; no scan; commit 43b9145
2026-12-22-ufd_pool-place-3,ufd_pool,place,-0.102,-0.517,0.001,0,,8565,51760 cells; 6.9% SLVT; 52.3% of the free area; rows cut under the keep-out; flow SDC with test_mode false path and exclusive fabric clocks; commit 43b9145
2026-12-23-ufd_pool-place,ufd_pool,place,0.000,0.000,1.228,0,,8597,52103 cells; 6.8% SLVT; 52.5% of the free area; WNS +0.235 ps in the shift_ph0 group of the flow SDC; syn_ready gated by the reset pin; tournament compare a cycle earlier; ideal clocks; no scan
2026-12-23-ufd_tile-route,ufd_tile,cts,0.073,0.000,0.012,,,4053,SS setup and FF hold on estimated wires; 382 hold buffers (0.69% of cell area); 16.6% SLVT; no scan
2026-12-23-ufd_tile-route,ufd_tile,grt,0.054,0.000,0.013,0,,4054,global-route wires; no overflow
2026-12-23-ufd_tile-route,ufd_tile,final,0.038,0.000,0.014,0,0,4054,extracted wires at SS and FF; 77 slew violations at SS (worst 366 ps against 320); GDS merged
2026-12-23-ufd_tile-signoff,ufd_tile,signoff,-0.066,,0.014,0,0,4054,SIGNOFF FAIL; func +0.070 ns at SS; shift setup -0.066 ns on scan_en; 72 slew misses; other failures are stale pending rows or the Yosys-read workload failure
2026-12-23-ufd_pool-cts,ufd_pool,place,-0.187,-2.690,1.215,,,8559,51754 cells; 7.0% SLVT; placed on the routed tile's views with ideal clocks; worst syn_ready
2026-12-23-ufd_pool-cts,ufd_pool,cts,-0.821,-1939.104,-1.091,,,9693,tree and balance only; no repair; misses mostly core_clk against shift_ph0 behind the clock mux; -0.219/-8.090/-0.499 with those clocks exclusive
2026-12-23-ufd_tile-route-2,ufd_tile,final,0.007,0.000,0.008,0,0,3500,26137 cells; D = 4 with scan (8 chains of 327 or 328); 853 hold buffers (1.78% of cell area); 17.0% SLVT; whole sign-off FAIL on shift setup -90 ps at scan_en; 51 slew pins; scan_out port buffers; netlist runs from random starts
2026-12-23-ufd_pool-place-2,ufd_pool,place,0.012,0.000,0.009,,,9622,51081 cells; D = 4 with scan (50 chains of 322 or 323); 6.6% SLVT; 52.3% of the free area; tile's placed abstract; ideal clocks; clock-controller region (GPL-0304) and narrower channel cut (DPL-0033) tried and taken out
2026-12-23-ufd_tile-eco,ufd_tile,signoff,-0.090,,0.008,0,0,3499,SIGNOFF FAIL with the 550 ps scan_en budget in shift; shift setup -0.090 ns on 114 scan_en to clock-gate SE endpoints; 51 slew misses at SS
2026-12-23-ufd_tile-eco,ufd_tile,signoff,0.154,,0.008,0,0,3499,SIGNOFF FAIL on the same database with 1176 ps outside for scan_en in shift; shift setup passes; 51 slew misses at SS; port_buffers on 5 scan_out ports
2026-12-23-ufd_tile-eco,ufd_tile,eco,0.007,0.000,0.008,,,3499,flow timing on extracted wires before repair; 3 slew buffers in 2 nets and 5 hold buffers; detailed route stopped on DRT-1231 with about 544000 violations in its first iteration
2026-12-23-ufd_pool-cts-2,ufd_pool,cts,0.019,0.000,-0.474,,,11775,69970 cells; 14821 hold buffers (9.19% of cell area); top registers 788 ps after the clock pin at SS; worst hold from scan inputs into the tiles' chain inputs
2026-12-23-ufd_tile-route-3,ufd_tile,final,0.013,0.000,0.010,0,0,3499,26146 cells; chains end in AND gates with test_mode; 838 hold buffers (1.75% of cell area); 16.9% SLVT; flow SDC times shift paths at the core period
2026-12-23-ufd_tile-route-3,ufd_tile,signoff,0.092,,0.010,0,0,3499,SIGNOFF PASS (second whole run; the first failed only on two pending rows with nothing left to excuse); func +0.169 ns at SS; no slew miss; recorded
2026-12-23-ufd_pool-cts-trial,ufd_pool,cts,-0.234,-13.063,-0.586,,,10733,tree and balance only; fabric tree balanced for shift and memory clock repeaters; hold TNS -142.3 ns on 11757 endpoints (was -366.5 ns); -balance_levels built the same tree
2026-12-23-ufd_pool-cts-trial,ufd_pool,cts,-0.077,-0.844,-0.445,,,10680,same with -no_insertion_delay; latency 671 ps against 827; hold TNS -198.5 ns on 11966 endpoints
2026-12-23-ufd_pool-route,ufd_pool,place,0.009,0.000,0.006,,,9631,51019 cells; 6.6% SLVT; 52.3% of the free area; placed tile abstract of run 2026-12-23-ufd_tile-route-3
2026-12-23-ufd_pool-route,ufd_pool,cts,-0.001,-0.001,-0.422,,,11858,70522 cells; 15361 hold buffers (9.45% of cell area); first attempt stopped on RSZ-0060; scan inputs of pairs 1 to 3 left at -0.42 ns
2026-12-23-ufd_pool-route,ufd_pool,grt,0.010,0.000,0.004,0,,12237,75267 cells; 1364 delay buffers on 50 scan inputs; 19867 hold buffers (11.84% of cell area); 5.6% SLVT
2026-12-23-ufd_pool-route,ufd_pool,final,-0.066,-0.741,-0.046,0,0,12237,75267 cells; detailed route 1 h 25 min on 14 threads with no marker; flow's extracted timing at SS and FF; 1445 nets renamed apart from instances; no sign-off run
2026-12-23-ufd_pool-hold-trial,ufd_pool,cts,-0.242,-8.730,-0.452,,,10718,trial tree before repair on the placed tile's abstract; 10098 register hold misses with under 20 ps of mean skew; repair with HB4xp67 999 um2 for hold TNS -195 to -33 ns against BUFx2 861 um2 for -195 to -105 ns
2026-12-23-ufd_pool-route-2,ufd_tile,signoff,0.092,,0.010,0,0,3499,tile rebuilt from an empty build folder with the same cells; whole sign-off PASS on the bench before the dispatch-order case
2026-12-23-ufd_pool-route-2,ufd_pool,final,-0.066,-0.741,-0.046,0,,12237,top rebuilt from an empty build folder with the same figures as 2026-12-23-ufd_pool-route; detailed route 1 h 28 min on 14 threads with no marker
2026-12-23-ufd_pool-route-2,ufd_pool,signoff,-1.501,,-1.010,0,,12237,sign-off by groups and not whole; 14 groups pass; setup -1.501 ns in func from scan_in[46] through its hold delay chain; hold -1.010 ns in shift from the scan enable registers; DRC not finished
2026-12-23-ufd_tile-signoff-2,ufd_tile,signoff,0.092,,0.010,0,0,3499,whole sign-off PASS on commit e7ebdaf (dispatcher fix); netlist and views identical to 2026-12-23-ufd_tile-route-3
2026-12-23-ufd_pool-signoff,ufd_pool,signoff,-2.772,,-1.010,0,29,12237,"first whole sign-off of the 2026-12-23-ufd_pool-route-2 layout on commit a00d6fe; FAIL (levels from the copied build, record); M9 wider than 2 um; with the mode constraints of 5610950 slack setup -0.066 ns and hold -0.316 ns"
2026-12-23-ufd_pool-grt-3,ufd_pool,grt,-0.008,-0.009,0.003,0,,11955,"rebuilt with the dispatcher fix, mode constraints, 2 um M9 grid and HB hold cells; 66993 cells; hold buffers 8.98% (10605); detailed route not finished"
2026-12-23-ufd_pool-route-3,ufd_pool,signoff,-0.081,-6.409,-0.355,0,0,11955,whole sign-off FAIL: 19 groups pass incl DRC LVS gatesim; rtl ir slack clocks electrical constrained open
2026-12-24-ufd_tile-signoff,ufd_tile,signoff,0.092,0.000,0.010,0,0,3499,tile rebuilt from synthesis on this machine; whole sign-off PASS; 26146 cells as before
2026-12-24-ufd_pool-grt,ufd_pool,grt,0.025,0.000,-0.023,0,,11461,chains in clock-leaf order after the tree; 62274 cells; hold buffers 5.05% (5864); stopped after global route for analysis
2026-12-24-ufd_pool-route,ufd_pool,signoff,-0.115,-1.473,-0.005,0,1,11855,rebuilt from synthesis; hold buffers 6.26%; layout groups with --only: drc lvs rtl ir pass; slack clocks electrical routing levels open
2026-12-24-ufd_tile-signoff-2,ufd_tile,signoff,0.092,0.000,0.010,0,0,3499,whole sign-off PASS again on the current tree; same build as 2026-12-24-ufd_tile-signoff
2026-12-24-ufd_pool-eco,ufd_pool,eco,0.006,,0.010,,,,ECO edits and repair on the extracted wires of the routed top; slacks before routing with new nets unrouted; detailed route did not converge; not in the chain
2026-12-24-ufd_pool-checks,ufd_pool,checks,-0.115,-1.469,-0.003,,,,own checks on the routed top: scan shift PASS on 114 chains; flat timing and clock phases rerun; shift IR 1.19% VDD
2026-12-24-ufd_pool-grt-2,ufd_pool,grt,0.012,0.000,0.007,0,,13349,clock edits of the ECO at global route; 16491 hold buffers = 12.56% of cell area (hold margin 20 ps); not routed
2026-12-25-ufd_pool-checks,ufd_pool,checks,,,,,,,"gatesim PASS (24 of 24, 236 s) on the committed top; func IR with every pin annotated: VDD 2.07%, VSS 1.50% at 1.25x; capture bench PASS on the RTL"
2026-12-25-ufd_pool-route,ufd_pool,signoff,-0.028,-0.242,-0.026,0,0,12443,"clock edits ahead of global-route repair; down-spine enables met; whole sign-off: setup -27.9 ps (22 endpoints), hold -26.5 ps SS shift from scan_in[69], 1 slew pin, 3 clock-slew pins, 1 port register over skew; drc, lvs, gatesim, mutants pass"
2026-12-25-ufd_pool-capture,ufd_pool,checks,,,,,,,"scan capture simulation PASS on both routed netlists: tile 2620 and top 37140 bits compared, 0 mismatches; pulses at cycles 20 and 21 on the top and every tile pin, 24 on the fabric; dropping u_tile_3's capture edge fails with 68 mismatches"
2026-12-25-handoff-trial,both,handoff,,,-0.037,,,,"make handoff on the final databases of 2026-12-25-ufd_pool-route and 2026-12-24-ufd_tile-signoff: every view built in 36 min, 4.5 GB peak; worst sum of both levels at a tile 0.63% (shift VSS, u_tile_7 beside the keep-out); hold flat -36.8 ps SS shift, -31.4 ps FF shift on 329 endpoints, from scan_in[69]"
2026-12-25-ufd_pool-cts,ufd_pool,cts,-0.007,-0.012,0.004,,,11592,"tree trial: gate groups and register leaves balanced, shift_ph0 spread at the tree 144.3 -> 117.4 ps SS, 103.4 -> 81.9 ps FF (placement estimate); port registers' worst 70.5 -> 16.6 ps; 4717 hold buffers = 4.13%; not routed"
2026-12-25-mutants,ufd_tile,mutants,,,,,,,"mutants only, same draw: 27 of 30 and 19 of 20 (control 104 caught by case time_pairs); survivors 1, 10, 21, 108 explained in the case notes"
2026-12-25-mutants,ufd_pool,mutants,,,,,,,"mutants only, same draw: 28 of 30 and 19 of 20 (15 and 24 caught by test_mode checks, control 94 by case cold_start); survivors 29, 30, 100 explained in the case notes; bench 16 of 16, gatesim 24 of 24"
2026-12-25-ufd_pool-place-frame,ufd_pool,place,-0.007,-0.009,0.012,,,9993,"frame unit held north of its memory in global placement; bypass_q[13] 160.7 -> 492.9 ps and frm_req_ready 78.9 -> 218.0 ps at placement; HPWL +12.6%; not routed"
2026-12-25-ufd_pool-place-frame,ufd_pool,cts,0.015,0.000,0.001,,,11641,"clock tree on the placement with the frame unit held; bypass_q[13] 111.4 -> 459.0 ps, frm_req_ready 50.3 -> 170.3 ps, a_deadline[0][14] 24.8 -> 43.0 ps against the previous tree; hold buffers 4.26%; not routed"
2026-12-25-ufd_pool-eco,ufd_pool,eco,-0.012,-0.030,0.004,,120,12520,"closing ECO on the layout of 2026-12-25-ufd_pool-route routing only the changed nets: 808 hold buffers and 31 resized cells, 1745 nets routed in two rounds in about 27 min at 22 GB; sign-off with --only: lvs and electrical pass, every hold item passes, setup -12.2 ps on 3 endpoints, clock slew and port skew unchanged, 196 routing and 120 deck markers (corner spacing between routed and held wires)"
2026-12-25-ufd_pool-rebuild,ufd_pool,cts,-0.155,-2.166,0.004,,,,"rebuild with the closure changes: tile rebuilt with its ECO stage (setup +15 ps, hold +10 ps); top tree 994.3 ps at SS against 786.1 ps in the tree trial, down-spine enables -158 ps after the tree and -108 to -298 ps at the first global route, port registers at 1339.9 ps; stopped in global route"
2026-12-25-ufd_tile-signoff,ufd_tile,signoff,0.093,0.000,0.010,,0,3499,"whole sign-off of the tile rebuilt from the committed tree: SIGNOFF PASS, 28 groups, 18 min at -j 6"
2026-12-25-ufd_pool-rebuild-2,ufd_pool,grt,-0.566,-185.412,-0.478,0,,12634,"clock controller held at its pins: register tree 770.0 ps at SS (994.3 ps before, 786.1 ps in the tree trial), cts setup -20 ps; global route -434 ps before repair on the tournament, dispatcher gate enables and reset paths, 613 input hold buffers on 46 inputs; not routed"
2026-12-25-ufd_tile-eco-drc,ufd_tile,eco,,,,,7,,"ECO routing against the router's checker on a tile test case with 19 trial buffers: 242 of 260 checker markers were in the held wiring before the ECO; keep-out rounds in the stage's loop left 18, 5, 8 and 7 new markers over six rounds in about 34 min"
2026-12-25-ufd_tile-eco-converge,ufd_tile,eco,,,,,0,,"ECO stage with every held net routed as an ordinary net, on the tile test case with 19 trial buffers: converged in three tries (new checker markers 4, 3, 0, router clean each time) in 67 min at 11.0 GB, 327 held nets moved; one route of it alone 22 min at 10.8 GB, a route of every net from its guides 44 min at 12.8 GB with 14,152 held nets moved and 233 markers at new places; with the router capped at two iterations the stage failed as it should (3,879 violations after the fallback, no eco.odb)"
2026-12-25-ufd_pool-rebuild-3,ufd_pool,cts,-0.008,-0.025,-0.145,,,11633,"only the clock path of the controller held at the pins (54 cells), reset synchronizer and state registers free; register tree 787.6 ps at SS; 4963 hold buffers = 4.34%"
2026-12-25-ufd_pool-rebuild-3,ufd_pool,grt,0.004,0.000,0.004,0,,13066,"-734 ps before the first repair, +35 ps after it and the clock edits, -142 ps after the long-wire cuts, -195 ps / -3.2 ns at the stage's global route; 9500 hold buffers = 7.17%; one clock slew miss (750 ps, test branch of core mux 1); stage 4 h 0 min on 8 threads; detailed route stopped after its 0th iteration (41574 violations)"
2026-12-26-ufd_tile-signoff,ufd_tile,signoff,0.093,0.000,0.010,,0,3499,"whole sign-off of the tile on the committed tree after its ECO stage ran again and wrote the level unchanged: SIGNOFF PASS, 28 groups, 73 min at -j 1"
2026-12-26-ufd_pool-route,ufd_pool,route,,,,,1,,"detailed route of the third rebuild on 14 threads: 2 h 26 min, peak 34.8 GB, 1,203,614 um, 938,194 vias, one M4 spacing marker against the keep-out on tile link 5's entry-4 clock-gate net, which turns round the keep-out's corner"
2026-12-26-ufd_pool-route,ufd_pool,eco,-0.046,-1.267,-0.038,,1,,"first ECO on the extracted wires: 14 spine-gate delay buffers, 10 clock-path buffers on 5 nets (mux 1 test branch 493 ps and clock_leaf_36 512 ps of slew), repair to setup +6.4 ps and hold +10.0 ps (815 hold buffers), 1844 nets rerouted; route 1 h 52 min, peak 36.4 GB, ended with the same marker 0.3 um lower after its gate moved 1.5 um west; stopped before the route of every net"
2026-12-25-ufd_pool-cts-ph0,ufd_pool,cts,0.000,0.000,-0.256,,,12062,"tree balanced on the platform clock wire estimate, late branches split and raised: shift_ph0 spread at the tree 223.8 to 200.4 ps at SS and 244.4 to 174.8 ps at FF on that estimate, 178.4 to 202.1 ps at SS as M5; register mean 30 ps later; 7938 hold buffers (6.69%); not routed"
2026-12-25-ufd_pool-cts-ph0-2,ufd_pool,cts,-0.024,-0.309,-0.012,,,11918,"as run 2026-12-25-ufd_pool-cts-ph0 without raising split copies: shift_ph0 spread at the tree 223.8 to 165.8 ps at SS on the platform estimate, 16,181 of 16,189 pins within 100 ps; register mean 8 ps later; 7492 hold buffers (6.39%); FF not read; not routed"
2026-12-26-ufd_pool-route,ufd_pool,signoff,-0.046,-1.266,-0.039,,,13066,"sign-off with --only slack,clocks,electrical,drc on a final database made from the grid stage without an ECO: setup -45.9 ps on 76 endpoints (tournament), hold -38.7 ps at FF (154 endpoints in shift), 2 clock-path slew misses (512 and 493 ps); own clock phases: shift_ph0 spread 284.8 ps at SS and 237.6 ps at FF, phases 1 to 3 pass"
2026-12-26-ufd_tile-rebuild,ufd_tile,signoff,0.093,0.000,0.010,,0,3499,"tile rebuilt from synthesis on a new machine in 1 h 0 min; whole sign-off PASS in 21 min at -j 6, figures equal to run 2026-12-25-ufd_tile-signoff"
2026-12-26-ufd_pool-rebuild-4,ufd_pool,cts,-0.014,-0.033,-0.001,,,11721,"top rebuilt from synthesis with the frame port, PATCH_ERROR, hold register and victim changes: register tree 783.2 ps at SS, 16198 scan flops, 4823 hold buffers (4.18%); global route not finished"
2026-12-26-ufd_pool-grt,ufd_pool,grt,-0.683,-432.802,-0.352,0,,12429,"global route stage on the tree of run 2026-12-26-ufd_pool-rebuild-4 with the long-wire cuts on the placement estimate (1.4 min, 3068 buffers): figures at the stage's global route before repair; setup repair to -120.5 ps with its 40 ps margin (tile 6 down-spine enable); stopped in its hold repair (4340 endpoints) after 3 h 4 min, no database"
2026-12-27-ufd_pool-grt,ufd_pool,grt,-0.138,-5.404,-0.353,0,,12518,"first part of the two-part global route stage (3 h 11 min, 8 threads): figures after its setup repair on the global-route wires; hold repair on read-back SPEF parasitics repaired 4492 endpoints, 22.5 min from the database read to the repair's end; 51 clock nets over 100 ps of slew at SS on the global route (worst 1.2 ns), no detailed route"
2026-12-27-ufd_pool-rebuild,ufd_pool,grt,-0.029,-0.261,-0.045,0,,12927,"top rebuilt with the ingress and dispatcher changes and the long clock nets split in the tree stage: register tree 873.6 ps at SS, 13 clock pins over 60 ps at SS on a global route of the tree (worst 100 ps), global route stage 1 h 11 min plus 43 min, hold cells 9.38%; superseded by a rebuild from the mended stitch, not routed"
2026-12-27-ufd_pool-route,ufd_pool,route,-0.080,-4.278,-0.048,0,0,12706,"top with the current RTL from its tree stage on (one-level clock net split; clock slew step in the global route stage): global route stage 56 min with hold cells 7.54%, detailed route 2 h 2 min on 14 threads without a marker; figures from sign-off before the ECO (slack, clocks, electrical and drc only): every clock item passes, slew over 320 ps on one clock net of the dispatcher; the ECO repair reached +5.1 ps setup and +10.0 ps hold with hold cells at 8.06%, not routed"

Top tree balanced on the platform's clock wire estimate
=======================================================

The tree stage was run again on the place database of run
``2026-12-25-ufd_pool-rebuild-2`` with the tile of run
``2026-12-25-ufd_tile-signoff``, on 2 threads. It aims at the shift_ph0
spread, which read 237.0 ps at SS and 171.9 ps at FF on the routed top of run
``2026-12-25-ufd_pool-route``. Phase 0 clocks the top's own registers and
tiles 0 and 4.

Cause
-----

The balance step judged the tree on clock wires estimated as M5 (19 ohm/um).
The routed top of run ``2026-12-25-ufd_pool-route`` was read three ways at SS
on the same database: with its extracted parasitics, on the platform's clock
wire estimate (51 ohm/um) and as M5. Around their own mean, the arrivals of
the 16,189 top registers on the platform's estimate followed the extracted
ones with a slope of 0.96 and 12 ps rms (40.6 ps at worst). As M5 they
followed with a slope of 0.74 and 20 ps rms (55.9 ps at worst). The spreads
were 237.0, 233.1 and 214.6 ps.

On the platform's estimate the tree database of run
``2026-12-25-ufd_pool-rebuild-2`` spreads over 210.9 ps at SS. 298 registers
on the leaves at the north end of the spine (y = 420 to 525 um) arrive up to
95 ps after the best 100 ps window. Their branch buffer drives 21 leaves over
51 by 58 um, and its net takes 110 to 180 ps from the buffer to the leaves,
against about 75 ps on other branches. As M5 that branch looks 35 ps late,
and the balance step raised it only once. The gate groups that were delayed
on the M5 estimate (down-link gate of tile 3, ingress round 1, up-spine gate
of tile 5) come out 20 to 100 ps late on the platform's estimate.

Fix
---

``cts_balance.tcl`` switches to the platform's clock wire estimate after the
tree is built, so that the balance, the tile and fabric delays, the memory
taps and the stage's own repair all read it. A branch more than 15 ps behind
the registers' mean is split when its buffer drives more than 8 leaves. Its
leaves go into groups of at most 6 within 30 um, each behind a copy of the
buffer placed halfway to the group. Any other late branch is fed from one
level higher up. This is repeated for up to three rounds on fresh arrivals.

::

    balance: branch clkbuf_4_15__f_g_tile\[0\].u_link.clk_regs 120.9 ps late, 21 leaves split into 6 groups
    balance: branch clkbuf_4_14__f_g_tile\[0\].u_link.clk_regs 52.8 ps late, 19 leaves split into 7 groups
    balance: registers' tree at 892.2 ps at SS, 19 branches raised, 2 split by 13 buffers, 385 of 547 gates and leaves delayed by 781 buffers
    balance: fabric registers at 773.1 ps and core registers at 1185.2 ps on shift_ph0 at SS, 19 delay buffers at the fabric tree's root, then -5.8 ps apart
    cts: 66854 cells, 12062.3 um2, 7.1% SLVT, 7938 hold buffers, 6.69% of cell area
    cts: setup WNS -0.000 ns, TNS -0.000 ns, hold WNS -0.256 ns, TNS -6.837 ns

All 19 raises were of split copies in later rounds: the six copies of the
north branch went onto ``clknet_3_7_0`` and then ``clknet_1_1_2``, and the
seven of the branch beside it onto ``clknet_3_7_0``. The stage took 50 min (3,012 s).

Results
-------

Arrivals were read on the tree database after the stage's repair, one corner
a session, with ``constraints/ufd_pool/shift.sdc``. The clock controller's
flops are left out, the memory clock pins are counted, and a tile's registers
are taken as its clock pin plus the minimum and maximum clock tree path of
its view. The register figure below is the shift_ph0 mean of the top's
registers, which moves with the registers' tree.

=======================================  ==================  ==================
figure at the tree, platform estimate    before              after
=======================================  ==================  ==================
shift_ph0 spread, SS                     223.8 ps            200.4 ps
shift_ph0 spread, FF                     244.4 ps            174.8 ps
top registers, 1% to 99%, SS             173.3 ps            86.4 ps
registers in the best 100 ps, SS         15,739 of 16,189    16,163 of 16,189
top register mean, SS                    3820.5 ps           3851.1 ps
shift_ph3 offset from nominal, SS        -96.1 ps            -103.3 ps
setup WNS, TNS                           -35 ps, -0.57 ns    1 ps, 0.00 ns
hold WNS, TNS                            -206 ps, -70.6 ns   -250 ps, -6.6 ns
=======================================  ==================  ==================

=======================================  ==================  ==================
figure at the tree, clock wires as M5    before              after
=======================================  ==================  ==================
shift_ph0 spread, SS                     178.4 ps            202.1 ps
shift_ph0 spread, FF                     132.9 ps            138.5 ps
top register mean, SS                    3747.9 ps           3777.6 ps
setup WNS, TNS                           -8 ps, -0.03 ns     -63 ps, -1.45 ns
hold WNS, TNS                            -145 ps, -1.8 ns    -197 ps, -7.9 ns
=======================================  ==================  ==================

===========================================  ======  ======
buffers in the tree database                 before  after
===========================================  ======  ======
balance delays at gates and leaves           289     781
split copies                                 0       13
tile and fabric delays                       99      128
hold buffers (``hold*``)                     4,963   7,938
===========================================  ======  ======

After the change the offsets of phases 1 to 3 stay within 104 ps of nominal
at SS and 46 ps at FF on both estimates.

At SS on the platform's estimate, 26 clock pins lie outside the best 100 ps
window: the seven memory clock pins, 39 to 64 ps ahead of the register mean by
design, 13 registers of tile 2's receive buffer just ahead of it, and five
up-spine registers of tile 5 (3942.5 to 3987.1 ps) behind a long-wire buffer
that repair put on their gate's clock net. At FF, 440 registers on the north
branches lie 30 to 52 ps after the window. The raised copies reach them
through long wires in place of a buffer stage, and the wires do not speed up
at FF as the buffers do. As M5 the fabric registers, delayed on the platform's
estimate, lie 50 to 75 ps after the best window.

Second run without raised copies
--------------------------------

The copies of a split branch are no longer raised. The stage was run again
the same way, in 54 min (3,254 s), and read at SS only.

::

    balance: registers' tree at 867.4 ps at SS, 0 branches raised, 2 split by 13 buffers, 269 of 547 gates and leaves delayed by 364 buffers
    cts: 65983 cells, 11918.1 um2, 7.0% SLVT, 7492 hold buffers, 6.39% of cell area
    cts: setup WNS -0.024 ns, TNS -0.309 ns, hold WNS -0.012 ns, TNS -0.068 ns

=======================================  ==================  ==================
figure at the tree, SS                   before              second run
=======================================  ==================  ==================
shift_ph0 spread, platform estimate      223.8 ps            165.8 ps
registers in the best 100 ps             15,739 of 16,189    16,181 of 16,189
top register mean, platform estimate     3820.5 ps           3828.8 ps
shift_ph0 spread, clock wires as M5      178.4 ps            176.1 ps
top register mean, clock wires as M5     3747.9 ps           3757.1 ps
=======================================  ==================  ==================

Outside the best 100 ps window lie only four memory clock pins, 12 to 21 ps
ahead of it, and the up-spine registers of tile 5, up to 3942.1 ps. Tile
delays took 100 buffers. The FF corner, the buffer count by name and the
setup and hold on the M5 estimate were not read for this run.

Open
----

- The spread is still over 100 ps in both runs, so phase 0 is not closed.
  The up-spine registers of tile 5 need their own leaf, and the memory taps
  sit 50 ps ahead of the register mean by design.
- In the first run the register mean moved 30 ps later and the hold buffers
  rose to 6.69% of cell area. In the second they were 8 ps and 6.39%.
- No global route, detailed route or sign-off was run, and the clock phases
  check was not run on this database. All figures are placement estimates.
- The balance script of these two runs was not taken into the tree. It
  leaves the spread over 100 ps, costs hold buffers, and would have sent
  the top of run ``2026-12-25-ufd_pool-rebuild-3``, then in global route,
  back to its tree stage. The committed ``cts_balance.tcl`` still balances
  on the M5 estimate, and this record keeps the figures of both runs as the
  second and third attempts at the phase 0 target, after the committed
  balance of run ``2026-12-25-ufd_pool-cts``.

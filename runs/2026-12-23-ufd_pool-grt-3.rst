Top rebuilt with the sign-off fixes, through global routing
===========================================================

The top was synthesized again from the tree with the dispatcher and
clock-mux changes (commits ``c5ad548``, ``c11de24``), and laid out with the
redrawn M9 grid (``76bd337``), the new mode constraints (``5610950``) and HB
delay cells in its hold repair (``3a45609``). The tile's views came from a
rebuild that gave the same netlist and Liberty as before. Stages ran on 6
threads to placement, 8 for the tree and global route, and 14 for the
detailed route.

::

    synthesis: 48563 cells
    floorplan: die 184.896 x 530.280 um, utilization 52.2% of the free area, 40 bumps
    scan: 50 chains of 323 or 324 flops; pool-wide 323 to 328
    place: 52035 cells, 9757.2 um2, 6.4% SLVT
    cts: 65299 cells, 11765.1 um2, 6.6% SLVT, 9093 hold buffers, 7.87% of cell area
    cts: setup WNS 0.019 ns, TNS 0.000 ns, hold WNS -0.147 ns, TNS -1.492 ns
    grt-repaired: 66993 cells, 11955.2 um2, 6.7% SLVT, 10605 hold buffers, 8.98% of cell area
    grt-repaired: setup WNS -0.008 ns, TNS -0.009 ns, hold WNS 0.003 ns, TNS 0.000 ns

Against the previous layout (run ``2026-12-23-ufd_pool-route-2``):

==========================  ====================  ====================
after global-route repair    previous layout       this build
==========================  ====================  ====================
cells                        75,267                66,993
hold buffers                 19,867                10,605
hold buffer share            11.84%                8.98%
flow setup WNS at SS         +10 ps                -8 ps
flow hold WNS at FF          +4 ps                 +3 ps
==========================  ====================  ====================

Of the hold buffers, 10,287 are HB delay cells. The share is still above the
8% target. The rest of the fixes named in the hold trial (chains reordered
by clock leaf after the tree) were not made.

The global route had no overflow. The picture
(``2026-12-23-ufd_pool-grt-3.png``) shows the M9 straps as three pairs of
2 um straps between bump columns and each pad as six fingers.

Not finished
------------

The detailed route started at 20:36 and was slower than the previous one:
its first optimization iteration had run for more than 50 minutes, against
30 before, when this record was written. The new layout therefore has no
GDS, no own checks and no sign-off yet.

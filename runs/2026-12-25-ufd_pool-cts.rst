Top clock tree balanced at its gates and leaves
===============================================

The shift_ph0 arrivals of the routed top (run ``2026-12-25-ufd_pool-route``)
spread over 237.0 ps at SS and 171.9 ps at FF, against the 100 ps that the
specification allows. Each register's arrival was read with sign-off's SS and
FF parasitics on the flat netlists, as the clock phases check reads it, and
grouped by the clock path that reaches it:

==========================================  ======  ==================  ==================
group                                       count   SS min to max (ps)  FF min to max (ps)
==========================================  ======  ==================  ==================
tile 0 registers                            2,620   3612.7 to 3645.8    3055.6 to 3078.2
tile 4 registers                            2,620   3599.5 to 3632.6    3045.8 to 3068.5
top registers on the top tree               13,902  3605.8 to 3777.6    3075.0 to 3216.9
top registers behind the down-spine chains  512     3739.5 to 3831.7    3153.6 to 3214.0
fabric registers                            1,768   3605.1 to 3654.2    3045.0 to 3079.4
memory clock pins                           7       3594.6 to 3656.2    3076.2 to 3114.3
==========================================  ======  ==================  ==================

The top's own tree spreads over 172 ps at SS by itself. The tree builder
joins the gates' tree to the registers' tree with whole delay buffers, and on
the placement estimate after the tree the gate groups reached their
registers up to 80 ps ahead of the registers' tree. The branch of the
registers' tree over the south-west pocket drives 17 leaves on one net
(60 by 67 um) and came 30 ps late, and up to 90 ps late after routing. The
ungated port registers of the syndrome and frame ports sit on that branch,
which made ``u_ingress.ready_q`` 70.4 ps late at sign-off. The global route
stage then put a BUFx12 stage into 32 slow clock nets (those registers about
25 ps later), moved three port registers onto the branch net itself (220.4 ps
of clock slew on ``u_frame_unit.frm_rsp_valid``), and delayed the 512
down-spine registers by 75 to 155 ps with the enable chains.

Fix
---

- ``cts_balance.tcl``: after the tree, a branch more than 15 ps behind the
  registers' mean is fed from one level higher up, and every gate and leaf
  more than 12 ps ahead of it gets delay buffers (1 branch raised, 304 of
  542 gates and leaves delayed by 490 BUFx12). The fabric tree's root chain
  is measured as it grows, since 20 ps a buffer put it 41 ps late.
- ``clock_leaves.tcl``: a slow clock net is split by copies of its own buffer,
  so no stage is added.
- ``eco_clocks.tcl``: clock pins move only onto leaf nets, and the
  down-spine chains stop at 25 ps of delay (``grt_clocks.tcl``).

Tree trial
----------

The tree stage ran on 4 threads from the place database of the routed run,
in about 45 minutes. Arrivals are read on the placement estimate (clock
wires as M5), one corner a session, with the same grouping. The fabric
figures after are from the same database with its root chain rebuilt by the
new step, and the down-spine figures after with the global route stage's
clock edits made on the placement estimate (no global route was run).

==========================  =================  ================
figure at the tree          before             after
==========================  =================  ================
shift_ph0 spread at SS      144.3 ps           117.4 ps
shift_ph0 spread at FF      103.4 ps           81.9 ps
top registers at SS         3562.5 to 3698.8   3613.7 to 3709.6
fabric registers at SS      3623.1 to 3666.6   3646.7 to 3691.8
memory clock pins at SS     3554.6 to 3576.7   3592.1 to 3624.4
tiles 0 and 4 at SS         3591.6 to 3635.5   3641.4 to 3685.3
port registers, worst, SS   +70.5 ps           -16.6 ps
u_ingress.ready_q, SS / FF  +60.0 / +44.8 ps   -1.0 / +9.2 ps
down-spine enables, SS      -27.5 to +32.5 ps  -6.8 to +71.4 ps
hold buffers after repair   4,081 (3.63%)      4,717 (4.13%)
setup after repair          -27 ps             -7 ps
==========================  =================  ================

With its chains at 25 ps, the down-spine group lies at 3664.2 to 3705.1 ps
at SS. Between 1% and 99% the top's registers lie within 39 ps. The memories,
50 ps ahead of the registers by design, set the early end, and single
registers of the dispatcher's tile-job groups the late end.

Open
----

- The spread at SS is still over 100 ps at the tree, and nothing after the
  tree was run: no global or detailed route, no sign-off.
- With 25 ps of chain the down-spine enables read -38.7 to +51.4 ps of setup
  at SS on the placement estimate, short of the stage's 100 ps target.

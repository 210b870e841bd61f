Rebuilt top to GDS and its whole sign-off
=========================================

The top of run ``2026-12-23-ufd_pool-grt-3`` was routed in detail (1 h 53
min on 14 threads, 37.1 GB peak, no marker) and finished to GDS:

::

    final: 66993 cells, 11955.2 um2, 6.7% SLVT, 10605 hold buffers, 8.98% of cell area
    final: setup WNS -0.081 ns, TNS -6.409 ns, hold WNS -0.029 ns, TNS -3.501 ns

Its whole ``signoff run -j 12 --record`` gave SIGNOFF FAIL with 19 groups
passing, DRC, LVS, macros, gatesim, equivalence, bench, coverage, mutants and
levels among them. Gatesim, macros and DRC failed only on pending rows that
no longer failed, and the configuration's crossing entry for the fabric mux
named a flop that synthesis calls by its output net (``test_active``); with
that entry the crossings check passed in a run of its own. Open: rtl
(3,666 registers), ir (VDD 2.29% against 1.8%), slack (setup -81 ps in the
ingress, hold -355 ps in capture and -267 ps in shift at the clock-mux
sample flops), clocks (clock slew 145 ps at TT on 59 pins), electrical (18
pins over slew), and constrained (chain links from core_clk into fabric
registers without a bound). The own share check read 8.97% hold buffers and
6.6% SLVT. The run wrote the top's figures to ``runs/signoff.csv``. Flat
timing, clock phases, IR scripts, scan shift and the reset check were not
run on this layout.

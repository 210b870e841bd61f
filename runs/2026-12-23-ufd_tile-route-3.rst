Tile with gated scan outputs and slew margin, placement to sign-off
==================================================================

The tile rebuilt from its stitch stage (``make ufd_tile-views``; 10 threads
through placement, 8 from the clock tree on) after three changes, then
judged by a whole ``signoff run signoff/ufd_tile.toml --record``. Its views
are the ones that the top's clock tree and routing read from run
``2026-12-23-ufd_pool-cts-3`` on.

.. image:: 2026-12-23-ufd_tile-route-3.png

(The stage's own layout picture, ``final.png``, reduced to half its size.)

Changes
-------

- Each chain now ends in an AND gate with ``test_mode`` ahead of its
  ``scan_out`` pin, as the top's own chains do. The tile's ``test_mode``
  input was read by nothing (``unread_input``), five ``scan_out`` pins were
  met by their chain's last flop with no buffer (``port_buffers``), and the
  chain-end flops toggled the wires to the spine in functional operation.
- The flow SDC takes ``test_mode`` as a false path, with its reason. With
  the gates in, its link budget was timed from pin to pin into the scan
  outputs (-175 ps at placement).
- Global-route repair keeps 20% of margin on slew and capacitance. Two
  placement buffers with large fanout read up to 354 ps at SS after
  extraction in run ``2026-12-23-ufd_tile-route-2``, against 320 ps.

The clock tree and global-route scripts were changed after this run to give
the top smaller hold margins. The tile's commands are the same. A rerun of
its tree stage with the new script gave the same report lines and the same
cells, with two cells mirrored otherwise, so the databases of this run stand.

Stages
------

::

    scan: 8 chains of 327 or 328 flops, 8 test_mode gates, 5237 um of chain links by distance
    place: 24798 cells, 3306.8 um2, 17.4% SLVT
    cts: 26135 cells, 3498.1 um2, 16.9% SLVT, 830 hold buffers, 1.73% of cell area
    grt-repaired: setup WNS 0.011 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:34:14, elapsed time = 00:39:28, memory = 8461.18 (MB), peak = 10882.44 (MB)
    final: 26146 cells, 3499.2 um2, 16.9% SLVT, 838 hold buffers, 1.75% of cell area
    final: setup WNS 0.013 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns

The flow's own setup figure times the shift paths at the core period, since
its SDC leaves ``scan_en`` free.

Sign-off
--------

=============================  ====================  ====================
figure                          route-2               this run
=============================  ====================  ====================
setup, worst mode at SS         -90 ps (shift)        +91.6 ps (shift)
setup, func at SS               +70 ps                +169.3 ps
hold at FF                      +8.3 ps               +9.7 ps
slew misses at SS               51 pins               0
``port_buffers``                5 ports               0
``unread_input``                ``test_mode``         none
clock skew                                            33.7 ps
IR drop                                               0.10% (0.68 mV)
power (workload)                                      2.19 mW
mutants                         27 of 30, 18 of 20    27 of 30, 17 of 20
=============================  ====================  ====================

The first whole run found nothing wrong with the tile: it failed only on
the rows ``ufd_tile:structure`` and ``ufd_tile:electrical`` of
``signoff/pending``, which had nothing left to excuse and were removed. The
scan shift simulation (``make scan-shift-ufd_tile``) passes through all
eight chains of the routed netlist:

::

    SCAN SHIFT PASS: 8 chains, 392 shift edges

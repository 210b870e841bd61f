Tile sign-off after the dispatcher and clock-mux changes
========================================================

The tile was rebuilt from its tree stage after the tree and global-route
scripts gained the top's hold-cell step, and its views after the LEF's
obstructions were set to the whole die. The tile's own flow does not use the
step, and the rebuild gave the same netlist, DEF and Liberty views, byte for
byte, as run ``2026-12-23-ufd_tile-route-3`` (26,146 cells, 838 hold buffers,
flow setup +13 ps and hold +10 ps). Its GDS and SPEF differ only in their
headers.

Because the tile is tested through the pool's bench, it had a whole
``signoff run --record`` on the tree with the dispatcher fix and the credit
case (commit ``e7ebdaf``):

::

    SIGNOFF PASS ufd_tile: 26 passed; not applicable: frozen, macros, antenna,
      rebuilt, levels, goals, faults, record

Bench, coverage and mutants pass again: every run of the pool's bench, 27
of 30 mutants over all modules and 18 of 20 in control logic (survivors 1,
10, 21, 104 and 108). Setup +91.6 ps in shift, hold +9.7 ps, 2.14 mW. The
run renewed the tile's rows of ``runs/signoff.csv``; the cycles per job fell
from 11.06 to 10.85 with the dispatcher change.

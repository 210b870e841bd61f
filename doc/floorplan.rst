Floorplan
=========

The pool is two columns of four hardened tiles with a spine between them.
Every tile faces the spine with all of its pins, so each link runs straight
across a 10 um channel from the tile's pin edge to its register stage in the
spine. The top's own logic, the context memories and the tile ports fill the
spine. Ingress and the frame path sit in a pocket at the south-west corner,
next to their pins on the west edge. The outlines below are computed by the
floorplan scripts from the synthesized areas, so they move with the RTL.

Tile
----

The tile is a portrait rectangle of aspect 2:1 at 54% utilization (cells and
taps over the core). With a cell area A and a core margin of 1.08 um on every
side, the die width W solves (W - 2.16)(2 W - 2.16) = A / 0.54 and is rounded
to a multiple of 0.432 um, so that the placement sites and the M4 and M5
tracks stay on grid when the top mirrors the tile. Taps are measured once on a
first outline and the outline is then computed again with them.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cell area
     - 3,973 um2
   * - taps
     - 40 um2
   * - die
     - 62.64 x 125.28 um
   * - utilization
     - 53.9%

All pins are on the east edge on M4, twelve tracks apart. The down link
(``dn_``) takes the upper 40% of the edge, the up link (``up_``) the lower
40%, and clock, reset, ``scan_en``, ``test_mode`` and the scan chains the
middle 20%. The clock pin therefore enters at mid-height, where the clock tree
can start from the centre of the tile. The growth array is left to the placer
in the middle of the tile, and timing-driven placement pulls the vertex array,
the find-and-union unit and the link registers toward the pin edge. No region
or fence is used.

The power grid has M1 and M2 rails, M5 straps every 2.16 um and M6 straps
every 4.32 um. The M6 straps are the supply pins that the top's M7 straps
join. Signals route on M2 to M6.

Top
---

The west tiles 0 to 3 stand south to north from 70 um above the south edge,
pins east. The east tiles 4 to 7 are mirrored (MY), so their pins face west,
and their column ends 70 um below the north edge. Tiles of a column are 2 um
apart (rounded up to whole rows), and each column is 10 um from the spine.
Rows are cut 10 um beside every tile and 2 um above and below it, so the
channels and the gaps between tiles hold no cells and serve routing only.

The die height is 70 um plus the column height plus the margin. The top's
utilization counts its standard cells, taps and memories over the core less
the tile outlines, the channels, the gaps and the keep-out. For a spine S um
wide the free area with the present tile is about 6,400 + 577 S um2. The
script solves S for 52% from the synthesized cell area (with 1% for taps) and
the memory area, and rounds the core width to 0.432 um.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cell area of the top, with taps
     - 8,747 um2
   * - memories
     - 7,256 um2
   * - spine
     - 42.64 um
   * - die
     - 190.08 x 578.68 um
   * - utilization of the free area
     - 52.2%

The two ``fakeram_256x64`` ring memories and the ``fakeregfile_64x64`` frame
memory stand in a row along the south edge of the pocket, unrotated, with
their pins west. Each has a 12 um column of logic in front of its pins, and
the ingress logic sits in the first column next to the west-edge pins. The
four ``fakeram_256x128`` context memories form a column in the middle of the
spine, centred on the die height, with their pins toward the dispatcher on
the spine's west side. The east side of the spine is left to the east tiles'
link stages.

A 60 um square at the north-east corner is kept out for the process and
voltage monitor. It has a hard placement blockage and routing obstructions on
M1 to M7. It lies above the east column, in the 70 um pocket that the column
leaves.

Ports are placed on M4 and M5. Syndrome ingress, the frame port, ``core_clk``
and ``core_rst_n`` use the west edge of the pocket. AHB-Lite and the test
pins use the south edge west of the east column, since the east tile covers
the rest of it.

The top's grid has M1 and M2 rails and M5 and M6 straps over its own logic as
in the tile, M7 straps every 8.64 um over the whole die joined to the tiles'
M6 pins, and M8 and M9 straps every 25 um. Vias from M6 to M7 use a cut pitch
of 0.078 um and those from M8 to M9 0.114 um, to keep the via arrays within
the deck's spacing. The memories get M5 straps over their M4 supply pins.
Signals route on M2 to M7.

Top supply grid and the tiles' M6 straps
=========================================

The static drop of the top grid was estimated with the sign-off check's
method: the solver of the layout tools, the sheet and via resistances that
sign-off takes for ASAP7 (0.38 ohm a square on M6, 0.40 on M7 to M9, 8.2 ohm
a cut on V6), the nets fed only at the 24 VDD and 24 VSS bumps, entered as
points on their M9 straps under each 16 um pad, and the strap ends at the die
edge turned into plain wire. On the routed top at 157 mW this estimate read
1.02% on VDD, where sign-off read 1.01%.

The solver draws each tile's whole current at one node on its supply pins, so
the figure for a tile is the drop from the bumps down to that node, which the
top's 1.7% share covers; the tile's own 0.7% is measured from its pins down.

Drop at the tiles
-----------------

Worst of the eight tiles, in percent of 0.7 V, at 436 mW: 52 mW for each tile
(9 mW of it in its SRAMs) and 20 mW for the spine, on the 11.88 um floorplan.
The tile's M6 straps are pairs of VDD and VSS, 0.288 um wide unless noted;
over the SRAM row they stay at a 5.4 um pitch (12% of the band's tracks) in
every case.

.. list-table::
   :header-rows: 1

   * - Top M7 straps
     - Tile M6 over the logic strip
     - VDD (%)
     - VSS (%)
   * - 10.8 um pitch (first grid)
     - 5.4 um pitch (the tile as built)
     - 3.53
     - 3.32
   * - 10.8 um pitch
     - 5.4 um pitch, 0.576 um wide
     - 2.91
     - 2.46
   * - 10.8 um pitch
     - 2.7 um pitch
     - 2.81
     - 2.47
   * - 10.8 um pitch
     - 1.35 um pitch
     - 2.24
     - 1.99
   * - 5.4 um pitch (the grid now)
     - 5.4 um pitch (the tile as built)
     - 2.58
     - 2.40
   * - 5.4 um pitch
     - 5.4 um pitch, 0.576 um wide
     - 2.13
     - 1.98
   * - 5.4 um pitch
     - 2.7 um pitch
     - 2.07
     - 1.99
   * - 5.4 um pitch
     - 1.35 um pitch
     - 1.77
     - 1.71
   * - 2.7 um pitch
     - 5.4 um pitch (the tile as built)
     - 1.98
     - 2.07
   * - 2.7 um pitch
     - 2.7 um pitch
     - 1.61
     - 1.69

With the tiles' M6 taken as ideal, M7 at 5.4 um left 0.24% at the tiles: the
bumps and the M7 to M9 mesh take little, and the drop sits in the crossings of
the top's M7 straps with the tiles' M6 pins and along those pins. The worst
tile differs between the nets, with the place of each tile's pins against the
M7 straps of its net.

Changes to the top grid
-----------------------

- M7 straps at a 5.4 um pitch instead of 10.8 (a VDD and a VSS strap in every
  5.4 um, a fifth of the M7 tracks), which takes a quarter off the drop at the
  tiles.
- M8 and M9 straps 1.5 um wide at 1 um spacing instead of 2.0 at 0.5, because
  the spacing rule for wires of the die's length asks for 1 um. The figures
  above are with these straps.
- M8 and M9 placed so that every bump centre lies midway between a VDD and a
  VSS strap, so that each 16 um pad covers three straps of its own net and
  both rails get 288 source points.

What meets 0.7% and 1.7%
------------------------

At the 436 mW of the estimate, the top's 1.7% needs both grids denser: top M7
straps at a 2.7 um pitch (two fifths of the M7 tracks, which the top's signals
barely use) and the tile's M6 pairs at a 2.7 um pitch over the logic strip (a
quarter of the strip's M6 tracks), which gives 1.61% and 1.69%. The tile's
M6 at 1.35 um with the top's M7 at 5.4 um comes to 1.77%, just over.

At the measured power the present grids suffice. The tile's own sign-off run
gives 19.3 mW a tile (15.6 mW of it in the SRAMs) and 0.22% inside the tile,
well within its 0.7%; the routed top, at 157 mW with the tiles at that figure,
drops 1.01% on VDD and 0.98% on VSS by sign-off, against 1.7%. That leaves room
for a workload about 1.7 times as heavy before the top's M7 or the tile's M6
has to grow.

Inside the tile, fed from its M6 pins, the drop is set by the M5 straps, the
via stacks down to the rails and the rails. By hand, at 43 mW of logic over
the 150 x 54 um strip (7.6 uA/um2), M5 straps of 0.12 um every 5.4 um fed from
both ends of a 5.4 um span lose 0.6 mV (0.08%), the stacks from M5 to the M2
rails about 1.3 mV (0.19%) and the rails between stacks 0.4 mV (0.06%), about
0.3% in all, which a denser M6 changes little.

Not covered: the top workload's power on its own (the sign-off check ``power``
was not run), current density, and the drop inside the SRAMs.

Top supply grid and the tiles' M6 straps
=========================================

The static drop of the top grid was estimated on the placed and floorplanned
top with the sign-off check's method: the solver of the layout tools, the
sheet and via resistances that sign-off takes for ASAP7 (0.38 ohm a square on
M6, 0.40 on M7 to M9, 8.2 ohm a cut on V6), the 24 VDD and 24 VSS bumps
entered as points on their M9 straps under each 16 um pad, and 436 mW at
0.7 V: 52 mW for each tile (9 mW of it in its SRAMs) and 20 mW for the spine,
shared by cell area. The solver draws each tile's current at one node of its
supply pins, so the figure for a tile is the drop from the bumps down to the
tile's M6 pins, which the top's 1.7% share covers.

Drop at the tiles
-----------------

Worst of the eight tiles, in percent of 0.7 V. The tile's M6 straps are pairs
of VDD and VSS, 0.288 um wide unless noted; over the SRAM row they stay at a
5.4 um pitch (12% of the band's tracks) in every case.

.. list-table::
   :header-rows: 1

   * - Top M7 straps
     - Tile M6 over the logic strip
     - VDD (%)
     - VSS (%)
   * - 10.8 um pitch
     - 5.4 um pitch (the tile as built)
     - 2.27
     - 2.13
   * - 10.8 um pitch
     - 5.4 um pitch, 0.576 um wide
     - 1.61
     - 1.41
   * - 10.8 um pitch
     - 2.7 um pitch
     - 1.49
     - 1.42
   * - 10.8 um pitch
     - 1.35 um pitch
     - 0.92
     - 0.87
   * - 5.4 um pitch
     - 5.4 um pitch (the tile as built)
     - 1.25
     - 1.19
   * - 5.4 um pitch
     - 5.4 um pitch, 0.576 um wide
     - 0.92
     - 0.82
   * - 5.4 um pitch
     - 2.7 um pitch
     - 0.82
     - 0.82
   * - 5.4 um pitch
     - 1.35 um pitch
     - 0.52
     - 0.53

On the placed top with the first grid (M7 at 10.8 um, M8 and M9 2 um wide),
taking the tiles' M6 resistance as zero brought the tiles from 2.3% to 0.05%
and left the worst spine cell at 0.66%. The M7 to M9 mesh is therefore not
what limits the drop: it sits in the crossings of the top's M7 straps with the
tiles' M6 pins and along those pins. The worst tile differs between the nets
(tiles 0 and 4 on VDD, 2 and 6 on VSS at the 10.8 um pitch), with the place of
each tile's pins against the M7 straps of its net.

Changes to the top grid
-----------------------

- M7 straps at a 5.4 um pitch instead of 10.8 (a VDD and a VSS strap in every
  5.4 um, a fifth of the M7 tracks), which halves the drop at the tiles.
- M8 and M9 straps 1.5 um wide at 1 um spacing instead of 2.0 at 0.5, because
  the spacing rule for wires of the die's length asks for 1 um. The figures
  above are with these straps.
- M8 and M9 placed so that every bump centre lies midway between a VDD and a
  VSS strap, so that each 16 um pad covers three straps of its own net and
  both rails get 288 source points.

What the tile grid needs
------------------------

The top's 1.7% holds with the tile as built once the top's M7 is at 5.4 um
(1.25% at the worst tile), but with little room for a higher workload power. M6 pairs at a 2.7 um
pitch over the logic strip bring the tiles to 0.82%, which leaves half of the
top's share for the power still to be measured; they take about a quarter of
the strip's M6 tracks. Over the SRAM row the straps stay at 5.4 um, inside
the fifth of the band's tracks that the plan allows.

Inside the tile, fed from its M6 pins, the drop is set by the M5 straps, the
via stacks down to the rails and the rails. By hand, at 43 mW of logic over
the 150 x 54 um strip (7.6 uA/um2), M5 straps of 0.12 um every 5.4 um fed from
both ends of a 5.4 um span lose 0.6 mV (0.08%), the stacks from M5 to the M2
rails about 1.3 mV (0.19%) and the rails between stacks 0.4 mV (0.06%), about
0.3% in all against the tile's 0.7%. Halving the M6 pitch changes these little;
the tile's own sign-off run gives the real figure.

The tile's own sign-off run has since measured 19.3 mW for a tile on its bench
(15.6 mW of it in the SRAMs) and 0.22% of drop inside it. The drop at the tiles
follows their current, so at that power the top's share is about 0.46% with
the tile as built and M7 at 5.4 um, and 0.84% even with the first grid; the
52 mW of the estimate leave room for a workload 2.7 times as heavy.

Not covered: the top workload's own measured power, current density, and the
drop inside the SRAMs.

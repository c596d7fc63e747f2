Top routing, third attempt at the 12 um spine
=============================================

The first full pass routed the top only in a 21.6 um spine, because every
tile's output and read-back buses met at one select in the spine and about
919 nets crossed its middle. This attempt put every measure that the
routing record named into one RTL and flow change, and judged the spine at
global route:

- RTL: two read-back chains along the spine, one for the router's outputs
  and one for the memory window, with a register beside every tile
  (commit 25c5c15);
- flow: each chain stage placed beside its tile's data pin before global
  placement (``enables.tcl``);
- tile pins: the shift ports at the two ends of the north edge, and the
  shared pins spread evenly between them in bus order (``pins.tcl``);
- the top's scan chains balanced (unrelated to routing, but stitched in the
  same placement).

Demand is counted by ``scripts/spine_cuts.tcl`` on the placed layout: nets
with pins on both sides of a vertical cut through the channel between tiles
1 and 2 (the spine's middle). Overflow is the global router's final figure
in tracks, after its 30 congestion iterations.

Runs
----

.. list-table::
   :header-rows: 1

   * - Spine
     - Tile pins
     - Chain stages
     - Nets at the middle
     - Overflow (edges short)
     - Tightest area
   * - 21.6 um (first pass, old RTL)
     - placer, shift ports over the outer lanes
     - no chains
     - 704
     - 876
     - detailed route clean
   * - 11.88 um
     - placer, 0.2 um
     - left to the placer
     - 878
     - 105,154 at iteration 4 of 30 (stopped)
     -
   * - 11.88 um
     - placer, 0.2 um
     - beside their tiles
     - 712
     - 10,493 (696)
     - 147%, 4.1% of the die above 100%
   * - 16.2 um
     - placer, 0.2 um
     - beside their tiles
     - 583
     - 5,116 (2,056)
     - 144%
   * - 18.36 um
     - placer, 0.2 um
     - beside their tiles
     - 612
     - 447 (0)
     - 130%
   * - 11.88 um
     - placer, 0.5 um
     - beside their tiles
     - 747
     - 15,877 (1,583)
     - 160%, 6.1% of the die above 100%
   * - 18.36 um
     - placer, 0.5 um
     - beside their tiles
     -
     - 320 (0), detailed route clean
     - 122%
   * - 18.9 um
     - placer, 0.5 um
     - beside their tiles
     -
     - 168 (0)
     - 121%
   * - 16.2 um
     - spread evenly
     - beside their tiles
     -
     - 4,199 (3)
     - 140%
   * - 17.28 um
     - spread evenly
     - beside their tiles
     -
     - 2,453 (0)
     - 138%
   * - 18.36 um
     - spread evenly
     - beside their tiles
     - 621
     - 165 (0), detailed route clean
     - 127%

A placement density of 0.55 instead of 0.75 spread the spine's logic but
gave 7,890, 1,626 and 988 tracks at 16.2, 17.28 and 18.36 um, so the flow
keeps 0.75.

What the runs show
------------------

Left to the placer, the 256 stage registers of each chain gathered near
their reader (the output chain at x = 418 to 466 um, the memory chain at 174
to 335 um), so every tile's data still ran to the middle and the chains
saved nothing. Placed beside their tiles, they take 166 nets off the middle
at 11.88 um, and the remaining demand is what the specification's track
budget counts: the shift links between tiles 1 and 2 and 5 and 6 (128), the
two chains in both rows (128), the shared buses and per-tile controls, and
the repeaters of placement, about 700 nets against 432 M4 and M6 tracks.
The overflow that is left at every width lies in one stretch, from x = 260
to 320 um, at the east end of tile 1 and tile 5 where the central logic,
the shift links and the chains cross the channel to tiles 2 and 6.

With the pins left to the pin placer, the shared tile pins packed at the
least spacing over x = 50 to 105 um of each tile, and the tightest gcells
sat at that stretch of the tile's edge. Spread evenly, they moved the
hotspot to the middle of the spine and lowered the overflow at 18.36 um
from 320 to 165 tracks.

The 12 um spine needs about a third fewer nets across the middle than the
chains leave, which only moving the shared buses out of the spine (into the
M6 bands over the tiles' SRAM rows) could give, and the first full pass
showed that the router takes no detour into those bands. This is the third
attempt, so the spine is set to 18.36 um, the narrowest width that routed
clean, and the spine target and the top's die-area goal stay pending with
this figure.

The chosen layout (18.36 um, pins spread) routed with no violation left
after the detailed router's seventh pass, with setup +95.8 ps and hold +12.3
ps in the flow's own final report. ``make spine-cuts`` repeats the count on
any placed top; on a DEF without tiles it stops with ``ERROR spine cuts:
expected 8 tiles, found 0``.

Not run: detailed routing at 16.2 and 17.28 um, where the global router
left thousands of tracks of overflow. The 165 tracks left at 18.36 um (one
track over on 165 gcell edges of M2, M4 and M6, none short) were taken to
detailed routing against the rule of judging at global route first, because
the first full pass had routed clean from 876.

Top routing, fourth attempt at the 12 um spine
==============================================

The third attempt left about 700 nets across the middle of an 11.88 um
spine against 432 M4 and M6 tracks. This attempt narrowed every tile bus
that crosses the spine (commit ca27d84: sample input in two beats,
configuration and BIST in one 12-wire bus, 8-bit read-back chains, one
fail wire a tile, sample output at the west end), packed the shift pins at
the tile corners, kept the link stretches clear of top cells, and judged
each layout at global route. The tile was rebuilt with its new pins in its
frozen outline.

Demand is counted by ``scripts/spine_cuts.tcl`` on the placed layout (nets
with pins on both sides of a vertical cut) at the middle of tile 0
(central), at B01, B12 (the spine's middle) and B23. Overflow is the global
router's final figure in tracks. The reserve is the global router's layer
adjustment on M2, M4 and M6.

Runs at 11.88 um
----------------

.. list-table::
   :header-rows: 1

   * - Placement
     - Reserve
     - Nets central / B01 / B12 / B23
     - Overflow (edges short)
   * - central registers held west of B01 (region), density 0.75
     - 10 / 10 / 10
     - 4,978 at B01
     - 1,034,782 after the first routes; stopped
   * - placer free, density 0.75
     - 10 / 10 / 10
     - 237 / 416 / 574 / 256
     - 3,233 (0)
   * - density 0.60
     - 10 / 10 / 10
     - 236 / 417 / 766 / 256
     - 7,360 (111)
   * - density 0.75, two sites of padding
     - 10 / 10 / 10
     - 238 / 408 / 665 / 255
     - 5,457 (275)
   * - density 0.75
     - 10 / 0 / 0
     - 237 / 416 / 574 / 256
     - 589
   * - density 0.75, blockage 30 um east of the B12 stretch
     - 10 / 0 / 0
     - 237 / 415 / 646 / 256
     - 700
   * - density 0.65, blockage 30 um east of B12
     - 10 / 0 / 0
     -
     - 484; detailed route left 21,367 violations after 7 rounds
   * - as above
     - 5 / 0 / 0
     -
     - 215
   * - as above
     - 0 / 0 / 0
     -
     - 46
   * - density 0.55, blockage 60 um east of B12
     - 10 / 0 / 0
     -
     - 396
   * - density 0.75, the three channel sets held in a 50 um window
     - 10 / 10 / 10
     -
     - 26,334 after 14 iterations
   * - placement rows in the channels between tiles
     - 10 / 10 / 10
     -
     - placement stopped: the rows' end caps fell under the tiles'
       blockages

What the runs show
------------------

Narrowing the buses did what the budget counted: B12 fell from the 712
nets of the third attempt to 574, and B23 to 256. The overflow that is left
no longer lies at the boundaries but inside the central logic, from x =
220 to 320 um, where the placer packs the scheduler, router and register
file along tile 1. A scan of cuts every 10 um over the layout at density
0.65 finds 540 to 640 nets across that stretch against about 590
horizontal tracks with the reserve, and holding the logic's registers west
of B01 only moved their logic away from them, across B01.

Tracing each net across x = 265 um back to its register gives the cause:
of 624 nets, 85 come from the acceptance set, 76 from the processing set,
45 from the router's channel number that selects in them, 35 from the
register file's word selects of the live enables and 34 from the
scheduler's remaining slots. The 256-bit channel sets and their lookups
spread over the whole central logic, and their wiring alone nearly fills
the spine. Held in one window, they were far worse. This is a structure of
the central logic, which the bus narrowing did not touch, and it sets the
spine's width now.

Wider spines
------------

.. list-table::
   :header-rows: 1

   * - Spine
     - Placement
     - Reserve
     - Overflow
   * - 12.96 um
     - density 0.75
     - 10 / 10 / 10
     - 2,943
   * - 14.04 um
     - density 0.75
     - 10 / 10 / 10
     - 1,678
   * - 15.12 um
     - density 0.75
     - 10 / 10 / 10
     - 1,473
   * - 15.12 um
     - density 0.65, blockage 30 um east of B12
     - 10 / 10 / 10
     - 42
   * - 15.66 um
     - density 0.75
     - 10 / 10 / 10
     - 93
   * - 15.66 um
     - density 0.65, blockage 30 um east of B12
     - 10 / 10 / 10
     - 6 (M4 4, M6 2)
   * - 16.2 um
     - density 0.75
     - 10 / 10 / 10
     - 10 (M2 5, M4 5); detailed route clean
   * - 16.2 um
     - density 0.65, blockage 30 um east of B12
     - 10 / 10 / 10
     - 4
   * - 16.47 um
     - density 0.65, blockage 30 um east of B12
     - 10 / 10 / 10
     - 4
   * - 17.28 um
     - density 0.75
     - 10 / 10 / 10
     - 24

A wider spine packs the same central logic into a shorter stretch at the
same density, so the overflow falls slowly until the logic's own cut fits,
between 15.12 and 15.66 um. The few tracks left at 15.66 to 16.47 um lie in
single gcells inside the central logic and move with every change.

The layout used
---------------

The spine is 15.66 um, with density 0.65 and the blockage east of B12,
the narrowest run whose detailed route closed: 3,006 violations after the
first pass, none after the sixth. Global routing left 6 tracks, one over on 4 gcell
edges of M4 and 2 of M6, none short, inside the central logic at x = 264
to 271 um. The detailed route was started with them, against the rule of
starting only with no overflow, because no run at 15.66 um or wider ended
with none (4 to 24 tracks at 16.2 to 17.28 um), and the 16.2 um run with
10 tracks had closed clean. At global route the flow read setup met with
+62.4 ps and hold with +15.0 ps.

``make spine-cuts`` on this layout counts 237 nets at the middle of tile 0,
415 at B01, 357 at B12 and 255 at B23, against 712 at the middle in the
third attempt. A scan every 10 um finds the most, 609, inside the central
logic at x = 270 um, where the 15.66 um spine has about 790 horizontal
tracks with the reserve.

The die is 635.04 x 215.46 um = 136,826 um2, 1,714 um2 less than release
1.0 and 2,316 um2 more than the frozen outline. ``floorplan_spine`` and the
top's die-area goal stay pending with these figures.

Not run: detailed routing at 15.12 um (42 tracks of overflow), and a
restructured central logic, which is what the counts point to next: the
channel sets kept as slot words beside their lookups, so that their wiring
crosses fewer cuts.

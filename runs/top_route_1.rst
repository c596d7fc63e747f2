Top routing, first runs
=======================

The top was routed from its clock tree with the tile's routed abstract. Every
try was first judged at global route (overflow, the crowded places, wire
length) and only the promising ones were taken to detailed routing. With the
specified 11.88 um spine none of them closed; the top routes clean with a
spine of 22.95 um.

Demand across the spine
-----------------------

All top cells and all tile pins lie in the spine, so every connection runs
east or west along it. The spine offers 304 M2, 247 M4 and 185 M6 tracks
(736, less the supply rails and the two pairs of M6 straps). Nets whose pins
lie on both sides of a vertical cut through its middle, after placement:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets across x = 300 um
   * - logic of the scheduler, router and register file (broadcast buses,
       enables, read muxes), through repeaters
     - 362
   * - ``sample_out_data`` of tiles 0, 1, 4 and 5, to the output select near
       x = 370 um
     - 128
   * - ``config_rdata``, to the register file's read select
     - 80
   * - shift links of tiles 1 and 2, 5 and 6
     - 127
   * - registers of the channel enables (``processing``, ``acceptance``)
     - 93
   * - others
     - 129
   * - total
     - 919

That is 25% more than the spine's tracks before any local wiring. The plan's
own count of 446 bus wires already exceeded the 432 M4 and M6 tracks, which
is why it puts the read-back buses into the M6 bands over the SRAM rows. Those
bands offer about 575 free M6 tracks in each row of tiles, but the global
router does not take a detour of 110 um or more through them of its own
accord, even with the spine's M6 closed to those nets, and the repeaters that
placement put into every long net return each piece to the spine.

The first tile abstract also held 64 shift pins within 2.6 um (``shift_east_out``
and ``shift_west_in`` at x = 105.0 to 107.6 um), 90 um from the pins they join
on the next tile. The tile's later abstract spreads them over 11 um, at x =
110.9 to 121.8 um; the runs below from the flow run on use it.

Runs
----

.. list-table:: Overflow as gcell edges short of tracks on M2, M4 and M6
   :header-rows: 1

   * - Run
     - Global route
     - Wire (mm)
     - Detailed route, violations left
   * - placement timing-driven, density 0.55, 25% reserve
     - 34,329 / 30,191 / 29,017, stopped
     - 839
     -
   * - same, no reserve
     - 2,111 / 3,682 / 4,169
     - 762
     - 92,721, no progress
   * - same, 10% reserve
     - 20,119 / 18,694 / 18,310
     - 793
     -
   * - placement not timing-driven, 10% reserve
     - 8,803 / 10,613 / 7,704
     - 549
     -
   * - not timing-driven, density 0.75, 10% reserve
     - 7,637 / 8,465 / 7,263
     - 527
     -
   * - same, no reserve
     - 1,477 / 1,576 / 1,848
     - 519
     - 62,068
   * - long two-point nets through the bands (649 signals)
     - 1,970 / 2,435 / 1,727
     - 329 and 85 in the bands
     - 29,588
   * - flow run, new tile abstract, bands (714 signals)
     - 1,068 / 1,453 / 1,262
     - 289 and 106 in the bands
     - 25,540, then 29,027
   * - same, density 0.9
     -
     -
     - 22,197
   * - spine 17.28 um, bands
     - 0.2% of the die over capacity
     -
     - 3,470
   * - spine 22.95 um, no bands
     - 12 / 25 / 11
     - 376
     - 0

Timing-driven placement spread the logic along its critical paths: with it off
the wire fell by 31% and the slack after the tree was the same (+87 ps), with a
third fewer hold buffers. A density of 0.75 packs the logic between x = 200 and
440 um, which shortens the connections to all eight tiles.

The bands
---------

Long two-point connections now leave the spine. Before global routing, each
signal that runs from a cell or tile port through single repeaters to one
pin 60 um or more away loses its repeaters and gets a BUFx6f at its source and
one more in the spine for every 300 um of wire. These nets are kept out of the
global route and get guides of their own: up to M7 at each pin, down over the
tile beside the spine to a row of the M6 band over its SRAM row, along the band
and back. The detailed router follows them (714 signals, 106 mm in the bands).
This halved what detailed routing leaves,
but the middle of the spine, where the logic sits, still did not close, and
the extractor refuses a layout with shorts, so there is no final layout at
11.88 um.

With the spine at 22.95 um (die 635.04 x 222.75 um, made with
``make top-final SPINE_MAX_UM=23 BAND_MIN_SPAN_UM=1000``) global routing had 48
edges short and detailed routing ended clean. The final timing, extracted, at
both corners:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - clock tree
     - +75
     - +15
   * - global route
     - +13
     - +15
   * - final, extracted
     - +44.0
     - +11.0

The global route's repair added 9,035 buffers on nets into or over the tiles,
for edges that no limit asks for; they make up most of the 12,951 repair
buffers of the final netlist.

What would close the specified floorplan
----------------------------------------

- Tile pins: the shift ports at the tile's own ends rather than over its outer
  lanes, so that a link only crosses the channel, and every pin group spread
  over at least 0.2 um a pin.
- RTL: the output and read-back selects as a chain along the spine, each
  tile's data joining the chain beside its tile, so that 32 wires a row cross
  each cut instead of 32 for each tile beyond it (about 150 nets fewer at the
  middle).
- Otherwise a spine between 17.3 um (3,470 violations left with the bands) and
  23 um (clean), which changes the die height that the specification gives and
  the 12 um limit of the floorplan check.

Not done: antenna checks (ASAP7 has no antenna rules), metal fill, and a
detailed route of the bands with the final tile abstract at 17.28 um.

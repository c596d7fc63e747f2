Top routing, first runs
=======================

The top was routed from its clock tree with the tile's routed abstract. Every
try was first judged at global route (overflow, the crowded places, wire
length) and only the promising ones were taken to detailed routing. With the
specified 11.88 um spine none of them closed. The flow now builds a 21.6 um
spine, which routes clean; that makes the die 635.04 x 221.40 um instead of
211.68 um high and breaks the 12 um limit of the floorplan check, which the
specification's owner has to settle.

Demand across the spine
-----------------------

All top cells and all tile pins lie in the spine, so every connection runs
east or west along it. In 11.88 um the spine offers 304 M2, 247 M4 and 185 M6
tracks (736, less the supply rails and the two pairs of M6 straps). Nets whose
pins lie on both sides of a vertical cut through its middle, after placement:

.. list-table::
   :header-rows: 1

   * - Group
     - Nets across x = 300 um
   * - logic of the scheduler, router and register file (broadcast buses,
       enables, read selects), through repeaters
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
router took no detour of 110 um or more through them, even for nets kept to
M6 and M7 with the spine's M6 closed, and the repeaters that placement puts
into every long net bring each piece back to the spine.

The first tile abstract also held 64 shift pins within 2.6 um (``shift_east_out``
and ``shift_west_in`` at x = 105.0 to 107.6 um), 90 um from the pins they join
on the next tile. The tile's later abstract spreads them over 11 um, at x =
110.9 to 121.8 um; the runs from the flow run on use it.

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
   * - same, 10% reserve
     - 20,119 / 18,694 / 18,310
     - 793
     -
   * - same, no reserve
     - 2,111 / 3,682 / 4,169
     - 762
     - 92,721, no progress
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
     - 29,027; extraction refused the shorts
   * - bands with spread repeaters, no repair after global route
     -
     -
     - 5,733 (scratch), 28,588 (flow)
   * - spine 17.28 um, bands
     - 0.2% of the die over capacity
     -
     - 3,470
   * - spine 20.25 um, no bands
     - 2.2% of the die over capacity
     -
     - 29 after 22 rounds
   * - spine 21.6 um, no bands
     - 181 / 227 / 85
     - 384
     - 0
   * - spine 22.95 um, no bands
     - 12 / 25 / 11
     - 376
     - 0
   * - spine 22.95 um, bands
     -
     -
     - 4,654

Timing-driven placement spread the logic along its critical paths: with it off
the wire fell by 31% and the slack after the tree was the same (+87 ps), with a
third fewer hold buffers. A density of 0.75 packs the logic between x = 200 and
440 um, which shortens the connections to all eight tiles.

The bands
---------

The long two-point connections were taken out of the spine by script: each
signal that ran from a cell or tile port through single repeaters to pins 60 um
or more away lost its repeaters, got a BUFx6f at its source and one more in the
spine for every 300 um of wire, and was kept out of the global route. Guides of
its own took it up to M7 at each pin, down over the tile beside the spine to a
row of the M6 band over the SRAM row, clear of the tile's straps, along the band
and back. The detailed router followed them (up to 1,500 signals, 177 mm in the
bands). In a scratch run from one clock tree the violations fell to 5,733;
a run of the flow from a new placement with the tile's later abstract left
28,588. What was left sat where the band wires cross the tile edges and where
up to eight of them meet at one cell of the output select, and in a 22.95 um
spine, which routes clean without them, the bands left 4,654. They are not in
the flow.

The routed top
--------------

The flow builds the spine at 21.6 um, places without timing at a density of
0.75, keeps a 10% reserve in global routing and leaves out the flow's repair
after global routing, which put 9,035 buffers on nets into or over the tiles
for edges that no limit asks for. Setup and hold are repaired on the global
routes instead (899 hold buffers and resizing), and the routes of the nets that
changed are updated. The extracted timing below is the flow's own, at both
corners.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - Repair buffers
   * - 22.95 um, with the flow's repair after global routing
     - +44.0
     - +11.0
     - 22,148
     - 12,951
   * - 21.6 um, no repair after global routing
     - +3.1
     - +9.9
     - 12,617
     - 3,476
   * - 21.6 um, setup and hold repaired on the global routes (the flow)
     - +112.9
     - +14.7
     - 13,516
     - 4,375

What would close the specified floorplan
----------------------------------------

- Tile pins: the shift ports at the tile's own ends rather than over its outer
  lanes, so that a link only crosses the channel, and every pin group spread
  over at least 0.2 um a pin.
- RTL: the output and read-back selects as a chain along the spine, each
  tile's data joining the chain beside its tile, so that 32 wires a row cross
  each cut instead of 32 for each tile beyond it (about 150 nets fewer at the
  middle).

Not done: antenna checks (ASAP7 has no antenna rules) and metal fill.

Top clock tree, first run
=========================

The top was taken from its placement through the clock tree with the routed
tile's abstract and its slow and fast timing views. The tree builder was given
the L-flavour BUFx12f and BUFx8 cells that the tile's tree uses, so that the
two trees track over the corners, and a skew bound of 30 ps. Clock wires were
estimated on M5. After the tree the SDC was read again with the tree built,
so that the port budgets count from the mean arrival at the registers, and
setup and hold were repaired at the slow and fast corners with a hold margin
of 15 ps.

Tree
----

The tree came out as the plan asks without a hand-built trunk. ``clk``
enters at the west end of the spine and runs through three BUFx12f at x =
14, 146 and 259 um to the middle of the spine. There it splits west and east,
and two more levels reach the clock pins of a column of tiles, the lower and
upper tile of a column sharing one driver. The top's 2,077 registers on
``core_clk`` hang off the same tree. ``pclk`` got a tree of 16 buffers at the
west end for its 138 registers, with 1.1 ps of skew.

.. list-table:: Arrival at the clock pins, early and late mean, no derates
   :header-rows: 1

   * - Corner
     - Tile clock pins (ps)
     - Tiles' own tree, from their views (ps)
     - Tile registers (ps)
     - Top registers, mean (range) (ps)
   * - slow
     - 254 to 273
     - 292
     - 554
     - 561 (558 to 568)
   * - fast
     - 157 to 181
     - 170
     - 339
     - 346 (340 to 354)

The tile pins lie within 17 ps of each other, tiles 3 and 7 being the latest,
and the top's registers are 7 ps later than the tiles' own registers at both
corners, which is the latency match the plan asks for. The mean arrival at
the top's registers, 561 ps at the slow corner, is the insertion delay that
the chip has to balance.

Enables into the tiles' root gates
----------------------------------

The clock enable register of each tile, placed beside its clock pin, starts at
the top's register latency and must meet the setup of the tile's root gate,
whose clock comes straight from the pin. The eight paths met with room to
spare::

   u_tile_3/clock_enable (audio_tile)   1286.17  766.95  519.22 (MET)    slow
   u_tile_3/clock_enable (audio_tile)   1233.72  442.55  791.17 (MET)    fast

The worst of the eight had 516 ps of slack at the slow corner.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - placement, repaired
     - +103
     - 0
     -
     -
   * - clock tree, repaired
     - +74.9
     - 0
     - +15.0 (margin met)
     - 234

The worst setup paths after the tree start at ``m_axis_tready`` and end in the
sample router's output registers. Their launch counts from the reference
register's late latency (625 ps with the 5% derate) and their capture from the
early one (544 to 547 ps), so about 80 ps of every port path goes to the
derates on the long tree. That is the price of matching the tiles' insertion
delay.

Not checked here: the tree's skew and slew after routing, and hold against
the tiles at the fast corner with extracted wires; both wait for a routed top.

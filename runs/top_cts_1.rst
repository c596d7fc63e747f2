Top clock tree, first run
=========================

The top was taken from its placement through the clock tree with the routed
tile's abstract and its slow and fast timing views. The tree builder was given
the L-flavour BUFx12f and BUFx8 cells that the tile's tree uses, so that the
two trees track over the corners, and a skew bound of 30 ps. Clock wires were
estimated on M5. After the tree the SDC was read again with the tree built,
so that the port budgets count from the mean arrival at the registers, and
setup and hold were repaired at the slow and fast corners with a hold margin
of 15 ps. The figures below are from the routed top (21.6 um spine); the first
run in the 11.88 um spine built the same tree.

Tree
----

The tree came out as the plan asks without a hand-built trunk. ``clk``
enters at the west end of the spine and runs through three BUFx12f at x = 35,
164 and 296 um to the middle of the spine. There it splits west and east, and
two more levels reach the clock pins of a column of tiles, the lower and upper
tile of a column sharing one driver. The top's 2,077 registers on ``core_clk``
hang off the same tree (123 buffers in all). ``pclk`` got a tree of 12 buffers
at the west end for its 138 registers, with 1.1 ps of skew.

.. list-table:: Arrival after the tree, mean of early and late, no derates
   :header-rows: 1

   * - Corner
     - Tile clock pins (ps)
     - Tiles' own tree, from their views (ps)
     - Tile registers (ps)
     - Top registers, mean (range) (ps)
   * - slow
     - 317 to 325
     - 292
     - 613
     - 639 (636 to 644)
   * - fast
     - 195 to 208
     - 170
     - 371
     - 391 (383 to 401)

The tile pins lie within 9 ps of each other at the slow corner and 13 ps at
the fast one, and the top's registers are 20 to 26 ps later than the tiles'
own registers. In the 11.88 um spine the same tree put the top's registers
7 ps after the tiles' at both corners; the taller spine lengthens the branches
to the tile pins. The mean arrival at the top's registers is the insertion
delay that the chip has to balance: 603 ps at the slow corner by sign-off's
extraction.

Enables into the tiles' root gates
----------------------------------

The clock enable register of each tile, placed beside its clock pin, starts at
the top's register latency and must meet the setup of the tile's root gate,
whose clock comes straight from the pin. On the routed top all eight met with
room to spare::

   u_tile_1/clock_enable (audio_tile)   1290.30  781.34  508.96 (MET)    slow
   u_tile_5/clock_enable (audio_tile)   1221.43  453.06  768.37 (MET)    fast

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
     - +116
     - 0
     -
     -
   * - clock tree, repaired
     - +55.8
     - 0
     - +15.0 (margin met)
     - 333

The worst setup paths after the tree end at the output ports and in the sample
router's output registers. Their launch counts from the reference register's
late latency (681 ps with the 5% derate) and their capture from the early one
(597 ps), so about 80 ps of every port path goes to the derates on the long
tree. That is the price of matching the tiles' insertion delay.

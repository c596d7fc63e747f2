Tile clock tree, routing and final layout
=========================================

Three runs took the placed tile through the clock tree, global and detailed
routing, the final layout (GDS merged with empty fakeram cells) and the views.
Each was judged at global route before it was routed in detail. The clock tree
is built from the root gate at the clock pin with LVT ``BUFx12f`` and ``BUFx8``
cells, clock wires estimated on M5 and ``-max_skew 30``. The SRAM clock pins
are taken off the net while the tree is built and put back on the register
tree afterwards. The SDC is then read again with the tree built, and setup and
hold are repaired at the slow and fast corners with a hold margin of 15 ps.
Signals are routed on M1 to M6.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock pins
     - Hold buffers (tree, global route)
     - Overflow after repair
     - Router markers
     - Setup / hold (ps)
     - Clock slew (TT)
   * - 1
     - on the nearest register leaf net
     - 933, 325
     - 33
     - 5
     - +20.0 / +13.9
     - not run
   * - 2
     - as run 1, SRAMs apart
     - 986, 276
     - 41
     - 0
     - +20.6 / +14.0
     - 84.9 ps, 69 pins over 60
   * - 3
     - own buffer, fed ahead of the nearest leaf buffer
     - 885, 248
     - 32
     - 0
     - +18.2 / +14.1
     - 24.9 ps, none over

Setup and hold are the flow's figures on the extracted final layout, worst of
both corners. Global route left about 80 tracks of overflow before repair, all
at the mouths of the pin channels just above the SRAM row (tightest at 122, 42
um, 99% of what detailed routing can fill), and no area above 100%. The
detailed router cleared it in each run.

Run 1 ended with five router markers, all metal spacing between SRAMs that
follow each other without a channel::

   Metal Spacing  lane_slot[1] coefficient memory / microcode memory  (73.15, 2.16) - (73.17, 44.16) on M4
   Metal Spacing  lane_slot[1] state memory / lane_slot[2] coefficient memory  (104.75, 2.16) - (104.76, 44.16) on M1 to M4

The macros were placed on whole sites, which left their edge shapes 10 to
20 nm apart. A mirrored memory that follows another one now keeps a gap of the
row halo (0.216 um). Run 2 routed with no marker, and the floorplan check still
passed (50 of 50).

In run 2 the sign-off clocks check failed on clock-pin slew at the typical
corner::

   fail slew/func/TT: 84.934 ps (at most 60), lane_slot[2].u_lane.u_state_memory.bist_expected$_DFF_P_/CLK; 69 of 4369 pins over

The pins over the limit were the collar registers in the pin channels. Each
lane's two SRAM clock pins (25 fF each) and its eight collar registers hung on
one leaf buffer above the SRAM row, with a wire of about 40 um down the channel.
In run 3 each SRAM has a ``BUFx4f`` of its own at its clock pin, inside the
channel, fed from the net ahead of the leaf buffer so that the SRAM keeps the
registers' latency. Hold buffers fell by 129 and setup at global route was
+14.5 ps.

The tree of run 3 has a latency of 306 to 313 ps and 6.8 ps of skew by the tree
builder, and the timer puts the registers 58.9 ps apart with derates. The
timing views (slow, typical and fast) and the LEF are written from the final
layout, one corner a session.

Sign-off on the final DEF of run 3 with the checks slack, electrical, clocks,
placement and routing ended SIGNOFF PARTIAL, with all five passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - setup slack (SS)
     - 24.4 ps
     - 20.4 ps
   * - hold slack (FF)
     - 14.1 ps
     - 14.0 ps
   * - clock-pin slew (TT)
     - 84.9 ps
     - 24.9 ps
   * - clock skew
     - not read
     - 16.8 ps
   * - port register skew (SS)
     - 31.5 ps
     - 8.9 ps
   * - cell area
     - 4372.8 um2
     - 4376.7 um2
   * - router markers
     - 0
     - 0

The worst setup path of run 3 runs from the read data of the lane 0 state
memory into the multiplier (``u_state_memory.u_macro/rd_out[2]`` to
``u_multiplier.partial_low[26]``), and its SRAM delays are estimates from
typical views. The router's checker also lists 16 shapes among cells,
supplies and blockages (first a short on M6) that it does not count. Sign-off's
routing check passed, but these were not looked at further. Antenna, grid, IR,
DRC and LVS were not run.

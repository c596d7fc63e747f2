Top routing, fifth attempt at the 12 um spine
=============================================

The fourth attempt left the spine at 15.66 um. Its trace of the nets across
the central logic put most of them on the 256-bit channel sets and their
lookups, and this attempt tested that first. Every run below is at 11.88 um
(44 rows), density 0.65, the 30 um clearance east of the B12 link stretch and
a global-route reserve of 10% on M2 to M7. Overflow is the global router's
final figure in tracks, after the flow's setup and hold repair on the global
routes. The peak is the largest count of nets across a vertical cut, taken
every 10 um over the placed layout (nets with pins on both sides of the cut).

Cause
-----

.. list-table::
   :header-rows: 1

   * - Netlist
     - Placement of the 776 channel-set registers
     - Peak
     - Overflow
   * - release 1.1 RTL
     - placer free
     - 648 at x = 270 um
     - 3,824 (22 edges short)
   * - trial netlist, every set 24 bits wide (not a design)
     - placer free
     - 377 at x = 220 um
     - 4, on two M5 and M7 edges; none on M2, M4 and M6

Without the 256-bit sets the same top routes at 11.88 um. The sets and their
lookups (the router's 256-to-1 selection, the register file's eight read
words, the scheduler's slot occupancy and next-slot lane mask) are the cause,
about 270 of the nets at the central logic's densest cut.

Registers placed, lookups as synthesized
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Placement
     - Overflow
   * - in channel order along the central logic, x = 175 to 300 um
     - 4,667
   * - beside the tiles whose lanes they serve, along the whole spine
     - 16,107
   * - in channel order between B12 and B23, 12 rows
     - 3,850
   * - as above, 18 rows
     - 2,845

Placement alone does not help. Each flat lookup still gathers bits from all
256 channels, so wherever the registers stand, the lookup trees span them.

Column lookups
--------------

The RTL (commit 17722e5) keeps every register and moves the lookups into four
``channel_column`` modules, one for each column of tiles, which synthesis keeps
as modules. A netlist of it is equivalent to the RTL of release 1.1
(``make top-rtl-equivalence``), and the 16 locked top-level runs pass.

.. list-table::
   :header-rows: 1

   * - Lookups
     - Registers (rows used of the spine's 40)
     - Overflow
   * - one comparator a channel, results ORed at the top
     - placer free
     - 6,461
   * - as above
     - beside their tiles
     - 5,151
   * - slot and position selection, results ORed at the top
     - four blocks between B12 and B23, 18 rows in a row
     - 820
   * - as above
     - 24 rows in a row
     - 1,682
   * - as above
     - two blocks between B12 and B23 and two east of B23, 12 rows in a row
     - 6,214
   * - as above
     - four blocks between B12 and B23, 18 rows, every second row
     - 269
   * - as above
     - 12 rows, every third row
     - 172
   * - as above
     - 12 rows, every third row, clearance east of B12 cut to 5 um
     - 178
   * - chained from the east column to the west one
     - four blocks between B12 and B23, 12 rows, every third row
     - 753
   * - chained
     - two blocks between B12 and B23, two east of B23, 18 rows, every second
     - 2,706
   * - chained
     - four blocks east of B23, 18 rows, every second, 2 um apart
     - 212
   * - chained
     - as above, 6 um apart
     - 110
   * - chained
     - as above, 10 um apart
     - 11
   * - chained
     - as above, 14 um apart
     - 4, on two M5 and M7 edges; none on M2, M4 and M6

Packing the registers into neighbouring rows overflowed the gcells of the
blocks themselves (up to 133% of what detailed routing can fill), so the
registers stand in every second row. Between B12 and B23 the blocks shared
the spine with the traffic of tiles 2 and 6 and the nets to tiles 3 and 7.
East of B23 the spine carries least (about 125 nets), and the remaining
overflow lay at the west edge of the first block, where the wires from the
central logic fan out. With 14 um between the B23 link stretch and the first
block, and between the blocks, it is gone. The comparator lookups were 1,000
cells larger and were replaced by a selection on the channel's slot and lane
position.

The last layout is the design (commit cffb2ff): ``CHANNEL_SET_REGIONS =
EAST``, ``CHANNEL_SET_ROWS_PER_SET = 6``, ``CHANNEL_SET_ROW_STEP = 2``,
``CHANNEL_SET_GAP_UM = 14``.

The design's layout
-------------------

``make spine-cuts`` on the placed top:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Release 1.1 (15.66 um)
   * - middle of tile 0
     - 237
     - 237
   * - B01
     - 433
     - 416
   * - middle of tile 1
     - 369
     - 574 to 640 in the central logic
   * - B12 (middle of the die)
     - 440
     - 574
   * - middle of tile 2
     - 383
     -
   * - middle of the central logic (median of its cells, x = 421.8 um)
     - 383
     -
   * - B23
     - 468
     - 256
   * - middle of tile 3 (channel-set blocks)
     - 242
     -

The densest cut is B23 with 468 nets, where the shift links, the traffic of
tiles 3 and 7 and the channel-set nets meet, against 648 inside the central
logic with the release's RTL at this width. That is 108% of the 432 M4 and
M6 tracks and 79% of the about 590 horizontal tracks with M2 and the
reserve, so the aim of 80% of the M4 and M6 tracks alone is not met.
Global routing nevertheless ends with no overflow on
M2, M4 and M6::

   M2              417042        116151           27.85%             0 /  0 /  0
   M4              365100        143964           39.43%             0 /  0 /  0
   M6             1385481         84998            6.13%             0 /  0 /  0
   [INFO GRT-9038] Overflow: 4 tracks on 2 gcell edges, 2 edges short of tracks.

The two edges short of tracks are vertical, on M5 and M7 under the clock
pins of tiles 4 and 5, where a leaf net of the clock tree takes three tracks
of one or two, and stand in every run of this attempt, the 24-bit trial
included. Detailed routing ends with no violation after five
iterations (161 after the fourth). The flow's own timing is +84.1 ps setup
and +14.8 ps hold at global route and +144.7 ps and +12.6 ps after the
timing ECO, which leaves the port registers within -5.3 to +2.0 ps of their
mean at SS.

Checks of the change
--------------------

* ``make top-rtl-equivalence`` proves a netlist of the RTL at commit
  234a9ec equivalent to the RTL of release 1.1 (mode replace, ``scan_en``
  held at 0, the rule on clock and reset control off), with a checked
  certificate.

  It fails on two copies with a planted fault, with a difference at
  ``s_axis_tready``: the frame-start selection swapped in every column,
  and the live enable of one lane position inverted in the frame-start
  cycle (mutant 33 below). The log lines are under Equivalence include in
  Tool-specific files.

* The 16 locked top-level runs pass, and so does the tile's bench.
* The mutation run at the top catches enough mutants to pass, but the
  draw now holds a survivor in the new module, mutant 33: the live enable
  of column 1's lane position 3 (tile 5, lane 0) inverted in the
  frame-start cycle. No locked run sends a sample for channels 15, 39, ...,
  255 in the cycle of a frame pulse, so no run can see it. The locked bench
  cannot be changed; the equivalence check above fails on this mutant. The
  survivors 7 and 8 of release 1.1 remain.
* A partial sign-off of this layout (slack, clocks, electrical, placement,
  routing, parasitics, equivalence and structure) passes: setup +146.3 ps
  at SS, hold +12.4 ps at FF, port skew 4.7 ps, die 134,425.3 um2. Flat
  timing with release 1.1's tile is met (setup +31.2 ps at SS, hold +12.4 ps at FF), and so are
  the clock arrivals.

Not done
--------

The 776 registers are placed by name, so a change of their names in
synthesis stops the floorplan (the script counts them). Trials used the tile
views of release 1.1; the release run rebuilds the tile.

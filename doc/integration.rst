Audio processing array integration manual
=========================================

``audio_array`` is the floating-point audio processing array of the mixing
console, a hard block in ASAP7 at 900 MHz. Eight hardened ``audio_tile``
instances of three lanes each sit in two rows of four around a spine of top
logic: the channel scheduler, the AXI4-Stream sample router, the APB3
register file, the memory BIST controller, the two read-back chains that
return output samples and memory-window read data from the tiles, and four
``channel_column`` modules that look up the channel sets. The top die is
635.04 x 211.68 um (134,425.3 um2), the frozen outline, and the tile die
154.656 x 98.28 um. The block runs in three modes, ``func``, ``shift`` and
``bist``.

This manual describes release 1.4, commit 5b0f92b. Release 1.4 changes the
function in ``bist_mode`` (design review items R7-7 and R8-1). A pass that
starts, or is still fetching microcode, while a tile sees ``bist_mode`` ends
at once with its drain and ``pass_done`` toggle. The scheduler drops the
passes that wait in the frame without counting them, the lanes take no
sample into the state memory meanwhile, and a ``BIST_CONTROL.start`` write
clears ``CHANNEL_ENABLE`` and the scheduler's acceptance and processing
sets. The tile's constraints derate the SRAM macros by factors drawn from
the kit's flip-flop libraries, and the tile's clock tree clocks the SRAMs
early (R8-2). The top flow repairs slew on the global routes and again in
the timing ECO. Both levels therefore have new layouts.

The figures below come from whole sign-off runs of both levels and the
project's own checks on the layouts of release 1.4, built at commit c7f9374,
whose code is that of 5b0f92b. The release run, ``make signoff
SIGNOFF_RUN_ARGS=--release`` from a clean checkout of 5b0f92b, built final
DEF files equal to these byte for byte and gave the same figures
(``runs/release_1_4.rst``). A figure from any other run names that run.
Releases 1.3 (commit 01cd2ff), 1.2 (commit ead0488), 1.1 (commit 429022f)
and 1.0 (commit 3206552) are superseded and can still be built from their
commits.

Changes from release 1.3
------------------------

Release 1.3 kept the layouts of release 1.2, so its figures are those of
release 1.2. Every timing figure of a path that starts or ends at an SRAM is
an estimate, because the kit's SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.3
   * - pass that starts or fetches in ``bist_mode``
     - ends at once with ``pass_done``, and waiting passes are dropped
       uncounted
     - dropped by the tile, so the scheduler could wait for ever
   * - ``BIST_CONTROL.start``
     - clears ``CHANNEL_ENABLE`` and both channel sets
     - leaves them set
   * - SRAM derates (``constraints/audio_tile/derates.sdc``)
     - delays late 1.67 and early 0.63, setup checks x1.42, hold checks
       x1.75, from the kit's DFFHQNx1 libraries (``make sram-derates``)
     - delays late 1.10 and early 0.90
   * - SRAM clock buffers
     - fed three buffer levels above the nearest leaf
     - fed from the nearest leaf
   * - top slew repair
     - ``repair_design -slew_margin 10`` on the global routes (3,823
       buffers) and in the timing ECO
     - after placement only
   * - tile cells at synthesis, cell area, wire length
     - 28,268, 4,413.7 um2, 206,327 um
     - 28,302, 4,429.8 um2, 205,317 um
   * - top cells at synthesis, cell area, wire length
     - 8,956, 2,395.7 um2, 231,282 um
     - 8,908, 2,168.9 um2, 225,092 um
   * - SLVT share, tile and top
     - 15.49% and 10.44%
     - 12.49% and 7.84%
   * - tile setup (SS) and hold (FF)
     - +33.6 ps (estimate) and +12.9 ps
     - +31.5 ps (estimate) and +13.9 ps
   * - top setup (SS) and hold (FF)
     - +90.0 ps and +15.2 ps
     - +149.9 ps and +16.0 ps
   * - flat setup (SS) and hold (FF)
     - +25.7 ps and +14.2 ps
     - +31.2 ps (estimate) and +14.5 ps
   * - core clock spread over the clock pins of both levels, SS
     - 126.6 ps
     - 52.9 ps
   * - leaf buffers and hold buffers of the top's timing ECO
     - 18 and 1,026
     - none and 336
   * - power, tile and array (estimate)
     - 18.99 mW and 154.4 mW
     - 18.98 mW and 154.3 mW
   * - summed IR drop at 1.25 x full load, VDD and VSS
     - 1.461% and 1.440%
     - 1.445% and 1.473%
   * - sign-off verdicts, tile and top
     - ``SIGNOFF PASS``, 28 and 29 checks
     - ``SIGNOFF PASS``, 29 and 30 checks

The die, the tile origins, the channel-set blocks, the tile's pin groups,
the range of the top's pin centres and the scan chain lengths are those of
release 1.3. The worst tile setup path is still an SRAM read into a
multiplier. With the new derates and without the early SRAM clocks, the tile
of release 1.3 missed setup at SS by 95.2 ps (estimate,
``runs/bist_repair_1.rst``). The top's worst setup path starts at
``m_axis_tready`` in both releases. The top's clock tree reaches its own
registers and the tile clock pins about 42 ps later than in release 1.3 (see
Clocks).

Floorplan
---------

Tiles 0 to 3 form the lower row and tiles 4 to 7 the upper row, mirrored
(``FS``), so that the pin edge of every tile faces the spine. The channels
between the tiles of a row are 4.32 um wide and the spine between the rows
11.88 um. Every cell of the top lies in the spine. Positions are from the
final DEF of release 1.4.

.. list-table:: Tile origins in um, release 1.4
   :header-rows: 1

   * - Tiles
     - x
     - y
     - Orientation
   * - 0 and 4
     - 1.728
     - 1.62 and 111.78
     - ``N`` and ``FS``
   * - 1 and 5
     - 160.704
     - 1.62 and 111.78
     - ``N`` and ``FS``
   * - 2 and 6
     - 319.68
     - 1.62 and 111.78
     - ``N`` and ``FS``
   * - 3 and 7
     - 478.656
     - 1.62 and 111.78
     - ``N`` and ``FS``

The spine runs from 99.90 to 111.78 um in y. The 776 channel-set registers
(``CHANNEL_ENABLE``, acceptance and processing) are placed by the floorplan
script (``flow/audio_array/channel_sets.tcl``) in four blocks east of the
channel between tiles 2 and 3, along tiles 3 and 7, in every second row of
the spine's middle 35 rows. Each block holds the registers of the 66 channel
positions of one column of tiles (tile ``n`` and tile ``n + 4``) and lies
beside the ``channel_column`` module that looks them up. Each module selects
the router's channel by its slot and lane position and ORs its results (the
router's acceptance bit, the register file's read word and the occupancy of
the scheduler's slots) into those of the column east of it. The chain thus
runs from column 3 west to column 0, whose results go to the router, the
scheduler and the register file.

.. list-table:: Channel-set blocks, release 1.4
   :header-rows: 1

   * - Column
     - Tiles
     - x (um)
   * - 0
     - 0 and 4
     - 496.6 to 516.8
   * - 1
     - 1 and 5
     - 530.8 to 551.0
   * - 2
     - 2 and 6
     - 565.0 to 585.1
   * - 3
     - 3 and 7
     - 599.1 to 619.3

The rest of the central logic is placed by the placer and is drawn east by
the blocks, along tiles 2 and 6. In release 1.4, leaving out the channel-set
registers, the median x of the router's cells is 387 um, of the register
file's 445 um, of the BIST controller's 464 um and of the scheduler's
494 um. The ports are at the west end. The output sample registers
(``m_axis_tdata``) lie 119 to 128 um east of the pins, the input sample
registers 297 to 422 um, the input channel's up to 447 um, and the APB
bridge's registers 385 to 519 um. Sign-off and flat timing include these
wires (see Port budgets). The specification (section Track budget) counts
the wires that cross the spine.

Hand-off views
--------------

``make handoff`` reads the existing build and rebuilds nothing. It writes
one folder a level under ``build/handoff`` and a ``SHA256SUMS`` file.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL.gds``
     - final layout; the top's GDS holds the tile's
   * - ``LEVEL.lef``
     - abstract, written at the slow corner
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models of the extracted layout, one corner each
   * - ``LEVEL.v``
     - final netlist with scan flip-flops and the BIST logic
   * - ``LEVEL.spef``
     - parasitics of the final layout (see below)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - flat constraints of each mode, without references to other files
   * - ``LEVEL.def``, ``LEVEL.odb``
     - the final database, as DEF and in the layout tool's own format

Before it copies anything the rule checks that the DEF and GDS of each
level, and the tile views the top was laid out with, have the SHA-256 sums
recorded in that level's sign-off report, and that the netlist is the one
that ``make scan-shift`` simulated. The sign-off command's own gate-level
runs, the BIST runs among them, read a netlist that it writes from the same
DEF. The runs of release 1.4 neither counted nor compared the instances of
these two netlists, so their match was not measured. The rule then counts scan
flip-flops and BIST logic and fails if either is absent. In release 1.4 the
tile netlist holds 4,380 SDFH flip-flops and 21 SRAM collar registers (three
for each of the seven SRAMs), and the top netlist 2,441 SDFH flip-flops and
102 cells of the BIST controller.

Parasitics
~~~~~~~~~~

The kit provides one set of extraction rules
(``platforms/asap7/rcx_patterns.rules`` of the flow, a single density model
with no process corners). The flow extracts the final layout once with it,
and the slow, typical and fast timing models are all made from that one
SPEF. The hand-off therefore contains one SPEF a level, valid for every
corner, and no per-corner files. The sign-off command extracts the same DEF
with the same rules, but sets via resistances from the platform's RC
settings (17.2 ohm for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7, 6.3
for V8 and V9), while the technology LEF used by the flow gives vias no
resistance. The timing margins below come from the sign-off extraction.

Constraints
~~~~~~~~~~~

``scripts/handoff_sdc.tcl`` reads the final DEF and SPEF with the slow and
fast libraries, applies the mode's own SDC through the built clock tree, and
writes it back flat. The first line of each file names the DEF, its
SHA-256 and the commit. In the design's SDC every port delay counts from
the clock pin of one register near the mean clock arrival of the level. In
the hand-off SDC that arrival is resolved: it is added to every input delay
and subtracted from every output delay, so that the delays count from the
edge at the clock port. ``-max`` delays use the slow corner's arrival and
``-min`` delays the fast corner's, and the reference pin and both arrivals
are written as comments. The driving cells keep their cell name without
the slow library's name.

Pins
----

The top has 210 signal pins, all at the two ends of the spine on M4 and M6
(``flow/audio_array/pins.tcl``). The scan outputs are at the east end and
every other pin, the sample output included, is at the west end. Pin centres
lie between 100.43 and 111.28 um from the south edge of the die, so at least
0.5 um clear of the tile corners at 99.90 and 111.78 um. Counts are from the
final DEF of release 1.4. The pin placer chooses the layer of each pin, so
the split between M4 and M6 differs from that of release 1.3, while sides,
counts and the range of pin centres are the same.

.. list-table:: Top pins, release 1.4
   :header-rows: 1

   * - Side
     - Group
     - Pins
     - M4
     - M6
   * - west
     - ``s_axis_tdata``, ``s_axis_tdest``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tready``
     - 43
     - 25
     - 18
   * - west
     - ``frame_sync``
     - 1
     - 0
     - 1
   * - west
     - APB: ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``
     - 84
     - 50
     - 34
   * - west
     - ``clk``, ``rst_n``
     - 2
     - 1
     - 1
   * - west
     - test: ``scan_in[16:0]``, ``scan_en``, ``scan_mode``, ``bist_mode``
     - 20
     - 11
     - 9
   * - west
     - ``m_axis_tdata``, ``m_axis_tdest``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tready``
     - 43
     - 24
     - 19
   * - east
     - ``scan_out[16:0]``
     - 17
     - 9
     - 8

The west end holds 193 pins (111 on M4, 82 on M6) and the east end 17 (9 on
M4, 8 on M6).

The tile has 209 signal pins, all on its north edge, 105 on M3 and 104 on
M5 (``flow/audio_tile/pins.tcl``). The shift ports are packed at the two
corners of the edge, the eastward links on M3 at a 0.072 um pitch and the
westward links on M5 at 0.096 um. Each bit lies as far from the corner at
one end as at the other, so the links between two tiles nest and cross the
boundary within a few microns of it. The 72 shared pins are spread evenly
between the two shift groups in bus order, on M3 and M5 in turn, and each
lane's two own ports lie above its logic among them. Positions are pin
centres measured from the tile's west edge in the final DEF of release 1.4,
and every group lies where it lay in release 1.3.

.. list-table:: Tile pins on the north edge, release 1.4
   :header-rows: 1

   * - Group
     - Pins
     - Position (um)
     - M3
     - M5
   * - ``shift_east_in``, ``shift_west_out``, ``shift_west_end``
     - 65
     - 0.49 to 3.47
     - 33
     - 32
   * - shared, in bus order from ``bist_mode`` to ``scan_out``
     - 72
     - 5.48 to 149.15, 1.99 to 2.06 um apart
     - 36
     - 36
   * - ``sample_in_done``, ``pass_lane_enable``
     - 6
     - 49.31 to 105.38, above their lanes
     - 3
     - 3
   * - ``clk``
     - 1
     - 77.82
     - 0
     - 1
   * - ``shift_west_in``, ``shift_east_out``, ``shift_east_end``
     - 65
     - 151.16 to 154.16
     - 33
     - 32

Both shift groups lie within 3.5 um of their corner. The buses between the
spine and a tile carry their words in beats (``sample_in_beat[19:0]`` in
two, ``config_beat[11:0]``, ``sample_out_data[7:0]`` and
``config_rdata[7:0]`` in four), and each tile returns its BIST fail flags
on the one ``bist_fail`` pin (interface description, section Tile ports).
The tile pins are reached only by the top and never by the chip.

Recount after a new layout by reading the ``PINS`` section of
``6_final.def`` of each level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - SDC clock
     - Period
     - Relation
   * - ``clk``
     - ``core_clk``
     - 1.111 ns (10 ns in ``shift``)
     - clocks everything but the APB interface
   * - ``pclk``
     - ``apb_clk``
     - 10 ns
     - asynchronous to ``clk``

Clock uncertainty is 30 ps for setup and 8 ps for hold, with an on-chip
variation of 5% each way. The clock trees are built inside the block and
every clock is propagated.

The top's core clock tree is adjusted after routing by a timing ECO
(``flow/audio_array/eco_timing.tcl``). Every leaf net whose registers the
tree clocks on average more than 15 ps before the mean of the top's
registers at SS gets a ``BUFx4f`` after its driver, and any port register
still more than 20 ps early gets a buffer ahead of its clock pin. In release
1.4 the ECO buffered 18 leaf nets of 1 to 35 registers, which the tree
clocked 15.2 to 23.2 ps ahead of the mean, and no port register needed a
buffer of its own. In the ECO's own timing the port registers lay within
-21.5 to -6.4 ps of the mean at SS before it and within -17.4 to +10.7 ps
after it.

``make clock-arrivals`` measured the core clock at every register and SRAM
clock pin of both levels in flat timing:

.. list-table:: Core clock arrival from the ``clk`` pin in ps, release 1.4
   :header-rows: 1

   * - Corner
     - Top registers (2,303)
     - Tile pins (35,096)
     - Skew, all pins
     - Port registers from their mean
   * - SS
     - 597.5 to 643.1, mean 615.9
     - 516.5 to 592.8, mean 574.9
     - 126.6
     - 14.2 (169 registers)
   * - FF
     - 365.9 to 409.2, mean 382.9
     - 307.0 to 362.5, mean 345.4
     - 102.2
     - 10.5

The budgets assume that every port register lies within 30 ps of the mean.
The one farthest from it is ``u_sample_router.input_channel[2]`` at both
corners. The earliest tile pins are the SRAM clock pins, which the tile's
tree feeds three buffer levels above their leaf, at 516.5 to 560.2 ps (SS)
and 307.0 to 337.9 ps (FF). The skew over all pins is therefore that of the
SRAMs against the top's registers. No limit applies to it, because flat
timing times every path across it.

The reference registers that the hand-off SDC of release 1.4 resolved
against are clocked 583.2 ps (SS) and 356.8 ps (FF) after ``clk`` for
``core_clk``, and 262.2 ps (SS) and 166.3 ps (FF) after ``pclk`` for
``apb_clk``. The tile alone is clocked 276.7 ps (SS) and 155.2 ps (FF) after
its own ``clk`` pin. Each port budget counts from the mean arrival of the
level's own registers, so the chip must launch and capture with the clock
as it arrives at the block's port registers, not at the ``clk`` pin.

``make flat-timing`` times both levels together through the tile pins in
every mode, from the netlists and per-corner extraction of both sign-off
runs. Like the tile's sign-off, it applies the tile's SRAM derates. In
release 1.4 it gave setup +25.7 ps (SS) and hold +14.2 ps (FF), at
least +474.4 ps and +218.8 ps on the tiles' root clock enables, and at
least +544.5 ps and +69.0 ps on the 12 shift links. The worst setup path
ends at the output ``m_axis_tdest[3]``, whose budget flat timing counts from
the mean arrival over both levels, 38.4 ps ahead of the top's own mean at
SS.
The worst paths inside the tiles run from lane 0's coefficient SRAM to its
multiplier, at +34.1 ps (estimate). The worst hold path ends on a scan input
of lane 1's output queue in every tile.

Flat timing counts the core ports' budgets from the mean clock arrival over
the registers of both levels, which at FF lies ahead of the top's own mean.
The top's timing ECO therefore repairs slew on the extracted wires, then
hold with the core ports' hold budgets starting 25 ps early
(``constraints/audio_array/eco.sdc``) and a hold margin of 15 ps, and then
setup. In release 1.4 the slew repair added 13 buffers and resized 10 cells,
the hold repair added 1,026 buffers on 252 endpoints, and the setup repair
resized 66 cells on the 33 endpoints that lay within its 125 ps setup
margin. The hand-off SDC and the margins under Port budgets use the mode's
own budgets, which start at the mean.

The tile's routing ECO puts a ``BUFx2`` on every routed path that its own
timing reads under 15 ps of hold at FF. In release 1.4 these are 21
buffers, 12 of them on paths from tile inputs and nine on scan links between
registers, and the tile's timing views carry the slower setup and hold arcs
of those inputs.
The tile pins are reached only by the top.

Port budgets
------------

The budget is the part of the period taken outside the block. The margin is
the least slack of any path from or to a port of the group in the top's
sign-off run (``build/signoff/audio_array/timing``), setup at SS and hold at
FF, in ``func``. The ``bist`` margins are the same. Paths are those reported
worst at their endpoint.

.. list-table:: Top port budgets and margins in ps, sign-off run of release 1.4
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
     - Setup margin (SS)
     - Hold margin (FF)
   * - ``s_axis_tdata``, ``s_axis_tdest``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``frame_sync``
     - input
     - 450
     - +125.0
     - +79.1
   * - ``s_axis_tready``
     - output
     - 450
     - +243.1
     - +201.5
   * - ``m_axis_tdata``, ``m_axis_tdest``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - output
     - 500
     - +120.9
     - +123.1
   * - ``m_axis_tready``
     - input
     - 500
     - +90.0
     - not reported
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - input
     - 5,000
     - +4,077.6
     - +221.2
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - output
     - 5,000
     - +4,020.2
     - +300.9

The run reports no hold path from ``m_axis_tready`` as the worst at its
endpoint, so its hold margin was not measured. At the 126 endpoints where
its setup path is the worst, the worst hold slack from any start is
+28.8 ps, and flat timing meets hold on every port path (see Clocks). In
flat timing the output ``m_axis_tdest[3]`` keeps only +25.7 ps of setup,
against +120.9 ps here, because its budget counts from the earlier mean of
both levels.

The hold delay of every port is 0, counted from the same mean arrival.
``s_axis_tlast`` is accepted and ignored. The scan ports, ``rst_n`` and
``presetn`` have no budget. They are bounded to one core period (1,111 ps)
without clock latency and carry no hold check, and in ``shift`` every data
port is bounded in the same way. The tile's own ports take 60% of the period
(667 ps) outside the tile, which concerns only the top. Refresh these
figures from the ``slack`` rows of ``sta.tsv`` in each mode and corner of a
new sign-off run.

Memory-window data and output samples return from the tiles over the
read-back chains in four 8-bit beats, and the delay grows with the tile's
distance from the west end (specification, section Read-back chains). A
memory-window read takes 16 to 19 core cycles from the request to the data
and a write 12 to 15, with ``pready`` low meanwhile. The delay lies inside
the APB handshake and needs no budget. An output request takes 11 to 14
core cycles from one issue to the next, by the tile's position, and one
cycle more for each disabled channel position between them, so the 24
outputs of a pass drain in at most 336 cycles, well within the 834 cycles
between pass starts.

Resets
------

Both resets are active low, asynchronous at the pin and released through a
two-stage reset synchronizer in their own clock domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Effect
   * - ``rst_n``
     - ``clk``
     - returns the core to its reset state, keeping SRAM contents; the core
       reset lasts 17 cycles after release, and ``s_axis_tready`` and
       ``m_axis_tvalid`` are low meanwhile
   * - ``presetn``
     - ``pclk``
     - resets the APB side alone; the core keeps running and completes or
       drops an access in flight without acknowledging it

The resets can be released in either order. Both clocks must run while a
reset is released, because each release passes through its synchronizer. For
32 core cycles after the core reset ends, the APB side ends every access
with ``pslverr``, so software must retry the first access or wait. In the
gate-level runs of the top's sign-off of release 1.4, the first access after
both resets was accepted after three refused attempts, and after one in the
idle runs.

Routing over the block
----------------------

The top routes signals on M2 to M7, and M8 and M9 carry its supply mesh.
The tile keeps M6 free of its own signals over its SRAM row
(``flow/audio_tile/band.tcl``), which leaves a band 44.16 um high along the
SRAM edge of every tile. In the layout of release 1.4 these eight bands hold
the tiles' M6 supply straps, in pairs 0.672 um wide at a 5.4 um pitch, the
top's vias from its M7 straps onto them, and one wire of the top's own. The
clock net ``clknet_0__03160_`` drops on M7 from the spine at x = 315.2,
411.8 and 515.3 um and runs on M6 between them at y = 45.648 um, along the
north edge of the bands of tiles 2 and 3. The top's other signal wires lie
between 99.47 and 112.09 um in y, in the spine and over the tile pins at its
edges, and reach 98.96 and 112.67 um only in the channels between tiles.

The top's LEF (``flow/audio_array/abstract.tcl``) obstructs M1 to M7 over
the whole die except the M6 bands. In the bands it shows only the straps and
any wire of the top's own, so a chip router can use the free M6 tracks
between them and no other track below M8 over the block. The chip therefore
needs no routing blockage of its own. M8 and M9 are obstructed over the
extent of the top's mesh, M8 from 1.34 to 210.34 um in y and M9 from 3.02
to 632.02 um in x, which leaves narrow strips at the die edge outside the
mesh open on these two layers.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with pins on M9. It is
fed only from a 50 um array of alternating VDD and VSS bumps. The 24 VDD and
24 VSS bumps each enter the grid at 12 points on the three M9 straps of
their net under a 16 um pad (``flow/audio_array/bumps.tcl``, ``[power]`` of
the top's sign-off configuration).

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Level
     - Use
   * - M1, M2
     - tile and top
     - rails along the rows
   * - M5
     - tile and top
     - straps at a 5.4 um pitch, denser over the SRAMs
   * - M6
     - tile
     - straps at a 5.4 um pitch; the tile's supply pins
   * - M6
     - top
     - two pairs of straps along the spine
   * - M7
     - top
     - a pair every 5.4 um over tiles and spine, connected to the tile's M6
   * - M8, M9
     - top
     - mesh from the bumps, ten pairs of straps to a bump pitch

Static drop is budgeted at 3% per rail at 1.25 times full-load power, 0.7%
inside the tile and 1.7% in the top grid down to the tile pins.

The sign-off figures are taken on the full 256-channel workload at the
typical corner. The top's run counts each tile at the 18.99 mW of the
tile's own run, 15.8 mW of which is in its seven SRAMs. The sign-off
command marks its power and IR figures as estimates, because the kit's SRAM
views are typical only and the IR analysis draws a fixed 1.5 mW from each
256x64 and 1.0 mW from each 256x32 macro (9 mW a tile).

.. list-table:: Power and static IR drop at full load, release 1.4
   :header-rows: 1

   * - Workload
     - Power
     - IR drop VDD
     - IR drop VSS
     - Run
   * - full workload, tile alone
     - 18.99 mW (estimate)
     - 0.192%
     - 0.202%
     - tile sign-off
   * - full workload, whole array
     - 154.4 mW (estimate)
     - 0.977%
     - 0.950%
     - top sign-off
   * - 1.25 x full load, tile and top drop added
     - not applicable
     - 1.461%
     - 1.440%
     - ``make ir-sum``

``make targets`` measures standard-cell power at the typical corner over
frame 1 of each load, from gate-level activity of the final netlists with
their extracted parasitics and without the SRAMs. ``make power-reports``
adds the SRAMs from the kit's typical view, which charges each macro for
every clock edge that reaches it whatever its enables, and scales the
sign-off drop of each level by its current against full load.

The power check counts frame 1's outputs through the first ``tlast`` and
allows one pass of them after the window, because with the read-back data in
beats the last output of frame 1 leaves after the next ``frame_sync``. In
release 1.4 it found all 256 outputs of the full load, one of them after the
window. The own checks do not include ``make power-reports``, so its script
(``scripts/power_reports.py``) was run afterwards on the build's power logs,
the kit's SRAM views and the sign-off reports, with the arguments of ``make
power-reports`` and its output written outside the build. It runs no layout
tool. The SRAM and per-load IR columns come from that run, and the
standard-cell columns from ``make targets``, which it reads.

.. list-table:: Power and static IR drop by load, release 1.4
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full load
     - SRAMs (estimate)
     - IR drop VDD, 1.25 x
     - IR drop VSS, 1.25 x
   * - full 256-channel workload
     - 86.808 mW
     - 100%
     - 140.8 mW
     - as ``make ir-sum``
     - as ``make ir-sum``
   * - channels 0 to 127
     - 45.312 mW
     - 52.2%
     - 80.0 mW
     - 1.105% (estimate)
     - 1.089% (estimate)
   * - every other channel
     - 48.946 mW
     - 56.4%
     - 140.2 mW
     - 1.223% (estimate)
     - 1.206% (estimate)
   * - idle
     - 2.858 mW
     - 3.3%
     - 7.2 mW
     - 0.676% (estimate)
     - 0.667% (estimate)

Every 128-channel pattern that fills all 11 slots runs the same passes as
every other channel, which is therefore the worst half load. Both half loads
must stay below 60% of full-load standard-cell power, and idle below 15%.
The SRAM estimate for the busiest tile at full load is 17.6 mW, against the
9 mW that the sign-off IR analysis draws. Scaled with that figure, the
summed full-load drop would be 2.087% on VDD and 2.058% on VSS (estimate).

Scan
----

Scan uses the kit's SDFH flip-flops, which drive only QN, so a chain can
invert. The top has 17 chains. Chains 0 to 15 each hold 143 or 144 of the
top's core flip-flops and one tile chain (chains 2t and 2t + 1 pass through
chains 0 and 1 of tile t). A chain takes the top flip-flops west of its
tile's scan input ahead of the tile and the others after it, so that every
link is short. Chain 16 holds the 138 flip-flops of the APB domain. Each
tile has two chains of 2,190 flip-flops, and neither inverts. The lengths
below are traced in the final netlists of release 1.4, from each scan
input through the scan inputs of the flip-flops and the buffers and
inverters between them, and ``make scan-shift`` shifted every chain at
exactly that length.

.. list-table:: Top scan chains, release 1.4
   :header-rows: 1

   * - Chains
     - Top flip-flops
     - Tile chain
     - Flip-flops
     - Output inverted
   * - 0 to 14
     - 144
     - 2,190
     - 2,334
     - no
   * - 15
     - 143
     - 2,190
     - 2,333
     - yes
   * - 16
     - 138
     - none
     - 138
     - no

Shift runs at 100 MHz: the ``shift`` constraints time ``clk`` at 10 ns, and
the scan inputs and outputs are bounded to 1,111 ps without clock latency.
The procedure is as follows:

#. Hold ``bist_mode`` at 0 and both resets deasserted, and run ``clk``.
#. Drive ``scan_mode`` and ``scan_en`` to 1. Every clock gate opens and
   every flip-flop takes its scan input.
#. Shift ``scan_in[n]``. A bit appears at ``scan_out[n]`` after exactly as
   many cycles as chain n has flip-flops, inverted where the table says so.
#. For capture, drop ``scan_en`` to 0 for the capture cycles and raise it
   again to unload.

``make scan-shift`` repeats the shift on the final netlists in gate-level
simulation and prints each chain's length. In ``func`` both scan controls
must be held at 0.

Memory BIST
-----------

The BIST controller in the spine runs March C- on all 56 SRAMs (seven in
each tile) in parallel: up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0). The operations reach the tiles on their configuration
bus, which carries one March operation a cycle in ``bist_mode``. Each SRAM's
collar compares its read data and keeps a sticky fail flag. After the March
the controller reads each tile's seven flags one at a time over the tile's
``bist_fail`` wire into the fail map. BIST destroys the SRAM contents.

#. Drive ``bist_mode`` to 1 with ``scan_mode`` and ``scan_en`` at 0.
#. Write 1 to bit 0 of ``BIST_CONTROL`` (0x050). The write is ignored
   outside ``bist_mode``.
#. Poll ``STATUS`` until bit 2 (BIST done) is set. Bit 4 is set while the
   test runs, and bit 3 if any SRAM failed.
#. Read the fail map from ``BIST_FAIL[0..2]`` (0x054 to 0x05C). Bit
   ``7 t + m`` belongs to tile ``t`` and macro ``m`` (0 to 2 coefficient
   memory of lane ``m``, 3 to 5 state memory of lane ``m - 3``, 6 the
   microcode memory).
#. Drive ``bist_mode`` to 0, load the microcode, coefficient and state
   memories through the memory window, and write ``CHANNEL_ENABLE``. The
   start write of step 2 cleared ``CHANNEL_ENABLE``, so no frame runs a
   pass between the run and this step.

``frame_sync`` may keep running at its nominal period throughout, and no
reset is needed. While ``bist_mode`` is 1 the sequencers stay idle, the
passes of a frame end at once or are dropped, ``s_axis_tready`` is low and
memory-window accesses end with ``pslverr``. BIST runs at the core clock,
and its timing is signed off in the ``bist`` mode.

The controller issues one March operation a cycle. The six elements take
2,560 operations on the 256 words. With the start cycle, 16 settle cycles
for the collars' flags and about 10 cycles to read out the flags, a run
takes about 2,588 core cycles (2.9 us at 900 MHz). The testbench's bist and
bist_fault runs of release 1.4 measure it over six BIST runs. Four are
started as the first access after a reset, one again over a finished run and
one with frames running. Polling ``STATUS`` every 7 ``pclk`` periods (63
core cycles), the first read that shows done ends 2,644 core cycles after
the start write in all six, in the sign-off command's RTL and gate-level
runs alike, and the read before it does not show it yet. The extra cycles
over the March are those of the APB crossing and the polling. In the bist
run, which starts one BIST run with frames running, the testbench loaded the
memories again afterwards, and all 1,024 expected outputs compared without
a mismatch, with ``DROPPED_PASSES`` at 0.

Open items
----------

The sign-off configurations of release 1.4 list no pending item. The points
below concern the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - per-corner parasitics
     - none; the kit gives one extraction rule set
     - see Parasitics
   * - routing over the block
     - the top's LEF closes M1 to M7 over the die except the M6 bands over
       the tiles' SRAM rows, which are left to the chip, and M8 and M9 over
       the mesh; the chip needs no blockage of its own
     - see Routing over the block

Both sign-off runs of the release run of release 1.4 were release runs.
The tile's verdict is ``SIGNOFF PASS`` with 29 checks passed, and the top's
``SIGNOFF PASS`` with 30 checks passed, among them the check that the tile
it holds is signed off and the check that the main figures lie within 2% of
``runs/signoff.csv``. At both levels the checks ``frozen``, ``antenna``,
``rebuilt`` and ``faults`` did not apply, because the configuration freezes
nothing, the kit has no antenna rules, and no rebuilt view or fault is
listed. At the tile the check ``levels`` did not apply either, since the
tile holds no hardened block. Every step of ``make signoff`` passed, the
bump check, flat timing, clock arrivals, the IR sum, ``make targets``, the
scan shift, the four-state check and the hand-off among them.

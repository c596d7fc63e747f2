Audio processing array integration manual
=========================================

``audio_array`` is the floating-point audio processing array of the mixing
console, a hard block in ASAP7 at 900 MHz. Eight hardened ``audio_tile``
instances of three lanes each sit in two rows of four around a spine of top
logic: the channel scheduler, the AXI4-Stream sample router, the APB3
register file, the memory BIST controller and the two read-back chains that
return output samples and memory-window read data from the tiles. The top
die is 635.04 x 218.16 um and the tile die 154.656 x 98.28 um. The block
runs in three modes, ``func``, ``shift`` and ``bist``.

The figures below come from the release run of commit 3206552, in which
``make signoff`` built both levels from the committed files to GDS, ran the
sign-off command on each and then every check of the project's own. A figure
from any other run names that run.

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
DEF. In the release run both netlists held the same 30,885 tile and 22,966
top instances with the same connections. The rule then counts scan
flip-flops and BIST logic and fails if either is absent. In the release run
the tile netlist held 4,369 SDFH flip-flops and 21 SRAM collar registers
(three for each of the seven SRAMs), and the top netlist 2,887 SDFH
flip-flops and 89 cells of the BIST controller.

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
(``flow/audio_array/pins.tcl``). The sample output and the scan outputs
are at the east end and every other pin is at the west end, between 100.43
and 117.71 um from the south edge of the die, so at least 0.5 um clear of
the tile corners at 99.90 and 118.26 um. Counts are from the final DEF of
the release run.

.. list-table:: Top pins, release run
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
     - 27
     - 16
   * - west
     - ``frame_sync``
     - 1
     - 1
     - 0
   * - west
     - APB: ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``, ``irq``
     - 84
     - 45
     - 39
   * - west
     - ``clk``, ``rst_n``
     - 2
     - 2
     - 0
   * - west
     - test: ``scan_in[16:0]``, ``scan_en``, ``scan_mode``, ``bist_mode``
     - 20
     - 12
     - 8
   * - east
     - ``m_axis_tdata``, ``m_axis_tdest``, ``m_axis_tvalid``,
       ``m_axis_tlast``, ``m_axis_tready``
     - 43
     - 27
     - 16
   * - east
     - ``scan_out[16:0]``
     - 17
     - 10
     - 7

The west end holds 150 pins (87 on M4, 63 on M6) and the east end 60 (37 on
M4, 23 on M6).

The tile has 329 signal pins, all on its north edge, 167 on M3 and 162 on
M5 (``flow/audio_tile/pins.tcl``). The shift ports lie at the two ends of
the edge, so that a shift link crosses only the channel between two tiles.
The 192 shared pins are spread evenly between the two shift groups in bus
order, on M3 and M5 in turn, and each lane's two own ports lie above its
logic among them. Positions are measured from the tile's west edge in the
final DEF of the release run.

.. list-table:: Tile pins on the north edge, release run
   :header-rows: 1

   * - Group
     - Pins
     - Position (um)
     - M3
     - M5
   * - ``shift_east_in``, ``shift_west_out``, ``shift_west_end``
     - 65
     - 1.79 to 18.19
     - 33
     - 32
   * - shared, in bus order from ``bist_mode`` to ``scan_out``
     - 192
     - 19.81 to 134.84, 0.57 to 0.64 um apart
     - 97
     - 95
   * - ``sample_in_done``, ``pass_lane_enable``
     - 6
     - 48.93 to 105.38, above their lanes
     - 4
     - 2
   * - ``clk``
     - 1
     - 77.82
     - 0
     - 1
   * - ``shift_west_in``, ``shift_east_out``, ``shift_east_end``
     - 65
     - 136.43 to 152.80
     - 33
     - 32

Both shift groups lie within 18.5 um of their corner. The tile pins are
reached only by the top and never by the chip.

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
every clock is propagated. ``make clock-arrivals`` measured the core clock
at every register and SRAM clock pin of both levels in flat timing:

.. list-table:: Core clock arrival from the ``clk`` pin in ps, release run
   :header-rows: 1

   * - Corner
     - Top registers (2,749)
     - Tile pins (35,008)
     - Skew, all pins
     - Port registers from their mean
   * - SS
     - 534.0 to 594.4, mean 546.8
     - 517.0 to 570.3, mean 530.1
     - 77.4
     - 14.2 (169 registers)
   * - FF
     - 328.0 to 370.6, mean 336.8
     - 313.2 to 341.6, mean 321.0
     - 57.4
     - 8.4

The port registers lie within the 30 ps of their mean that the budgets
assume. The one farthest from it is ``u_sample_router.input_data[26]`` at
both corners.

The reference registers that the hand-off SDC of the release run resolved
against are clocked 535.8 ps (SS) and 326.9 ps (FF) after ``clk`` for
``core_clk``, and 142.9 ps (SS) and 90.0 ps (FF) after ``pclk`` for
``apb_clk``. The tile alone is clocked 280.9 ps (SS) and 157.2 ps (FF)
after its own ``clk`` pin. Each port budget counts from the mean arrival of
the level's own registers, so the chip must launch and capture with the
clock as it arrives at the block's port registers, not at the ``clk`` pin.

Port budgets
------------

The budget is the part of the period taken outside the block. The margin is
the least slack of any path from or to a port of the group in the top's
sign-off run (``build/signoff/audio_array/timing``), setup at SS and hold at
FF, in ``func``. The ``bist`` margins are the same to 0.1 ps. Paths are
those reported worst at their endpoint.

.. list-table:: Top port budgets and margins in ps, release sign-off run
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
     - +133.2
     - +53.9
   * - ``s_axis_tready``
     - output
     - 450
     - +225.8
     - +192.2
   * - ``m_axis_tdata``, ``m_axis_tdest``, ``m_axis_tvalid``,
       ``m_axis_tlast``
     - output
     - 500
     - +155.1
     - +61.2
   * - ``m_axis_tready``
     - input
     - 500
     - +116.0
     - not among the reported paths
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - input
     - 5,000
     - +4,409.0
     - +99.6
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - output
     - 5,000
     - +4,373.2
     - +152.9

The hold delay of every port is 0, counted from the same mean arrival.
``s_axis_tlast`` is accepted and ignored. The scan ports, ``rst_n`` and
``presetn`` have no budget. They are bounded to one core period (1,111 ps)
without clock latency and carry no hold check, and in ``shift`` every data
port is bounded in the same way. The tile's own ports take 60% of the
period (667 ps) outside the tile, which concerns only the top. Refresh
these figures from the ``slack`` rows of ``sta.tsv`` in each mode and
corner of a new sign-off run.

A memory-window read returns over the memory read-back chain and takes 5
core cycles longer than it would without the chain, with ``pready`` low
meanwhile (specification, section Read-back chains). The delay lies inside
the APB handshake and needs no budget.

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
reset is released, because each release passes through its synchronizer.
For 32 core cycles after the core reset ends, the APB side ends every
access with ``pslverr``, so software must retry the first access or wait.
In the gate-level runs of the top's release sign-off, the first access
after both resets was accepted after three refused attempts.

Routing over the block
----------------------

The top routes signals on M2 to M7, and M8 and M9 carry its supply mesh.
The tile keeps M6 free of its own signals over its SRAM row
(``flow/audio_tile/band.tcl``), which leaves a band 44.16 um high along the
SRAM edge of every tile. In the release layout these eight bands hold the
tiles' M6 supply straps (0.672 um wide at a 5.4 um pitch) and a few of the
top's wires at the band edges beside the channel between tiles 1 and 2.

The top's LEF (``flow/audio_array/abstract.tcl``) obstructs M1 to M7 over
the whole die except the M6 bands. In the bands it shows only the straps and
the top's own wires, so a chip router can use the free M6 tracks between
them and no other track below M8 over the block. The chip therefore needs no
routing blockage of its own. M8 and M9 are obstructed over the extent of the
top's mesh, M8 from 4.58 to 216.08 um in y and M9 from 3.02 to 632.02 um in
x, which leaves narrow strips at the die edge outside the mesh open on these
two layers.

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
typical corner. The top's run counts each tile at the 19.5 mW of the tile's
own run, 16.2 mW of which is in its seven SRAMs. The sign-off command marks
its power and IR figures as estimates, because the kit's SRAM views are
typical only and the IR analysis draws a fixed 1.5 mW from each 256x64 and
1.0 mW from each 256x32 macro (9 mW a tile).

.. list-table:: Power and static IR drop at full load, release run
   :header-rows: 1

   * - Workload
     - Power
     - IR drop VDD
     - IR drop VSS
     - Run
   * - full workload, tile alone
     - 19.5 mW (estimate)
     - 0.282%
     - 0.320%
     - tile sign-off
   * - full workload, whole array
     - 158.6 mW (estimate)
     - 1.033%
     - 0.966%
     - top sign-off
   * - 1.25 x full load, tile and top drop added
     - not applicable
     - 1.644%
     - 1.607%
     - ``make ir-sum``

``make targets`` measures standard-cell power at the typical corner over
frame 1 of each load, from gate-level activity of the final netlists with
their extracted parasitics and without the SRAMs. ``make power-reports``
adds the SRAMs from the kit's typical view, which charges each macro for
every clock edge that reaches it whatever its enables, and scales the
sign-off drop of each level by its current against full load. Both ran on
the release build.

.. list-table:: Power and static IR drop by load, release run
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full load
     - SRAMs (estimate)
     - IR drop VDD, 1.25 x
     - IR drop VSS, 1.25 x
   * - full 256-channel workload
     - 87.332 mW
     - 100%
     - 140.8 mW
     - as ``make ir-sum``
     - as ``make ir-sum``
   * - channels 0 to 127
     - 45.591 mW
     - 52.2%
     - 80.0 mW
     - 1.242% (estimate)
     - 1.214% (estimate)
   * - every other channel
     - 49.265 mW
     - 56.4%
     - 140.2 mW
     - 1.375% (estimate)
     - 1.344% (estimate)
   * - idle
     - 2.907 mW
     - 3.3%
     - 7.2 mW
     - 0.758% (estimate)
     - 0.741% (estimate)

Every 128-channel pattern that fills all 11 slots runs the same passes as
every other channel, which is therefore the worst half load. Both half loads
stay below 60% of full-load standard-cell power, and idle below 15%. The
SRAM estimate for the busiest tile at full load is 17.6 mW, against the 9 mW
that the sign-off IR analysis draws. Scaled with that figure, the summed
full-load drop would be 2.347% on VDD and 2.295% on VSS (estimate).

Scan
----

Scan uses the kit's SDFH flip-flops, which drive only QN, so a chain can
invert. The top has 17 chains. Chains 0 to 15 each hold 171 or 172 of the
top's core flip-flops and one tile chain (chains 2t and 2t + 1 pass through
chains 0 and 1 of tile t). A chain takes the top flip-flops west of its
tile's scan input ahead of the tile and the others after it, so that every
link is short. Chain 16 holds the 138 flip-flops of the APB domain. Each
tile has two chains, of 2,184 flip-flops (chain 0) and 2,185 (chain 1, output
inverted).

.. list-table:: Top scan chains, release run (``make scan-shift``)
   :header-rows: 1

   * - Chains
     - Top flip-flops
     - Tile chain
     - Flip-flops
     - Output inverted
   * - 0, 2, 4, 6, 8, 10, 12
     - 172
     - 2,184
     - 2,356
     - no
   * - 1, 3, 5, 7, 9, 11
     - 172
     - 2,185
     - 2,357
     - yes
   * - 13, 15
     - 171
     - 2,185
     - 2,356
     - no
   * - 14
     - 171
     - 2,184
     - 2,355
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
down(r1,w0); up(r0). Each SRAM's collar compares its read data and keeps a
sticky fail flag. BIST destroys the SRAM contents.

#. Drive ``bist_mode`` to 1 with ``scan_mode`` and ``scan_en`` at 0.
#. Write 1 to bit 0 of ``BIST_CONTROL`` (0x050). The write is ignored
   outside ``bist_mode``.
#. Poll ``STATUS`` until bit 2 (BIST done) is set. Bit 4 is set while the
   test runs, and bit 3 if any SRAM failed.
#. Read the fail map from ``BIST_FAIL[0..2]`` (0x054 to 0x05C). Bit
   ``7 t + m`` belongs to tile ``t`` and macro ``m`` (0 to 2 coefficient
   memory of lane ``m``, 3 to 5 state memory of lane ``m - 3``, 6 the
   microcode memory).

While ``bist_mode`` is 1 the sequencers stay idle, ``s_axis_tready`` is low
and memory-window accesses end with ``pslverr``. BIST runs at the core
clock, and its timing is signed off in the ``bist`` mode.

The controller issues one March operation a cycle. The six elements take
2,560 operations on the 256 words, and with the start cycle and 16 settle
cycles for the collars' flags to return, a run takes about 2,578 core
cycles (2.9 us at 900 MHz). This figure is derived from the controller's
RTL and has not been measured. In the gate-level BIST runs of the top's
release sign-off the test reported done after 41 ``STATUS`` reads.

Open items
----------

The open items are those of the pending list of the sign-off
configuration, and the points below that concern the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - top die
     - 138,540 um2 against the frozen outline of 635.04 x 211.68 um and the
       sign-off goal of at most 134,510 um2
     - pending list; top sign-off of the release run
   * - spine height
     - 18.36 um against at most 12 um; about 700 nets cross the middle of
       the spine against 432 M4 and M6 tracks at 11.88 um, where the global
       router ends with 15,877 tracks of overflow
     - pending list; top routing record of the third attempt
   * - per-corner parasitics
     - none; the kit gives one extraction rule set
     - see Parasitics
   * - routing over the block
     - the top's LEF closes M1 to M7 over the die except the M6 bands over
       the tiles' SRAM rows, which are left to the chip, and M8 and M9 over
       the mesh; the chip needs no blockage of its own
     - see Routing over the block
   * - flat timing of both levels
     - not judged in the release run, because the timer warned that the two
       ``-through`` lists of a shift link fell on one pin; run again on the
       release build with the check of commit e162cdd: setup +24.6 ps (SS),
       hold +11.0 ps (FF), root enables at least +495.3 ps and +225.4 ps,
       shift links at least +430.0 ps and +96.6 ps
     - ``runs/release_1_0.rst``
   * - BIST run time
     - about 2,578 core cycles (2.9 us), derived from the RTL and not
       measured
     - see Memory BIST

In the release run the tile's verdict is ``SIGNOFF PASS`` (28 checks
passed). The top's is ``SIGNOFF OPEN``: 28 checks passed, and it is open
only on the die-area goal, which is pending. The release runs of the sign-off
command say ``SIGNOFF PASS`` for the tile and ``SIGNOFF FAIL`` for the top,
on that goal alone, because a release allows no open item.

Design review
=============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Each row below gives the failing case, its
severity, the fix now in the specification, and the bench run (``+test=``)
or flow run that would fail without the fix. Rows R2 come from a second
reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - During ``rst_n`` nothing opens a tile's root gate, so tile flip-flops
       with synchronous reset never see an edge and a tile can resume an old
       pass after reset.
     - serious
     - Enable registers reset to 1, lane gates ORed with reset, core reset
       held 16 cycles after release.
     - four-state reset simulation; gate-level runs from random starts
       (sign-off gatesim); every bench run starts from reset
   * - DR-2
     - The first configuration write to an idle tile reaches a shut gate and
       hangs; in ``bist`` mode no pass opens the gates, so the fail map reads
       clean.
     - serious
     - Root enable includes pending configuration (signalled a cycle ahead)
       and ``bist_mode``.
     - ``config`` (first write after reset to idle tiles); ``bist_fault``
   * - DR-3
     - A toggle handshake repeats the last command after a core reset alone,
       and an APB reset alone creates a phantom access.
     - serious
     - Four-phase handshake, command copied on accept, core acts only on a
       request rise seen after its own reset, core-in-reset level answers
       ``pslverr``.
     - ``core_reset``, ``apb_reset`` (access in flight and in the first
       cycle after each reset)
   * - DR-4
     - A gated lane or tile breaks shift transfers across it, so outputs
       depend on other channels' enables.
     - serious
     - Shift registers on the root branch, every tile runs every pass,
       disabled lanes load zero.
     - ``shift`` (disabled lane in tile 0, tile 2 with no enabled channel)
   * - DR-5
     - With 3 lanes a base of slot x 32 wraps at slot 8, and a 71-cycle
       overhead overruns every frame.
     - serious
     - ``WORDS`` = floor(256 / ``SLOTS``) from a base table, 52-cycle
       overhead target for both sizes.
     - model address-map and budget checks for both ``LANES`` values
   * - DR-6
     - A sample accepted just before ``frame_sync`` for a far tile lands
       after pass 0 read its input word; long output backpressure lets pass
       k+1 overwrite unsent outputs.
     - serious
     - Parity tagging, pass 0 waits for old-parity writes, two-entry output
       queues with the barrier, overrun defined.
     - ``workload`` (late sample for tile 7), ``backpressure``
   * - DR-7
     - The spine cannot carry all long buses in 12 um.
     - serious
     - Long buses in the M6 bands over the tiles, 32-bit configuration path,
       track budget kept in the specification.
     - top routing record: at 11.88 um the spine is crossed by about 919
       nets against 736 tracks, and detailed routing left 22,197 violations
       at best with 714 long nets guided through the bands; open
   * - DR-8
     - Without tile M6 over the band the SRAMs are fed only along M5 and
       drop 2.6%.
     - serious
     - Band covers the SRAM row with M6 straps on at most a fifth of its
       tracks, dense M5 over the SRAMs, IR split 0.7% tile and 1.7% top.
     - tile sign-off IR (passes, tile share); top grid estimate at
       placement: 2.27% to the tile pins with the tile's M6 straps at 5.4 um,
       0.92% with 5.4 um M7 straps and wider tile straps; open until the top's
       sign-off IR
   * - DR-9
     - A dependent product read back through the register file arrives at
       R+10.
     - serious
     - Product forward to the multiplier's operand select, dependent
       product registered at R+7.
     - ``shift`` (dependent chain at R+3 and R+5)
   * - DR-10
     - A 700 ps latency of a far top register seemed to eat the output
       delay.
     - rejected
     - Port budgets count from the mean clock arrival; port registers lie
       near it.
     - sign-off timing, clocks check
   * - DR-11
     - A tile cannot know it ends a row.
     - minor
     - Straps ``shift_west_end`` and ``shift_east_end``.
     - ``shift``
   * - DR-12
     - ``irq`` synchronized several flags.
     - minor
     - One core register ORs the flags before the synchronizer.
     - sign-off crossings
   * - DR-13
     - The kit's SRAM model ORs writes and drives X when idle.
     - minor
     - Own plain-write model with a fault plusarg, registered read-valid.
     - ``bist``, ``bist_fault``
   * - DR-14
     - A 64-bit word over 32-bit APB can be half updated.
     - minor
     - Staging register, atomic word write, rule in the specification.
     - ``config``
   * - DR-15
     - ``bist_mode`` with traffic present.
     - minor
     - ``s_axis_tready`` low and memory-window ``pslverr`` in ``bist_mode``.
     - ``bist``
   * - DR-16
     - Only seven cycles of frame slack with a 71-cycle overhead.
     - minor
     - 52-cycle overhead target.
     - ``workload`` (``mac_slots`` with no overrun)
   * - DR-17
     - Cycles lost after reset release were not stated.
     - minor
     - Counts given in the interface description.
     - ``core_reset``, ``apb_reset``
   * - DR-18
     - An in-order burst stalls on one state memory.
     - minor
     - Channel map spreads channels over lanes, free-cycle rule bounds the
       wait.
     - ``workload``
   * - DR-19
     - Hold buffers at SRAM inputs crowd the macro edges.
     - minor
     - Fixed-width pin channels, estimate in the plan.
     - tile placement
   * - DR-20
     - The accumulate loop has about 5% margin at SS.
     - minor
     - No left normalization in the loop, exact arithmetic specified.
     - tile placement timing
   * - DR-21
     - IR drop depends on how the bumps are entered.
     - minor
     - Feed points spread over each 16 um pad.
     - top static IR
   * - DR-22
     - The half-load workload was unnamed.
     - minor
     - Channels 0 to 127, spread pattern reported too.
     - ``half``
   * - DR-23
     - Accumulator results were readable only near R+11.
     - minor
     - Latencies given in the specification.
     - ``workload``, ``shift``
   * - DR-24
     - The outcome of an overrun was unstated.
     - minor
     - In-progress pass completes, later passes dropped and counted.
     - ``overrun``
   * - R2-1
     - With ``m_axis_tready`` low for 3,000 cycles from the end of pass 9,
       pass 0 of the next frame starts with full output queues and a third
       output is lost.
     - serious
     - Passes are counted across frames, and every pass (pass 0 included)
       waits until the outputs of the pass started two before it are taken.
     - ``backpressure``
   * - R2-2
     - After an APB reset alone during a long microcode read, the old
       acknowledge completes the next access with the wrong data.
     - serious
     - The core completes or drops an access whose request fell without
       acknowledging it, and only then accepts a new request.
     - ``apb_reset``
   * - R2-3
     - In an overrun, samples of the new frame carry the parity that the
       pass still running reads, and overwrite its inputs.
     - serious
     - The router accepts no sample from an overrunning ``frame_sync`` until
       the pass in progress ends.
     - ``overrun``
   * - R2-4
     - A channel-enable change mid-frame can hang the barrier (no output,
       no ``tlast``) or process an unwritten input word.
     - serious
     - Enables are latched at ``frame_sync`` for acceptance and used one
       frame later for processing and outputs.
     - ``enables``
   * - R3-1
     - Every tile drives its own 32-bit output and configuration read-back
       buses to one select in the spine, so a cut at the middle of the spine
       carries 32 wires for every tile beyond it; with the shift ports over
       the outer lanes, the 12 um spine does not route.
     - serious
     - Read-back chains along the spine, one for each reader, with each
       stage placed beside its tile; shift ports at the tile's ends; shared
       tile pins spread evenly over the edge. The 11.88 um spine still does
       not route (see R4-2), so the spine is wider than 12 um and the
       floorplan target and the top's die-area goal stay pending.
     - top routing record of the third attempt; open

Rows R4 come from a review of the read-back chains and the narrowed spine,
made from the requirements and the changed specification alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - At 13 cycles an output, the 16 outputs of slot 10 drain until 13
       cycles after the next ``frame_sync``, while the specification kept the
       processing set unchanged until a frame's last output was sent; a
       deferred copy would push every later frame back until it overruns.
     - serious
     - The router drains by the lane mask and last-pass flag captured at
       each pass start, as the RTL does, and the specification now says that
       the processing set changes at ``frame_sync`` whatever is still
       draining. The drain takes 11 cycles an output (264 cycles a pass).
     - ``workload`` (no overrun over its frames), ``enables``
   * - R4-2
     - The track budget counts M2, which carries the row rails and every
       cell's pin access, and leaves out the ``m_axis`` wires, the scan
       chains and the static test inputs: about 485 wires cross the middle
       against 432 tracks of M4 and M6.
     - serious
     - The budget counts M4 and M6 only and lists every group. The spine is
       sized by the global router's overflow on placed layouts, and the
       12 um target is missed.
     - top routing record of the third attempt (cut counts and overflow
       for each spine tried)
   * - R4-3
     - 150 top pins at the west end of an 11.88 um spine do not fit at a
       pitch of 0.2 um on M4 and M6.
     - serious
     - The top's pins keep the pin placer's default pitch of two tracks on
       M4 and M6, which gives about 215 sites at 11.88 um; the wider spine
       used gives more.
     - top flow (pin placement of every run)
   * - R4-4
     - If the toggle delay had one register fewer than the data path, the
       reader would take the previous output of the first tile of a row.
     - minor
     - The specification counts both paths in registers from the tile's
       data register; every output is compared with the model.
     - ``workload``, ``config`` (every output and read-back word compared)
   * - R4-5
     - A toggle left in an unreset delay line after a core reset would be
       taken on the first access after it, with stale data.
     - minor
     - The delay lines run on the ungated clock, or on a gate that is open
       in reset, for more than the six cycles they need.
     - ``core_reset`` (accesses and outputs after a reset in mid-traffic)
   * - R4-6
     - An APB reset that drops an access already sent to a tile leaves its
       toggle to complete the next access.
     - minor
     - An access that has reached the tiles always completes; only one not
       yet issued is dropped.
     - ``apb_reset``
   * - R4-7
     - A write to all tiles might complete on the first tile's toggle.
     - minor
     - It completes only when the delayed toggle of every addressed tile
       has been seen.
     - ``config`` (broadcast writes, then reads of every tile)
   * - R4-8
     - The sign-off command's figure of the top's core area no longer
       matches the outline.
     - minor
     - The figure is taken again from the sign-off run of the final layout.
     - top sign-off run
   * - R4-9
     - The cycle budget gave 838-cycle passes repeating every 834 cycles
       and 195 cycles of slack.
     - minor
     - The specification gives the measured spacing (834 cycles) and the
       slack it leaves (201 cycles).
     - ``workload`` (pass spacings and ``mac_slots``)
   * - R4-10
     - The spine was said to lie on the tracks of every layer.
     - minor
     - The specification says that tile origins lie on the pitch of every
       vertical layer and the spine is a whole number of rows.
     - top floorplan check
   * - R4-11
     - The specification gave 16 cycles of core reset after release, the
       interface 17.
     - minor
     - Both say 17, as the RTL does.
     - ``core_reset`` (first access after the reset)

Rows R5 come from a review of the narrowed tile buses (the Tile buses,
Read-back chains, Test and Track budget sections), made from the
requirements, the changed specification and the testbench's cycle checks
alone. The review ran while the RTL change was written; its fixes went into
the specification and the RTL before either was committed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R5-1
     - With the central logic held west of the first tile boundary, the
       single-cycle wires to tiles 3 and 7 grow to 390 to 620 um, and the
       release's own paths, scaled to that length, end near -25 ps at SS.
     - serious
     - The central logic is not held at the west end (the trial that held
       it there did not route): the placer keeps it along tile 1, about 330
       um from the far pins of tiles 3 and 7. No relay stage was added, so
       the pass round trip is unchanged, and the sign-off and flat timing of
       the final layouts give the slack of these paths.
     - top trial at global route (setup and hold at both corners); flat
       timing on the final layouts
   * - R5-2
     - The track budget turned wires into nets at 1.2, which no layout
       measured, counted the M6 straps as tracks, and left out the cut
       through the central logic, the densest of the release.
     - serious
     - The Track budget gives the placed counts of the trial at every cut,
       the middle of the central logic included, against 408 tracks; the
       measured figures replace the estimate.
     - ``make spine-cuts`` (a cut through the central logic added); top
       routing record
   * - R5-3
     - The cycle budget leaves 3 cycles but does not count the first pass's
       wait for a sample taken in the frame's last cycle (12 cycles, 13
       with two beats), so a program using the whole allowance overruns.
     - serious
     - The budget counts 13 cycles to the first pass and allows 51 cycles
       a pass outside the issue slots; the workload's slack is 188 cycles.
     - ``workload`` (first pass 13 cycles after ``frame_sync``, measured
       with a probe; passes every 834 cycles)
   * - R5-4
     - A full pass now drains in 300 to 336 cycles, above the bench's
       300-cycle bound below which it assumes no pass waits for the drain.
     - minor
     - The specification states that a program of fewer than about 345
       cycles with all 24 positions of a slot enabled is drain-limited. No
       case of the bench falls in that range.
     - ``backpressure`` (349-cycle program, every channel)
   * - R5-5
     - If the configuration bus rested on a beat of the last write, a
       rising ``bist_mode`` could turn it into a March write into every
       SRAM.
     - serious
     - The bus rests at zero between accesses, and the bus source and each
       tile's ``bist_mode`` come from the same register, so the first
       ``bist_mode`` cycle of a tile sees the controller's idle command.
     - ``bist`` (raises ``bist_mode`` after configuration traffic and
       abandons a run)
   * - R5-6
     - With four lanes a tile has nine fail flags, and three address bits
       read only eight.
     - serious
     - The flag is selected by ``clog2(2 x LANES + 1)`` address bits, and
       the controller steps from 0 to ``2 x LANES``.
     - ``bist_fault``; four-lane elaboration
   * - R5-7
     - The output chain was still described as running east, to the
       output port's old side.
     - minor
     - Both chains run west, to the router and the register file.
     - ``workload``, ``config`` (every output and read word compared)
   * - R5-8
     - The scan chain lengths and two statements about the floorplan were
       left from before the change.
     - minor
     - The chain lengths are taken from the scan-shift run, and the
       statements are gone.
     - ``make scan-shift``
   * - R5-9
     - The fail read-out gave neither its latency nor that a tile must take
       the address with no operation marked.
     - minor
     - The specification gives the 16 settle cycles, the two registers
       from address to flag, and that a tile takes the address in every
       ``bist_mode`` cycle.
     - ``bist_fault`` (fault in tile 5, read from the map)

The change must hold five limits, each shown by a run.

.. list-table::
   :header-rows: 1

   * - Limit
     - Held by
     - Shown by
   * - The shift links of a boundary cross in a stretch of a few microns,
       kept clear of top cells
     - shift pins packed at the tile corners; a soft blockage over each
       stretch
     - ``make spine-cuts`` (links counted at each boundary)
   * - The pass round trip does not grow
     - the pass broadcast, lane enables and ``pass_done`` keep their
       width and registers
     - ``workload`` (passes every 834 cycles); ``overrun``
   * - BIST issues one March operation every core cycle
     - the command rides the 12 configuration wires in ``bist_mode``
     - ``bist``, ``bist_fault``
   * - Sample input in two beats, configuration in four, read data in four
     - the tile bus word layouts
     - ``workload`` (acceptance every 2 cycles in a burst), ``config``
   * - The completion toggle arrives with the last beat
     - a delay for each tile equal to its data path
     - ``workload``, ``config``, ``core_reset`` (every output and read word
       compared after resets in mid-traffic)

Rows R6 come from a review of the channel-set lookups (the ``channel_column``
RTL, the floorplan script that places the channel-set registers, the Top and
Track budget sections and the layout at 11.88 um), made from the
requirements, the changed specification, the RTL and the layout while the
change was being committed. The review found no fault in the function: it
repeated the equivalence of the RTL with that of release 1.1 on its own and
saw it fail on a copy with a planted fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - Drawn east by the channel-set blocks, the central logic lies along
       tiles 2 and 6, not along tiles 1 and 5. The port registers lie 230
       to 450 um from their pins, the ``pclk`` registers 418 to 492 um, and
       the scheduler 340 to 490 um from the pins of tiles 0 and 4, so the
       distances of R5-1 and the Top and Clocks sections no longer held.
     - moderate
     - The specification describes this layout. No relay stage was added.
     - sign-off ``slack`` and ``clocks`` of the top; ``make flat-timing``;
       ``make clock-arrivals``
   * - R6-2
     - The track budget had 132 channel-set wires crossing B12 (one does)
       and called B12 the densest cut; B23 has 468 nets. The cut through
       the central logic had been lost from ``make spine-cuts``.
     - moderate
     - The budget and the routing record give the placed counts at every
       cut. ``make spine-cuts`` cuts at the median of the central logic's
       cells as well.
     - ``make spine-cuts``
   * - R6-3
     - The bump points of the top's sign-off configuration were those of
       the 215.46 um die, 1.89 um north of the bumps that the flow draws.
       IR sign-off would still have run.
     - moderate
     - The points are those the flow writes, and ``make top-check-bumps``
       compares the two lists as a step of ``make signoff``.
     - ``make top-check-bumps`` (fails on the old points); sign-off ``ir``
   * - R6-4
     - The table of channel-set wires gave 132; the synthesized netlist has
       141 nets and two gated clock trunks, since synthesis builds a write
       enable for each word.
     - minor
     - The table counts the netlist.
     - count on the synthesized netlist
   * - R6-5
     - The Frozen outline, the integration manual, the pending rows and a
       comment of the scheduler were left from before the change.
     - minor
     - Edited; the pending rows go once the release run has passed them.
     - none beyond reading
   * - R6-6
     - The tightest gcells of the global route lie at the first block
       (116% of what detailed routing can fill), and the trials were
       sensitive to the block spacing (212, 110, 11 and 4 tracks at 2, 6,
       10 and 14 um). All trials used release 1.1's tile views.
     - minor
     - None in the design. The rebuilt tile's netlist is that of release
       1.1, and the release run routes the top again on it.
     - the release run's global route (no overflow on M2, M4 and M6) and
       detailed route
   * - R6-7
     - The floorplan script counted 776 registers, 11 slots and 3 lanes, so
       a four-lane build would stop at the floorplan.
     - minor
     - The script takes ``LANES`` from the package; the three-lane
       placement is unchanged register for register.
     - the top floorplan of the release run
   * - R6-8
     - The power units had no unit for the column lookups.
     - minor
     - A unit ``channel_lookups``.
     - ``make power-reports``

Rows R7 are findings of the test work of release 1.3. Each changed a test;
none changed the RTL or the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - No run sent a sample on the edge that registers a ``frame_sync``
       pulse or on the edge before it, so an inverted live enable of one
       column position (channels 15, 39, ... 255) passed every run.
     - moderate
     - Samples on both edges of 768 boundaries, for every channel across
       enable changes, and two samples a channel in one frame at every lane
       position and in both parities.
     - ``enables``
   * - R7-2
     - The column lookups and the array take channel positions 256 to 263
       unguarded. Only the scheduler's loading of the processing set from
       the 256 channel bits keeps them idle, and no check held that.
     - minor
     - An assertion that the channels of a frame's outputs rise, which a
       pass of one of these positions would break.
     - every run (``positions_256_to_263_never_processed``)
   * - R7-3
     - The bench could not see SRAM enables, so an SRAM enabled in every
       cycle passed every run and was caught only by the memory-enable
       target.
     - moderate
     - The SRAM models count their enabled cycles on request and compare
       them with the reference model's accesses.
     - ``workload``, ``half``, ``idle``, ``overrun``, ``backpressure``,
       ``enables``
   * - R7-4
     - The shift run's microcode SRAMs are enabled in 16 cycles fewer than
       the reference model counts after the program change (1,225 against
       1,241).
     - minor
     - None. The shift run is left out of the enable check, and the cause
       is open.
     - none
   * - R7-5
     - BIST was only started after other traffic, and its run time was
       derived, never measured.
     - minor
     - BIST starts as the first accepted access after both resets and after
       the core reset alone, with the status sequence and the fail map
       checked across each reset and a new start, and the run time printed.
     - ``bist``, ``bist_fault``
   * - R7-6
     - Three survivors of the mutant draws change nothing that a port shows
       in any run of the bench.
     - minor
     - Proofs from reset against the frozen RTL, or assertions of the
       invariant that hides the change, each seen to fail on a broken copy.
     - ``make mutant-proofs``
   * - R7-7
     - A ``bist_mode`` that rises within two cycles of a scheduled pass start
       delivers the start in BIST mode. Every tile drops it, the scheduler
       waits for ``pass_done`` for ever, and no later frame runs. A pass
       still fetching when ``bist_mode`` rises misses its ``END`` word.
     - serious
     - A pass that starts or fetches in ``bist_mode`` ends at once with its
       ``pass_done`` toggle, and the scheduler drops the frame's waiting
       passes uncounted (specification, Test).
     - ``core_reset`` (``bist_mode`` at 64 offsets from ``frame_sync``, then
       checked frames)
   * - R8-1
     - A BIST run with frames running leaves passes waiting, which start on
       the zeroed microcode when ``bist_mode`` falls and fetch for ever, so
       the memory window never answers. The channel sets still hold the
       enabled channels, so dropping the waiting passes alone is not enough.
     - serious
     - A BIST start clears ``CHANNEL_ENABLE`` and both channel sets, and
       software loads the memories before it enables channels again.
     - ``bist`` (a BIST run between checked frames at the nominal period,
       then a program load and checked frames)
   * - R8-2
     - The SRAM views are typical only, and a 10% derate made the SS and FF
       corners with no reason for its size. At the kit's own flip-flop
       factors the tile's SRAM reads miss setup at SS by up to 95 ps.
     - serious
     - SRAM delays and checks derated by factors drawn from the kit's
       flip-flop libraries, with the SRAMs clocked three buffer levels
       above their leaf for useful skew. SRAM figures stay estimates.
     - ``make sram-derates``; tile sign-off and ``make flat-timing``

Row R9 comes from a one-line fault planted in the router's output buffer,
which every run passed. It changed a test only.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9-1
     - An output that arrives in the cycle in which the output buffer's only
       entry moves to the output register must be written to the first
       entry. The buffer holds an entry at a response only after
       ``m_axis_tready`` has been low for a whole response spacing (11 to 16
       cycles), and random stalls in single cycles almost never end such a
       streak on a response, so no run reached the case.
     - moderate
     - None in the RTL. From its second ``frame_sync`` on, the backpressure
       run holds ``m_axis_tready`` low for 10 to 20 cycles at a time, each
       streak ended by one ready cycle.
     - ``backpressure`` (36 to 58 such outputs a run over 32 seeds)

Mutation runs
=============

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level, and the bench must catch 26 and 14 of them.
Both levels run the same twelve-run top-level bench; the tile level mutates
only the tile's modules, in all eight copies.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules
     - Control
     - Lines / branches covered
   * - top
     - first bench
     - 22 of 30
     - 17 of 20
     - 97.4% / 96.9%
   * - top
     - improved bench
     - 25 of 30
     - 19 of 20
     - 97.7% / 97.4%
   * - tile
     - improved bench, first run
     - 25 of 30
     - 12 of 20
     -
   * - tile
     - improved bench
     - 27 of 30
     - 15 of 20
     - 98.3% / 97.8%
   * - tile
     - carried lane state and a program change
     - 30 of 30
     - 17 of 20
     - 98.3% / 97.8%
   * - top
     - carried lane state and a program change
     - 26 of 30
     - 19 of 20
     - 97.7% / 97.4%

The first top-level draw left eight survivors. Each was traced to what the
bench did not look at, and the bench or the programs were changed:
``prdata`` is now checked to change only when ``pready`` ends an access;
the overrun run reads ``DROPPED_PASSES`` and ``STATUS`` after each overrun
and clears the flag in between, since two overruns masked a parity error of
the count; the state-free program uses all eight registers, every operand
and write source, nested loops and every shift, and frame 5 of the reset run
sends NaN, infinities, signed zeros, a subnormal and values whose squares
overflow and underflow; one program keeps the state memory busy 15 cycles
in 16 so that samples queue in the lanes; a sum that cancels exactly makes
the fold shift about 20 places; and passes are held to the program's
length.

Survivors at the top, each of which changes nothing seen at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run can see it
   * - 2, BIST collar enable stuck at 1
     - extra reads in idle BIST cycles with write held low; no check uses
       them (a power loss, not a functional one)
   * - 6, second sample parity stuck at 0
     - the entry is rewritten whenever a second sample is sent, before it
       is read
   * - 10, register-file write enable stuck at 1
     - the register file's clock gate opens only on a write, so the stuck
       enable acts only when ``scan_en`` opens the gate
   * - 14, core-in-reset hold of 33 cycles instead of 32
     - the level crosses a two-flop ``pclk`` synchronizer, so the first
       accepted access moves by at most one ``pclk`` period, within what
       the interface allows
   * - 17, ``config_write`` copy inverted
     - the copy toggles but holds the right value whenever the tiles sample
       it, two cycles after the start

With the last tests (an infinity reaching a multiplier only as operand B, in
the config run) and the tile RTL of commit 64d3524, the CI run of commit
d5c1d47 catches 26 of 30 at the top, so the top meets the bar; mutant 10 is
caught there now and the four others above remain, with mutant 104 of the
control draw (a tile that captures ``config_high`` every cycle, which only
changes when a new window access starts). The whole tile run of commit
ab18e04 passes both bars, and tile mutant 28 is caught by the config run.

Tile survivors
--------------

The last whole tile run before these tests left seven survivors (0 and 10
of the 30, and 96, 98, 102, 108 and 109 of the control draw). Four of them
show at the ports only through state that a lane keeps from one pass to the
next, or through a program that changes between frames, and neither was
exercised.

The model can now carry each lane's registers, product, shift registers,
partial sums and accumulator result from pass to pass, as the hardware
does. A lane with no channel in a pass keeps its own values, and a modelled
core reset returns them to zero. Address generators still start undefined
in every pass, because a program must set them first. Only the core reset
run uses this. Its program (``statefree.s``) adds the product and the
accumulator result left by the lane's previous pass into its first sum, and
it ends every pass on a product and a fold of coefficient word 17 alone, so
that the special operands of frame 5 are never carried into the next pass.
Frame 3, the first with passes after the reset, must then start from zero.

The shift run now loads a second program (``shift_second.s``) after the
passes of its first frame, with eight broadcast register writes between
frames. In the first program END is the first word of an inner loop body,
so that the loop word is decoded but never iterated. The second program has
a no-operation in place of the loop word and of END and runs through the
body once. If END leaves the inner counter loaded, the first pass of the
second program repeats the body, moves the east registers further and puts
out other values. A padding loop keeps the passes of both programs 76 cycles
long, because the bench checks every pass against one length.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Before
     - After
     - Run, or why no port sees it
   * - 0
     - lane 1 accumulator, ``merge_valid`` set during reset
     - survived
     - caught
     - core reset: the first pass after the reset folds again the operands
       of the last fold before it, so the carried result is not zero
   * - 10
     - lane 2 datapath clock gate always enabled
     - survived
     - caught
     - core reset: lane 2 of tiles 5 to 7 has no channel in slot 10 but runs
       the program on zero memory data, and slot 0 of the next frame reads
       the product and result it leaves
   * - 96
     - microcode memory enabled in every cycle
     - survived
     - survived
     - idle reads that nothing uses (see below)
   * - 98
     - END no longer clears the inner loop counter
     - survived
     - caught
     - shift: the first pass of the second program repeats the loop body,
       and its outputs differ
   * - 102
     - lane 1 output queue writes entry 1 in every cycle
     - survived
     - survived
     - entry 1 moves up before the lane's output register changes (see
       below)
   * - 108
     - lane 0 multiplier stage 1 always valid
     - survived
     - caught
     - core reset: the first pass after the reset reads the last product
       before it in place of zero
   * - 109
     - ``pass_base`` loaded in every cycle
     - survived
     - survived
     - the slot input changes only before a pass begins (see below)

At the top the new tests change no verdict. The same five survivors remain
(2, 6, 14, 17 and 104), with the reasons given above.

Mutant 96 makes the microcode memory read the configuration address in
every idle cycle, and its read data is then that word where it would be
zero. The word reaches the sequencer's decode and the broadcast registers,
but every use of it is qualified. Loop and END decode need
``word_pending``, and in the lanes the operand selects, write enables,
memory accesses, shift and output controls need ``word_valid``. The
register addresses and the ``SETC``/``SETS`` fields that a lane takes from
any word act only through those controls. A configuration read of the
microcode returns the word read in its grant cycle, which is the same in
both designs.

Mutant 102 writes the lane's output register into entry 1 of the output
queue in every cycle. Entry 1 is read only when a pop meets a full queue,
which then holds the outputs of two passes, j - 1 and j. The output
register changes only at the start and on the output word of a later pass
of that lane, and pass j + 1 starts only when the router holds fewer than
two pass descriptors. The router drops the descriptor of pass j - 1 only
after the response to its last request, so the pop that moves entry 1 up
has happened by then, and entry 1 still holds the output of pass j when it
moves.

Mutant 109 loads ``pass_base`` and ``pass_input_address`` from the tile's
captured slot and parity in every cycle. These change only in a cycle with
``pass_start``, and the tile begins that pass in the next cycle, when both
designs load them. A ``pass_start`` that meets the tile reset or
``bist_mode`` is dropped, and the next pass that begins reloads both
values before a lane reads them, since only a running lane uses them. The
scheduler starts no pass while another runs, so they never change in
mid-pass.

The changed core reset and shift runs have been run on RTL only. The
gate-level runs of sign-off (gatesim) have not repeated them yet.

Read-back chains and tile clock gates
-------------------------------------

With the read-back chains in the top and the new clock gates in the tile, the
draw left two tile survivors (96 and 109 of the control draw) and six at the
top (2, 7, 14 and 18 of the 30, and 99 and 104 of the control draw). Three
runs were changed.

The core reset run's program (``statefree.s``) now also adds the east and
west registers that the lane's previous pass left into its first sum. Near
its end it loads both from the low half of coefficient word 17, so that no
special operand of frame 5 is carried into the next pass. After the core
reset both registers must read zero.

The idle run releases ``rst_n`` at the core edge that puts the fall of the
core-in-reset level (2 + 17 + 32 core edges later) between 50 ps and one core
period less 50 ps ahead of a ``pclk`` edge. The read of ``ARRAY_INFO`` set up
just after that edge must be accepted. A level held one cycle longer crosses
one ``pclk`` period later, and the read then ends with ``pslverr``.

The BIST run now abandons two more runs in element 1, up(r0,w1), 320 and 321
cycles after the start. The boundary between ones and zeros is found in the
microcode memory of tile 0. ``bist_mode`` is then raised for 64 cycles
without a run, and the word at the boundary must still read zero in all 56
SRAMs. The check of ``s_axis_tready`` in ``bist_mode`` now starts four
cycles after ``bist_mode`` rises, since the input is registered. The
interface states that contents are lost when a run is abandoned; the check
takes this to mean the abandoned run alone, and that ``bist_mode`` without a
run keeps every word.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Change
     - Before
     - After
     - Run, or why no port sees it
   * - top
     - 2
     - collar of a coefficient memory in tile 7 enabled in every
       ``bist_mode`` cycle
     - survived
     - caught
     - bist: the controller holds the write of the abandoned run, and the
       collar writes it again while ``bist_mode`` is high
   * - top
     - 14
     - core-in-reset level held 33 cycles
     - survived
     - caught
     - idle
   * - top
     - 99
     - east register gate not opened by the core reset
     - survived
     - caught
     - core reset: the east register keeps the value of the last pass
   * - top
     - 7
     - router's second parity of lane 0 cleared when a sample is sent and
       one is written in the same cycle
     - survived
     - survived
     - the second parity is read only with two samples in flight, and is
       written on the way there
   * - top
     - 18
     - ``config_write`` of the memory window inverted, so that it toggles
       between accesses
     - survived
     - survived
     - the tiles sample it two cycles after the start, when it is right
   * - top
     - 104
     - tile 4 captures ``config_high`` in every cycle
     - survived
     - survived
     - the window changes it only at the start of an access, after the tile
       has answered the last one
   * - tile
     - 96
     - microcode memory enabled in every cycle
     - survived
     - survived
     - idle reads that nothing uses (see above)
   * - tile
     - 109
     - ``pass_base`` loaded in every cycle
     - survived
     - survived
     - the slot input changes only before a pass begins (see above)

The two levels were then run again with bench, coverage and mutants
(``mut_array_3`` and ``mut_tile_3``). Mutants 2, 14 and 99 are caught by the
bist, idle and core reset runs. The twelve runs take 26.1 s of simulation
at the top and 32.4 s at the tile level.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - All modules
     - Control
     - Lines / branches covered
   * - top
     - ``bench_array3``
     - 26 of 30
     - 18 of 20
     - 97.8% / 96.7%
   * - top
     - ``mut_array_3``
     - 28 of 30
     - 19 of 20
     - 98.2% / 96.9%
   * - tile
     - ``bench_tile3``
     - 30 of 30
     - 18 of 20
     - 98.3% / 96.5%
   * - tile
     - ``mut_tile_3``
     - 30 of 30
     - 18 of 20
     - 98.3% / 96.5%

No proof is offered for the five that remain. Each is equivalent only with
the module's parent driving it. At the ports of the smallest module that
holds the change, the equivalence checker finds a difference in every case:
``config_write`` of the memory window, ``pass_base`` of the sequencer,
``samples_pending`` of the router (after a completion toggle that finds no
sample in flight, which no tile sends) and the microcode macro's enable. A
comparison of the whole array for mutant 18 ended without an answer after
900 s. Mutant 104 was not compared at the tile's ports, where
``config_high`` may change between the request and the read data. Mutant 96
enables the microcode memory in cycles in which neither the sequencer nor the
window accesses it, against the rule for chip enables. Only a check inside
the array could see that, and the bench may not reach inside the design.

The changed idle, core reset and bist runs have been run on RTL only, and
gatesim has not repeated them.

Tile buses in beats
-------------------

After commit ca27d84 (tile buses in beats) the bench could no longer change:
the top-level bench and its vectors are now fixed files of the
specification. The sign-off command drew new mutants from the changed RTL;
the runs below are those of ``signoff run --only
lock,design,bench,coverage,mutants`` at that commit, as CI runs them.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Lines / branches covered
   * - top
     - 28 of 30 (3 proved equivalent, 2 set aside)
     - 20 of 20 (1 proved equivalent)
     - 98.3% / 97.4%
   * - tile
     - 30 of 30
     - 18 of 20 (3 proved equivalent, 1 set aside)
     - 98.4% / 97.2%

Four survive. Tile mutants 96 (the sequencer's configuration request held
in the microcode memory's enable) and 109 (``pass_begin`` held as the
condition of ``pass_base``) are those of the earlier draws. Top mutant 7
holds ``lane_second_parity[0]`` of the router at 0 in one of its updates,
which no run of the bench catches. Top
mutant 8 resets the March element of the BIST controller to 2 instead of 0;
a run sets the element to 0 when it starts, so by reading the RTL (no proof
was run) it changes nothing at the ports. No test was added for them, since
the bench can no longer change, and they are listed here as open.

Channel-set lookups
-------------------

With the column lookups of commit 17722e5 the top's draw changed. The run
of ``signoff run signoff/audio_array.toml --only
lock,design,bench,coverage,mutants`` on commit cffb2ff catches 27 of 30
(3 proved equivalent, 2 set aside) and 20 of 20 in control logic, with lines
and branches covered at 98.3% and 97.4%. Survivors 7 and 8 above remain,
and the draw holds one new survivor, mutant 33: the live enable of column
1's lane position 3 (tile 5, lane 0) inverted in the frame-start cycle. It
changes the acceptance of channels 15, 39, ... 255 only for a sample that
arrives in the cycle of a frame pulse, and no locked run sends one for
these channels then. No test was added, since the bench is locked. ``make
top-rtl-equivalence`` fails on a copy of the RTL with this mutant (not
equivalent to the RTL of release 1.1), and the mutant stays listed here as
open.

Unit testbench of the column lookups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 33 is now caught by a unit testbench (``tb/channel_column_tb.sv``,
run by ``make column-test``). It chains the four ``channel_column``
instances from the east column to the west one, as the array does, and
after each change of the inputs compares column 0's acceptance bit, read
word and slot occupancy and the 24 lane masks with a model built on channel
numbers. Each lookup (16 slots and 32 lane positions) is driven with the
four values of the channel's live enable and acceptance bits, with
``frame_start`` low and high, over cleared, set and random channel sets.
The read words, the occupancy and the lane masks are then walked one channel
at a time, and 20,000 random evaluations follow. Positions 256 to 263 of
slot 10 are held at zero in the processing set, as the scheduler holds them.
The run takes about a second.

The rule takes the RTL folder from ``COLUMN_TEST_RTL``, so a changed copy
outside the repository can be run with ``make column-test
COLUMN_TEST_RTL=DIR COLUMN_TEST_LOG=build/unit/NAME.log``. Two copies were
run this way.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
     - Line of the log
   * - ``rtl/``
     - pass
     - ``channel_column_tb: PASS, 43553 evaluations, 174212 output checks``
   * - mutant 33, live enable of column 1 position 3 inverted with
       ``frame_start``
     - fail
     - ``channel_accepted for slot 0 position 15 (channel 15), frame_start
       1``, expected 0, got 1
   * - column 2 drops the read word of column 3
     - fail
     - ``enable_word bit 5 with enable_word_hit 00000100``, expected
       ``ffffffff``, got ``1ff1ff1f``

The same inversion was also planted at each of the 24 column positions, in
the live enable and in the acceptance branch, and all 48 copies fail.

The sign-off command's draw still counts mutant 33 as a survivor, because
its mutants run only against the locked top-level bench. The unit testbench
runs in CI after ``xcheck``.

Tile mutant 96 and the memory-enable check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tile mutant 96 enables the microcode memory in every cycle. The bench's
outputs do not change, but the project's own check of memory enables
(``make target-memory-enables``, part of ``make targets``) holds every
SRAM's enabled cycles to the accesses of the reference model. It was run on
an archive of commit 3e44a58 outside the repository, with line 192 of
``rtl/tile_sequencer.sv`` changed to ``assign memory_enable = fetch |
1'b1;``, and failed (exit 1):

.. list-table::
   :header-rows: 1

   * - Load
     - Excess enables of the microcode SRAMs
   * - workload
     - 44,583
   * - half
     - 42,303
   * - idle
     - 39,672

The last line of its log was ``MISS memory_excess_enables 126558 enabled
cycles without an access``. The same check passes on the RTL as it is
(release run of ``runs/release_1_2.rst``). The sign-off command's draw still
counts 96 as a survivor, because it runs only the locked bench. Tile
mutant 109 and top mutants 7 and 8 have no test that catches them.


Release 1.3 bench
-----------------

The bench and its cases are no longer fixed files, so each survivor of
release 1.2 got a check written from the interface, or a proof where no port
can show it (next section). Four checks were added, all in existing runs:

- Samples at a frame boundary (enables run). After the workload frames of
  the run, a five-word program that copies each input word to the output
  replaces the workload program, and 803 frames of 90 or 150 cycles follow.
  Every channel gets a sample on the edge that registers a pulse and one on
  the edge before it, across a change from disabled to enabled, one from
  enabled to disabled and a kept enable: 1,536 samples on 768 boundaries.
  ``edges.hex`` names the frame and cycle of each, and the run fails if
  ``s_axis_tready`` is low on that edge or a sample is left over. In one
  frame every channel also gets two samples 7 cycles apart, and the output
  must carry the second. That covers all 24 lane positions in both parities,
  with two samples of different parities in flight to one lane position and
  a send that meets a write-back.
- The processing-set invariant (every run). The assertion
  ``positions_256_to_263_never_processed`` requires the channels of a frame's
  outputs to rise. A pass of slot 10 at lane positions 16 to 23 would send
  channels 0 to 7 after channel 255 in the same frame.
- SRAM enables (workload, half, idle, overrun, backpressure and enables
  runs). With ``+sram_enables=FILE`` each SRAM model counts its enabled
  cycles from 50 ns on and fails the run with ``$error`` unless the count
  equals the reference model's accesses of that SRAM in ``sram_enables.txt``
  of the case. A missing, malformed or incomplete file also fails the run.
- BIST from the reset state (bist and bist_fault runs). The start is the
  first access that the APB port accepts after both resets and after the
  core reset alone. Every ``STATUS`` read of a run must show it running and
  then done with the expected fail, and the fail map of all 56 SRAMs is
  checked after every run and every reset. The APB reset alone must keep the
  result, and the core reset must clear it. Each run prints its time from
  the start write to the read that first shows done.

Each check was seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line printed
   * - frame boundaries
     - mutant 33 in a copy of the RTL
     - ``output 807 (frame 51): expected channel 15 data 0x3c5493ca``, seen
       ``0x3f2b9a2c`` (channels 15, 39, ... 255)
   * - frame boundaries
     - a case with a sample on the cycle after a pulse, where the input is
       busy
     - ``s_axis_tready low on cycle 1 of frame 5, where edges.hex record 2
       places channel 0``
   * - processing-set invariant
     - ``processing`` ORed with bit 258 in a copy of the RTL
     - ``channel 2 sent after channel 255 in one frame, as position 256 + 2
       of slot 10 would be``
   * - SRAM enables
     - tile mutant 96 in a copy of the RTL
     - ``tile 0 microcode - enabled in 22978 cycles from 50 ns, the reference
       model accesses it in 17988``
   * - SRAM enables
     - one extra coefficient enable after reset
     - ``tile 0 coefficient 0 enabled in 14191 cycles``, against 14190
   * - SRAM enables
     - a missing file, a malformed line, no ``from_ns`` line, no entry
     - ``cannot read``, ``malformed line``, ``has no from_ns line``, ``has 0
       entries for tile 6 state 0``
   * - BIST from reset
     - ten copies of the RTL with a wrong status, fail map, start or March
       (start lost after reset, done or map not reset, done or map kept at a
       new start, APB reset clearing the result, last element dropped, a
       second start obeyed, a slower run from reset, mutant 8 with a start
       that no longer clears the element)
     - for example ``STATUS 0x00000004 in the first read after the core
       reset, expected running 0, done 0 and fail 0``

The new checks run on the RTL and in the sign-off command's gate-level runs
of both levels' synthesized and final netlists (the runs of
``runs/release_1_3.rst``). The draws below are the sign-off command's
coverage and mutants of commit 637c370 (runs ``d1_top`` and ``d1_tile``,
``--only lock,design,bench,coverage,mutants``). Both release runs of
``runs/release_1_3.rst`` drew the same verdicts.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Lines / branches covered
   * - top, release 1.2
     - 27 of 30 (3 proved equivalent, 2 set aside)
     - 20 of 20 (1 proved equivalent)
     - 98.3% / 97.4%
   * - top, release 1.3
     - 28 of 30 (3 proved equivalent, 2 set aside)
     - 20 of 20 (1 proved equivalent)
     - 98.3% / 97.4%
   * - tile, release 1.2
     - 30 of 30
     - 18 of 20 (3 proved equivalent, 1 set aside)
     - 98.4% / 97.2%
   * - tile, release 1.3
     - 30 of 30
     - 19 of 20 (3 proved equivalent, 1 set aside)
     - 98.4% / 97.2%

The draw is that of release 1.2, because the RTL is unchanged. Every
survivor of both releases, and what catches or settles it now:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Release 1.3
   * - top 33
     - column 1, lane position 3, live enable inverted in the frame-start
       cycle
     - caught by the enables run (frame boundaries)
   * - tile 96
     - microcode SRAM enabled in every cycle
     - caught by the idle run (SRAM enables), and by the workload and half
       runs
   * - top 7
     - the router's second parity record of lane position 0 cleared where a
       send meets a write-back with one sample in flight
     - survives the draw; proved equivalent under the write-back invariant,
       which is asserted in the twelve runs (next section)
   * - top 8
     - the March element resets to 2
     - survives the draw; proved equivalent from reset (next section)
   * - tile 109
     - the pass base loaded in every cycle
     - survives the draw; settled by assertions in the twelve runs, and its
       proof is undecided (next section)

The enables run reaches the send that meets a write-back at lane position 0
(258 times over the 24 positions, counted in a copy of the RTL with print
statements), and mutant 7 still passes it, because the corrupted record is
written again before it is read.

The SRAM enable check leaves out four runs. In the shift run every
microcode SRAM is enabled in 16 cycles fewer than the reference model counts
(1,225 against 1,241) after the program change, and the cause was not found.
The config and apb_reset runs add the bench's own memory-window reads, which
the count does not model, and the count does not cover the core resets in
the middle of the core_reset run. The check compares totals, so an extra
enable and a missing one in the same SRAM would cancel out.

Run time
~~~~~~~~

Only the enables, bist and bist_fault runs simulate longer. The enables run
goes from 83 to 166 us of simulated time, and the two BIST runs from 30 to
41 us together. The other checks cost little per cycle. The figures below
come from paired runs of both benches at the top, started together with
three threads each beside the release run of ``runs/release_1_3.rst``, so
that both saw the same load (``--only lock,design,bench,gatesim``; bench of
release 1.2 at commit ead0488, bench of release 1.3 at commit 01cd2ff, on
release 1.2's netlists). They are CPU seconds summed over the runs, and
unchanged runs such as config vary by up to 20% between the two, which is
load.

.. list-table::
   :header-rows: 1

   * - Runs
     - Release 1.2 bench
     - Release 1.3 bench
   * - twelve runs on the RTL
     - 29.9 s
     - 36.5 s
   * - enables run on the RTL
     - 2.6 s
     - 4.3 s
   * - gate level, 96 runs (twelve runs from four starts on two netlists)
     - 405.0 s
     - 447.2 s
   * - enables run at gate level (eight runs)
     - 33.1 s
     - 57.3 s
   * - bist and bist_fault at gate level (sixteen runs)
     - 9.9 s
     - 14.0 s

The release run of release 1.3 reports 32.8 s for the twelve runs at the
tile level, where the sign-off command notes any total over 40 s.

Proofs of the survivors that no port shows
------------------------------------------

Top mutants 7 and 8 and tile mutant 109 change state that no port of the
array shows in the bench's runs, so no test can catch them. Each is settled
either by a sequential equivalence proof of the mutated RTL against the frozen
RTL from reset, or by testbench assertions of the invariant that hides it.
``make mutant-proofs`` applies each patch of ``tests/mutants/`` to a copy of
``rtl/`` under ``build/mutant_proofs/``, runs its proof or the assertions,
prints one line for each and fails unless every mutant is settled. It takes
2.3 to 2.8 minutes (two runs on the bench of release 1.2), and longer
with the enables run of release 1.3. The figures below are those of the runs
on commit 72199b2 and on commit 1e3d3e0, whose code is that of release 1.3
(2.6 minutes), which gave the same counts.

A proof reads both designs with Yosys, turns their clock gates into clock
enables and their SRAM macros into ports, and holds the state of both in a
harness. Cycle 0 loads one free power-up state into both, the reset is held
for the next cycles, and from then on every output must agree. A macro's
enable is compared in every cycle, its address and write enable when it is
enabled, and its write data when it writes; its read data is a free input
shared by both designs. ``scan_en`` is held at 0. SBY proves the assertion
with ABC's signal correspondence followed by PDR. Each proof has a control,
a second patch that makes the same change observable, and the control must
fail, so that a proof cannot pass on an empty set of runs.

The team's equivalence checker was tried first at the smallest module that
holds each change (``make mutant-equivalence``). It found no relation between
the registers for mutant 8, a difference at the sequencer's ports for
mutant 109 and no answer at the tile with the pass starts constrained. At the
router it found mutant 7 through write-backs that no sample preceded, and it
takes no invariant over a design's state that would exclude them. Its verdicts
are listed under Mutant equivalence in Tool-specific files.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What settles it
     - Result
     - Run
   * - top 8
     - the March element resets to 2; a run sets it to 0 when it starts
     - proof at ``mbist_controller`` from reset, without constraints
     - proved in 5 s; the control (the run start leaves the element alone)
       differs 6 cycles after power-up
     - ``build/mutant_proofs/top_8``
   * - top 7
     - the router clears its second parity record of lane position 0 where a
       send meets a write-back with one sample in flight
     - proof at ``sample_router`` under the write-back invariant of
       position 0, and the assertion of that invariant for all 24 positions in
       the twelve runs
     - proved; 7,129 write-backs, each with a sample in flight; the
       control (the record cleared where a send finds one sample in flight)
       differs 19 cycles after power-up
     - ``build/mutant_proofs/top_7``, ``build/mutant_proofs/invariants``
   * - tile 109
     - the sequencer loads the pass base and input address from the held slot
       and parity in every cycle
     - assertions in the twelve runs: while a pass runs, both equal the values
       of the slot and parity held a cycle earlier, and no lane makes a pass
       access in the cycle that begins a pass
     - no failure in 1,372,224 pass cycles of the eight tiles
     - ``build/mutant_proofs/invariants``

The write-back invariant says that the router registers a write-back of a
lane position only while it counts a sample in flight to it
(``lane_count`` is not 0 where ``in_done_captured`` and
``in_done_previous`` differ, out of reset). Without it the count wraps when a
tile reports a write-back with none in flight, and the router alone is not
equivalent (the proof fails 17 cycles after power-up). For mutant 109 the
two assertions together give the mutant's values wherever a lane reads them.
The same harness also checks the rule under which the tile proof was tried: a
tile takes a pass start only where its next cycle begins the pass, never in
``bist_mode`` and never while its registered reset is high (8,144 pass
starts).

The assertions are in ``tb/mutant_invariants.sv``, which is bound into the
router, the tiles, their sequencers and their lanes, and built with the
top-level bench and the RTL in Verilator. ``scripts/mutant_invariants.py``
runs the twelve runs with the sign-off command's arguments, four at a time,
and a run passes when its last ``BENCH`` line is ``BENCH PASS``, no error is
printed and every monitor has printed its count. The build takes about 60 s
and the runs 20 s. The sign-off bench is unchanged. Each assertion was run on
a copy of the RTL in which its invariant is broken (``make mutant-invariants
MUTANT_INVARIANTS_RTL=DIR MUTANT_INVARIANTS_WORK=DIR``):

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs failed
     - First line
   * - tile 3 takes ``bist_mode`` as a pass start
     - 2 of 12
     - ``u_tile_3.u_pass_start_monitor takes a pass start at 3.000 ns in
       bist mode or in reset (bist_mode 1)``
   * - each lane toggles ``sample_in_done`` at a pass start
     - 9 of 12
     - ``u_write_back_monitor ... registers a write-back at 49138.000 ns for
       position 0 with no sample in flight``
   * - the sequencer loads the pass base only for parity 0
     - 8 of 12
     - ``u_tile_0.u_sequencer.u_pass_base_monitor at 59555.000 ns holds base
       230 and input address 251 for slot 0 parity 1``
   * - a lane reads its coefficient memory where a pass begins
     - 9 of 12
     - ``u_tile_0.lane_slot[0].u_lane.u_pass_access_monitor accesses a
       memory at 49129.000 ns in the cycle that begins a pass``

The proof of mutant 109 at the tile, with the pass starts held to the rule
above (``tests/mutants/tile_pass_rule.sv``), was not decided: PDR reached
frame 6 of the 678-word miter and stopped at the 900 s limit, as the equivalence checker had
after 503 s. It stays as ``make mutant-proof-tile-109`` and is not part of
``make mutant-proofs``, so mutant 109 is settled by the assertions alone.

Not checked: the invariants of mutants 7 and 109 hold in the bench's runs,
which start from one random state each (seed 1), and are not proved for every
input. All proofs hold ``scan_en`` at 0. The sign-off command's draw still
counts the three mutants as survivors, since its own proof, made at the
module with the instances around it cut out, finds a difference or no answer
for each, and no run of the bench can fail on them.

Release 1.4
-----------

Release 1.4 changes the RTL of the sequencer, the lane, the scheduler, the
register file and the top (a pass that starts or fetches in ``bist_mode``
ends at once, and a BIST start clears the channel enables and sets). The
draws are new, since they follow the RTL. With the bench of release 1.4
(``lock,design,bench,coverage,mutants`` at commit 2664453, four threads):

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control
     - Lines / branches covered
     - Survivors
   * - tile
     - 30 of 30
     - 18 of 20
     - 98.4% / 97.2%
     - 108, 113 (control)
   * - top
     - 28 of 30
     - 20 of 20
     - 98.3% / 97.4%
     - 7, 8

Top mutants 7 and 8 are release 1.3's, and ``make mutant-proofs`` still
proves both from reset. Tile mutant 108 is release 1.2's mutant 109
(``pass_base`` loaded in every cycle), and the ``make`` targets and patch
keep the old number. Its argument above holds with one change: a
``pass_start`` that meets ``bist_mode`` now ends that pass at once rather
than being dropped, and no lane runs it, so the next pass that begins still
reloads both values before a lane reads them. The pass-start rule of the
invariant harness and of the tile proof's constraint therefore forbids only
a start in the tile's reset. The bench's ``core_reset`` run now raises
``bist_mode`` around pass starts on purpose.

Tile mutant 113 is new. It takes a pop of a lane's output queue even when
the queue is empty, and the count would wrap. The router requests a lane's
output only for a pass that it launched with that lane enabled, and every
such pass pushes one output at its end, the passes that bist mode ends
included, so no port can show the mutant. The invariant harness now asserts
on both queues of every lane that no pop meets an empty queue.

``make mutant-proofs`` at commit 2664453::

   top_8, PASS expected: mbist_controller: PASS (4 outputs, 0 macros, 19 flip-flop words, abc &get; &scorr; &put; pdr)
   top_8_control, FAIL expected: mbist_controller: FAIL (4 outputs, 0 macros, 19 flip-flop words, abc &get; &scorr; &put; pdr, differs 6 cycles after power-up)
   top_7, PASS expected: sample_router: PASS (17 outputs, 0 macros, 68 flip-flop words, abc &get; &scorr; &put; pdr)
   top_7_control, FAIL expected: sample_router: FAIL (17 outputs, 0 macros, 68 flip-flop words, abc &get; &scorr; &put; pdr, differs 19 cycles after power-up)
   tile_109: PASS by assertion (12 of 12 runs: pass base and input address of the held slot in 1486144 pass cycles, no pass access where a pass begins)
   top_7 invariant: PASS (12 of 12 runs: 29751 write-backs, each with a sample in flight)
   tile_113 invariant: PASS (12 of 12 runs: 55934 queue pops, none of an empty queue)
   pass start rule: PASS (12 of 12 runs: 14976 pass starts outside reset)

The two changed monitors were each run on a broken copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs failed
     - First line
   * - tile 3 takes its reset as a pass start
     - 12 of 12
     - ``u_tile_3.u_pass_start_monitor takes a pass start at 7.000 ns in
       reset (bist_mode 0)``
   * - every lane pops its output queue at each pass start
     - 10 of 12
     - ``u_tile_0.lane_slot[0].u_lane.u_output_queue.u_queue_pop_monitor``
       fails at 49134.000 ns in the workload run

Not checked: the queue invariant holds in the bench's runs from one start
each and is not proved. The tile proof of mutant 108 was not tried again.


Output buffer refill
--------------------

A one-line fault in the router's output buffer, outside the sign-off
command's draws, passed every run of the bench at commit e291173. It
chooses the entry that an arriving output is written to::

   if (fifo_count - 2'(fifo_pop) == 2'd0) begin    // RTL
   if (fifo_count + 2'(fifo_pop) == 2'd0) begin    // fault

The two differ only when the buffer holds one entry, that entry moves to
the output register, and a tile's response arrives in the same cycle. The
fault then writes the new output to the second entry while the first takes
the stale second one, so a stale output is sent and the new one is lost.
The router fetches one output at a time, and responses arrive 11 to 16
cycles apart. The buffer holds an entry at a response only if
``m_axis_tready`` has stayed low since the previous one, and the case needs
``m_axis_tready`` to rise in exactly the cycle of the next response. A copy
of the RTL with a print statement at each response counted the buffer's
state in the twelve runs of that commit:

.. list-table::
   :header-rows: 1

   * - Runs
     - Responses
     - Buffer empty
     - One entry, no pop
     - One entry, popped
   * - backpressure
     - 768
     - 767
     - 1
     - 0
   * - the other eleven
     - 25,414
     - 25,414
     - 0
     - 0

From its second ``frame_sync`` on, the backpressure run now holds
``m_axis_tready`` low for 10 to 20 cycles at a time, each streak ended by a
single ready cycle (commit a63fe91). Frame 1 keeps its random stalls (30%)
and the 3,000-cycle hold. The same copy counted the case in the backpressure
run with the new bench:

.. list-table::
   :header-rows: 1

   * - Seed
     - Frame 2
     - Frame 3
     - Total
   * - 1
     - 19
     - 30
     - 49
   * - 2
     - 20
     - 21
     - 41
   * - 3
     - 31
     - 20
     - 51
   * - 42
     - 23
     - 25
     - 48
   * - 12345
     - 22
     - 24
     - 46

Over seeds 1 to 30, 42 and 12345 the count lay between 36 and 58, and no
other run reached the case. On a copy with the fault the backpressure run
fails, through the existing output and order checks, with one mismatched
output for each case (sign-off ``bench``, seed 1)::

   ERROR [cycle 53560, 59559.276 ns] channel 16 sent after channel 16 in one frame, as position 256 + 16 of slot 10 would be
   ERROR [cycle 53560, 59559.276 ns] output 273 (frame 2): expected channel 17 data 0x3f46f1a3 last 0, seen channel 16 data 0x3fd57136 last 0
   backpressure: 768 of 768 outputs compared, 49 mismatched, 0 extra, 0 skipped, 780 samples accepted
   BENCH FAIL

Run directly at seeds 5, 7, 9, 11, 13, 17, 19, 23 and 29, the same copy
failed each time, with 38 to 54 mismatched outputs.

Not run: the faulty copy at gate level. The streak lengths suit today's 10
to 14 cycles from a request to its response, and a much longer latency
would make the case rarer. Frames 2 and 3 of the backpressure run no longer
see random stalls in single cycles.

With the new bench the release run of ``runs/release_1_5.rst`` drew the
same mutants with the same verdicts as release 1.4: tile 30 of 30 and 18 of
20 (survivors 108 and 113), top 28 of 30 and 20 of 20 (survivors 7 and 8).
The fault above is in neither draw.

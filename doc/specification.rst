Audio processing array specification
====================================

The audio processing array is the floating-point engine of a mixing console.
It processes 256 channels at 96 kHz on a 900 MHz core clock in the ASAP7 kit.
Eight identical SIMD tiles (``audio_tile``) are hardened once and placed eight
times around the top level (``audio_array``), which holds the channel
scheduler, the AXI4-Stream sample router, the APB3 register file and the
memory BIST controller. Port and register behaviour seen from outside is
given in the interface description.

Sizes and channel map
---------------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``LANES``
     - 3
     - lanes per tile (package ``audio_pkg``)
   * - ``SLOTS``
     - 11
     - channels served by one lane, one per pass
   * - ``WORDS``
     - floor(256 / ``SLOTS``) = 23
     - words per channel in the coefficient and state memories
   * - memories
     - 7 per tile, 56 in all
     - ``2 x LANES + 1`` per tile
   * - frame
     - 9,375 core cycles
     - 900 MHz / 96 kHz
   * - issue slots
     - at least 800
     - multiply-accumulate issues per channel and frame

The lane count follows the first synthesis of the tile (lane-count run
record): 36,208 cells with four lanes and 27,900 with three,
against an estimate of 27,000. Three lanes are nearer, so ``LANES`` is 3.
The RTL, the model and the programs take every size from ``LANES``, and the
four-lane build still elaborates and passes the bench (``SLOTS`` = 8,
``WORDS`` = 32, floor 1,100 issue slots).

The lanes of one row form a linear array: tile 0 lane 0 to tile 3 lane 3 in
the lower row, tile 4 lane 0 to tile 7 lane 3 in the upper row. Channel ``c``
runs in pass (slot) ``c / (8 x LANES)``, in tile ``(c % (8 x LANES)) / LANES``
and in lane ``c % LANES``. With 3 lanes, channel positions 256 to 263 of
pass 10 do not exist and are never enabled.

A slot's region in a lane's coefficient and state memories starts at
``slot x WORDS`` (a constant table in the RTL). The last two words of the
state region are the channel's input words: word ``WORDS - 2 + parity``
holds the sample accepted in a frame of that parity.

Frame and pass sequence
-----------------------

``frame_sync`` is a one-cycle pulse on ``clk``, nominally every 9,375
cycles. On each registered ``frame_sync`` the scheduler:

#. copies the acceptance enable set into the processing enable set, and the
   live ``CHANNEL_ENABLE`` registers into the acceptance set;
#. inverts the frame parity, which tags samples accepted from now on;
#. ends the old frame (see overrun below) and starts the new frame at slot 0.

Samples accepted during frame ``n`` carry parity ``n % 2`` and are processed
in frame ``n + 1``. A sample is accepted only if its channel is in the
acceptance set. Passes of frame ``n + 1`` use the processing set, which is
the acceptance set of frame ``n``. The router drains each pass's outputs,
and marks ``m_axis_tlast``, by the lane mask and last-pass flag captured
when the pass started, so the processing set may change at the next
``frame_sync`` while the last outputs of a frame are still being sent. An
enable change therefore takes effect for samples at the next ``frame_sync``
and for processing one frame later.

A pass runs one slot in every tile at once. The scheduler starts the passes
of a frame in slot order and skips a slot with no channel in the processing
set. It starts the pass of slot ``k`` when all of these hold:

* every tile has finished the previous pass;
* the router has taken every output of the pass started two passes before
  this one, counted continuously across frames (each lane's output queue has
  two entries);
* for the first pass of a frame, every sample of the old parity accepted by
  the router has been written into its state memory.

A pass issues ``pass_start`` with the slot, the processing parity and each
tile's lane enables. Every tile runs the program, including tiles whose
lanes are all disabled in that slot, so that the shift arrays work for any
channel pattern.

Overrun
~~~~~~~

A frame overruns when ``frame_sync`` arrives while one of its passes is
still running or not yet started. The sticky overrun flag is then set, the
pass in progress completes and sends its outputs, the passes not yet started
are dropped and added to ``DROPPED_PASSES``, and their channels send no
output for that frame. The last started pass becomes the frame's last pass
(its last output carries ``m_axis_tlast``). The new frame's first pass waits
for the conditions above. From the overrunning ``frame_sync`` until the pass
in progress ends, the router accepts no sample (``s_axis_tready`` is low),
because new samples carry the parity that pass is still reading.

A pass ends, for this rule, at the ``clk`` edge at which the scheduler has
seen the ``pass_done`` toggle of every tile. A ``frame_sync`` registered at
that edge or later finds the pass ended, and one registered an edge earlier
overruns. With ``m_axis_tready`` high and the outputs of earlier passes
sent, the pass's first output transfers on ``m_axis`` at the
(15 + t % 4 + p)th edge after the pass end, where p is the pass's first
enabled channel position (``c % (8 x LANES)``) and t = p / ``LANES``
its tile. ``m_axis_tvalid`` rises one edge earlier. With three lanes the
figures are as follows.

.. list-table::
   :header-rows: 1

   * - Tile of p
     - Lane 0
     - Lane 1
     - Lane 2
   * - 0
     - 15
     - 16
     - 17
   * - 1
     - 19
     - 20
     - 21
   * - 2
     - 23
     - 24
     - 25
   * - 3
     - 27
     - 28
     - 29
   * - 4
     - 27
     - 28
     - 29
   * - 5
     - 31
     - 32
     - 33
   * - 6
     - 35
     - 36
     - 37
   * - 7
     - 39
     - 40
     - 41

Cycle budget
~~~~~~~~~~~~

The first pass of a frame starts at most 13 cycles after ``frame_sync``,
when a sample arrived in the last cycle of the frame before and must be
written first (12 with one-beat sample buses). 13 + 11 passes x (800 issue
slots + 51 cycles) = 9,374 cycles of the 9,375. The 51 cycles outside the
issue slots cover the fetch and decode fill (4 cycles), the fold and drain
(``END_DRAIN_CYCLES`` = 10), the pass end and start round trip across the
spine (8) and the program's own set-up words. The workload program uses 38
of them (838 cycles a pass by the model's count). On the full workload the
bench measures passes starting every 834 cycles, so the 11 passes of a
frame end 13 + 9,174 cycles after ``frame_sync`` and leave 188 cycles of
frame slack, and it measures the issue slots (``mac_slots``).

Microcode
---------

Each tile has one 256 x 64 microcode memory. The sequencer starts at address
0 on ``pass_start``, fetches one word per cycle and broadcasts it to all
lanes through two register stages. Bit 63 selects a control word or a
datapath word.

Control words (bit 63 = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits 62:60
     - Operation
     - Fields
   * - 0
     - ``LOOP0`` (outer)
     - 59:48 iterations minus one, 47:40 address of the body's last word
   * - 1
     - ``LOOP1`` (inner)
     - as ``LOOP0``
   * - 2
     - ``END``
     - none
   * - 3
     - ``SETC`` coefficient address generator
     - 23:16 offset, 15:8 stride, 7:0 length
   * - 4
     - ``SETS`` state address generator
     - as ``SETC``
   * - 5 to 7
     - no operation
     -

A loop body starts at the word after the ``LOOP`` word and has at least two
words. When the fetch address equals the inner loop's last word and its count
is not zero, the next fetch is the inner body's first word and the count
decrements; otherwise the outer loop is tested the same way; otherwise the
address increments. A ``LOOP`` word inside an outer body reloads its counter
on every outer iteration. ``END`` stops the fetch; words fetched after it
are discarded. Control words are no operation in the lanes except
``SETC`` and ``SETS``, which load the address generator in cycle R. The
loop counters clear when ``END`` is decoded, and a ``LOOP`` load wins over a
decrement in the same cycle.

Datapath words (bit 63 = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Codes
   * - 62:60
     - multiplier operand A
     - 0 no multiply, 1 coefficient low, 2 coefficient high, 3 state data,
       4 register A, 5 product, 6 east shift register, 7 west shift register
   * - 59:57
     - multiplier operand B
     - 0 coefficient low, 1 coefficient high, 2 state data, 3 register B,
       4 product, 5 east, 6 west, 7 constant 1.0
   * - 56:55
     - accumulator
     - 0 none, 1 add the product, 2 restart (the product replaces the
       partial sum of its phase), 3 fold
   * - 54
     - register write enable
     -
   * - 53:51
     - register write address
     -
   * - 50:48
     - register write source
     - 0 accumulator result, 1 product, 2 state data, 3 coefficient low,
       4 coefficient high, 5 east, 6 west, 7 register B
   * - 47:45
     - register A address
     -
   * - 44:42
     - register B address
     -
   * - 41:40
     - coefficient access
     - 0 none, 1 read and post-increment, 2 read, 3 none
   * - 39:38
     - state access
     - 0 none, 1 read and post-increment, 2 read, 3 write register B and
       post-increment
   * - 37
     - state address
     - 0 address generator, 1 the pass's input word (read only, no
       post-increment)
   * - 36:34
     - shift
     - 0 none, 1 shift east, 2 shift west, 3 shift both, 4 load east from
       register A, 5 load west from register A, 6 load both, 7 none
   * - 33
     - output
     - register B becomes the lane's output of this pass
   * - 32:0
     - reserved, written as zero
     -

Accumulator codes 1 and 2 act only when operand A is not 0. "Coefficient"
and "state data" always mean the data read by the same word, and read as
zero in a word that did not read that memory. With bit 37 set, any state
access code reads the input word, with no write and no post-increment. A
program sets both address generators before it uses them in a pass.

Lane pipeline and latencies
---------------------------

Cycles are counted from the fetch F of a word. A value is "visible in cycle
X" when the register holding it was written at the end of cycle X - 1.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - F
     - microcode address issued to the memory
   * - F+1
     - word out of the memory; the sequencer decodes loops and ``END``
   * - F+2
     - first broadcast register
   * - D = F+3
     - second broadcast register, in the lane; decode
   * - R = D+1
     - register file read (A, B); coefficient and state addresses and enables
       issued; state write with register B; address generators step;
       ``SETC``/``SETS`` load
   * - R+1
     - memory data and register operands visible; multiplier operand
       select; register write, shift, load and output capture use the
       values visible in this cycle and write at its end
   * - R+1 to R+3
     - multiplier stages; the product is visible in R+4
   * - R+4, R+5
     - accumulator stages 1 and 2 for the product; the partial sum of that
       phase is visible again in R+6
   * - R+4 to R+6
     - fold of the two partial sums (the fold word's own R); the result is
       visible in R+7

Latencies the program must respect, with no interlock or bypass other than
the product operand:

.. list-table::
   :header-rows: 1

   * - Producer (word at R)
     - Consumer
     - Earliest consumer R
   * - register write
     - register read
     - R + 2
   * - multiply
     - multiplier operand "product"
     - R + 3 (the product register changes only when a multiply completes)
   * - multiply
     - register write source "product"
     - R + 3
   * - multiply
     - product read back through the register file
     - R + 5
   * - last accumulating word
     - fold
     - R + 2
   * - fold
     - register write source "accumulator result"
     - R + 6
   * - shift or load
     - shift register as operand or source
     - R + 1
   * - state write
     - state read of the same address
     - R + 1

A dependent multiply through the product forward is registered at R + 7,
inside the requirement of 8 cycles from the operand read. The two partial
sums alternate by cycle parity: consecutive accumulating words use
alternate sums. A sum starts with two restart words (one for each phase).
The output capture must come at least one cycle before ``END`` reaches R.

The pass ends ``END_DRAIN_CYCLES`` (10) cycles after ``END``'s decode cycle
D. At that edge each enabled lane pushes its output register into its
output queue and the tile toggles ``pass_done``. The output register is
cleared to zero at ``pass_start``. The register file, the shift registers,
the product, both partial sums with their flags and the fold result keep
their values from one pass to the next, and a core reset clears them to
zero.

Multiplier arithmetic
~~~~~~~~~~~~~~~~~~~~~

``fp32_multiplier`` is IEEE 754 single precision with round to nearest even
and these simplifications, which the model copies (flush and overflow are
decided on the rounded result, so a product that rounds up to the smallest
normal number stays normal):

* a subnormal operand is taken as zero of its sign, and a result below the
  smallest normal number is zero of its sign (flush to zero);
* any NaN operand, or zero times infinity, gives the quiet NaN 0x7FC00000;
* overflow gives infinity of the product's sign.

The constant 1.0 operand is 0x3F800000.

Accumulator arithmetic
~~~~~~~~~~~~~~~~~~~~~~

``fp_accumulator`` holds each partial sum as a sign ``s``, a biased exponent
``e`` (10 bits, bias 127) and a 40-bit magnitude ``m`` with the binary point
below bit 38, so that the value is ``(-1)^s x m x 2^(e - 127 - 38)``, and a
sticky special flag ``x``.

A product enters as ``m = {1'b0, 1'b1, fraction[22:0], 15'b0}`` and its own
exponent; a zero product enters as ``m = 0``, ``e = 0``. An infinite or NaN
product sets ``x``. A restart replaces the flag of its phase as well.

The accumulator has two partial-sum registers, one for each phase. The
product of a word at R enters in cycle t = R + 4 and belongs to phase
``(t - s) % 2``, where s is the cycle of the pass start, so that consecutive
accumulating words use alternate sums.

Stage 1 (cycle t) takes the partial sum of the phase (or zero, for a
restart) and the product, orders them by exponent (the sum first on a tie),
and shifts the smaller one right by the exponent difference, truncating the
bits shifted out (a difference of 40 or more gives zero).

Stage 2 (cycle t + 1) adds the magnitudes if the signs are equal. Otherwise
it subtracts the aligned one from the larger-exponent one and, if the
difference is negative, negates it and takes the other sign. If bit 39 of
the result is set, it shifts right by one (truncating) and increments the
exponent. A zero magnitude gets sign 0 and keeps its exponent, so a later
small product is aligned against it and truncated. The phase's register is written at
the end of t + 1. No left normalization happens in the loop. The addition
is commutative, so the order of the two operands never changes a result.

A fold word at R starts the fold in cycle t = R + 4. Its first cycle adds
the two partial sums as stages 1 and 2 do, including the right shift on bit
39; the second normalizes left until bit 38 is set, decrementing the
exponent; the third rounds the 40-bit magnitude to 24 bits, to nearest even,
renormalizing on a carry, and packs the result, which is visible in t + 3
and holds until the next fold. A zero magnitude gives +0.0, an exponent
above 254 after rounding gives infinity of the sign, an exponent below 1 gives zero of the
sign, and a set flag in either sum gives 0x7FC00000. Both partial sums and
flags are cleared at the end of cycle t, so that a product entering in t or
later starts from zero. An accumulating word at the fold's R - 1 is lost.

Memories and access rules
-------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Per
     - Wrapper (macro)
     - Users
   * - microcode 256 x 64
     - tile
     - ``sram_256x64`` (``fakeram_256x64``)
     - sequencer fetch, configuration
   * - coefficient 256 x 64
     - lane
     - ``sram_256x64``
     - coefficient address generator, configuration
   * - state 256 x 32
     - lane
     - ``sram_256x32`` (``fakeram7_256x32``)
     - state address generator, sample writes, configuration

Every SRAM chip enable is high only in a cycle that reads or writes it.
The microcode has every memory first and never waits. The microcode memory
is busy in every cycle from ``pass_start`` until ``END`` has been fetched. A
lane's coefficient and state memories are free in any cycle R whose word does
not access them, and in every cycle of a disabled lane. In a free cycle the
configuration access goes first, then a sample write. A program must leave the
state memory free at least once in every 64 cycles, so a sample waits at most
64 cycles for its write.

A configuration write to a memory that a pass is using lands in a free cycle
of that memory; a read of the same word by the pass in an earlier cycle sees
the old value and one in a later cycle sees the new one. A 64-bit word is
written whole from the staging register, so a pass never sees half of an
update. A disabled lane never accesses its coefficient or state memory for
the microcode.

Address generators
~~~~~~~~~~~~~~~~~~

Each lane has a coefficient and a state ``address_generator`` with an offset,
a stride and a modulo length (8 bits each). The address is ``slot base +
offset``, modulo 256. A post-incrementing access sets the offset to
``offset + stride``, less ``length`` when that is at least ``length``.
``SETC`` and ``SETS`` load all three in cycle R, and an access in R + 1 uses
the new values. The program keeps ``stride < length <= WORDS``. Offsets are
not reset at pass start.

Shift links
~~~~~~~~~~~

Each lane has a 32-bit east register and a 32-bit west register, clocked
from the tile's root branch. A shift east moves every east register one lane
east in the row (each lane takes its western neighbour's value), and a shift
west does the opposite, in one cycle across tile boundaries too. A lane at a
row end (strap ``shift_west_end`` for lane 0, ``shift_east_end`` for the
last lane) keeps its own register when it has no neighbour to receive from.
A disabled lane loads zero when the program loads a shift register, and
shifts like the others.

Sample input and output
~~~~~~~~~~~~~~~~~~~~~~~

Each lane holds two samples waiting for a free state cycle. The router holds
two credits per lane and sends a sample only with a credit; the tile returns
the credit by toggling ``sample_in_done`` for the lane when the sample has
been written. A second sample for one channel in a frame overwrites the
first.

Each lane has a two-entry output queue. The router drains the queues of
the oldest pass first, in channel order, by a request to a tile and lane,
which the tile answers with the sample in four beats and a toggle of
``sample_out_done`` with the last beat. One request is in flight at a time.

Tile buses
~~~~~~~~~~

The buses that cross the spine carry their words in beats on consecutive
cycles, so that the spine needs fewer tracks. Each word is framed by a
one-cycle valid to the addressed tile, or by the completion toggle on the
way back.

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Word
     - Beats
   * - sample input (``sample_in_beat``)
     - 20
     - 40 bits: data 31:0, lane 33:32, slot 37:34, parity 38, bit 39 zero
     - 2, low half first, ``sample_in_valid`` with beat 0
   * - configuration (``config_beat``)
     - 12
     - 48 bits: write data 31:0, address 39:32, lane 41:40, memory 43:42,
       high 44, broadcast 45, write 46, bit 47 zero
     - 4, low bits first, ``config_valid`` with beat 0
   * - output data (``sample_out_data``)
     - 8
     - the 32-bit sample
     - 4, low byte first, ``sample_out_done`` toggles with beat 3
   * - read data (``config_rdata``)
     - 8
     - the 32-bit read word
     - 4, low byte first, ``config_done`` toggles with beat 3

A tile acts on a sample when its last beat is in, and on a configuration
access when beat 3 is in. A configuration write, and an access that returns
no data, toggles ``config_done`` with no beats. The router starts a new
sample only after the last beat of the one before. The port's acceptance
rate does not change: in the workload's bursts ``s_axis`` transfers came
1 and 3 cycles apart in turn before (2.03 on average) and come 2 cycles
apart now (2.04). The pass broadcast (``pass_start``, slot and parity),
the lane enables, the completion toggles and ``pass_done`` stay one wire a
bit, because the pass round trip has no cycle to spare and a toggle must
survive a tile's closed root clock gate.

While ``bist_mode`` is 1, ``config_beat`` carries one March operation in
every core cycle (address 7:0, clear 8, data 9, write 10, valid 11), since
the memory window refuses accesses then. A tile loads its BIST registers
from the bus only in ``bist_mode``, and takes the address in every such
cycle, whether or not bit 11 marks an operation. The bus rests at zero
between configuration accesses, and its source and each tile's
``bist_mode`` come from the same register, so no configuration beat reaches
a tile as a March operation. Each tile returns its ``2 x LANES + 1`` fail
flags on one wire (``bist_fail``), which carries, from a register, the flag
selected by the low ``clog2(2 x LANES + 1)`` address bits (0 past the last
flag).

Read-back chains
~~~~~~~~~~~~~~~~

Output samples and memory-window read data return from the tiles on two
read-back chains (``readback_chain``), one for each reader. Each chain is 8
bits wide, with one stage register beside every tile, in two rows of four,
and a merge register at the reader. A stage loads its own tile's beat when
its select register (set from the reader's tile number) selects that tile,
and otherwise the beat of the stage before it. Both chains run from east
to west, toward the router and the register file at the west end of the
spine. Every stage, with its select register, has its own clock gate
beside its tile, open while the reader waits for a response and during
reset.

A beat from a tile at position p of its row (0 for the stage farthest from
the reader, so p = 3 - t % 4 for tile t) passes 4 - p row stages, the merge
register and the reader's capture register, which shifts in one beat a
cycle, 3 + t % 4 registers in all. The completion toggle of
each tile is delayed at the reader by as many registers as that tile's
beats pass, so that the response is taken in the cycle in which beat 3 has
entered the capture register, with beats 0 to 2 below it. The select
register is loaded two cycles after the reader sets the tile number, and a
tile sends beat 0 three cycles after it at the earliest. The next request
is issued only after the response. The delay registers are clocked during
reset, which lasts longer than the seven cycles they need to settle.

An output request takes 11 to 14 cycles from one issue to the next, by the
tile's position (11 for every tile with 32-bit buses and a fixed delay),
and one cycle more for each disabled channel position between them, so the
24 outputs of a pass drain in at most 336 cycles, well within the
834 cycles between pass starts. The barrier waits only for the outputs of
the pass started two before, so a program of fewer than about 345 cycles
with all 24 positions of a slot enabled is limited by the drain (270 cycles
with 32-bit buses). A memory-window read takes 16 to 19 core
cycles from the request to the data (13 before), and a write 12 to 15 (11
to 12), with ``pready`` low. An access that has reached the tiles always
completes, also when an APB reset drops its request, and a write to several
tiles completes only when the delayed toggle of every addressed tile has
been seen.

Clock domains and resets
------------------------

``clk`` (SDC ``core_clk``, 1.111 ns) clocks everything except the APB
interface, which runs on ``pclk`` (``apb_clk``, 10 ns, asynchronous). Both
resets are asynchronous at the pins and pass through a two-stage
``reset_synchronizer`` in their own domain. Every flip-flop has a
synchronous reset or none.

The core reset lasts 17 cycles after its synchronizer releases, so that
every flip-flop behind an opened clock gate sees edges with reset asserted.
It returns the core to its reset state and keeps SRAM contents. While it
lasts, ``s_axis_tready`` and ``m_axis_tvalid`` are low. A reset of the APB
domain alone leaves the core running.

The APB side and the core exchange one access at a time by a four-phase
request and acknowledge handshake. The command, address and write data are
held while the request is high, and the core copies them when it accepts.
The core acts only on a request rise seen after its own reset ended. If the
request falls before the core acknowledges (an APB reset), the core
completes or drops the access without acknowledging, and only then accepts
a new request. A core-in-reset level, held for 32 core cycles after the
core reset ends and synchronized into ``pclk``, makes the APB side end every
access with ``pslverr`` and drop its request. ``irq`` is the OR of the
enabled sticky flags in one core register, synchronized into ``pclk``.

Power management
----------------

Each tile's root clock gate sits at its clock pin and is enabled by a
register in the scheduler, placed beside the tile. The enable is the OR of a
pass in the tile's row, sample input or output pending for the tile, a
configuration access pending for the tile (signalled one cycle before the
register file drives the ``config_`` port), ``bist_mode`` and reset. The
enable registers reset to 1. Inside a tile a lane whose slot holds no
enabled channel gates its datapath, and the register file and pipeline
registers are gated by their enables, ORed with reset.

Test
----

Scan uses the kit's SDFH flip-flops, so chains invert. Each tile has two
chains. The top has 17: chains 0 to 15 each pass through one tile chain
(chains 2t and 2t + 1 through tile t), and chain 16 holds the APB domain.
The top's core flip-flops are dealt out over chains 0 to 15 from west to
east, each group of flip-flops that must stay together to the shortest
chain, so that the chains differ by a few flip-flops. A chain takes the
flip-flops west of its tile's scan input ahead of the tile and the others
after it. Chain 16 holds the flip-flops of the APB domain. The scan-shift
run gives each chain's length on the final netlists. Scan ports are declared in
the RTL with outputs tied low and are stitched after placement. Every clock
gate's test enable is ``scan_en``. No chain ends on a synchronizer's first
stage.

With ``scan_mode`` and ``scan_en`` at 1, a bit driven on ``scan_in[n]``
appears at ``scan_out[n]`` after exactly as many clock cycles as chain n has
flip-flops. It appears inverted when the chain holds an odd number of
inverting stages, counting every flip-flop (SDFH drives only QN) and every
inverter that the layout inserted on the chain.

With ``bist_mode`` at 1 and ``BIST_CONTROL.start`` written, the BIST
controller runs March C- on all 56 SRAMs in parallel over the configuration
bus: up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0), with
all-zero and all-one words, one operation a cycle. Each collar compares its
own read data and keeps a sticky fail flag. After the last operation and
16 cycles to settle, the controller steps the address from 0 to
``2 x LANES`` with no operation, one a cycle, and takes each tile's fail
wire into the map two cycles after each address (the tile's address
register, then its fail register), and only then reports done. The map reads back over APB. BIST destroys SRAM
contents. While ``bist_mode`` is 1 the sequencers stay idle, functional read
data is zero, ``s_axis_tready`` is low and memory-window accesses end with
``pslverr``.

``bist_mode`` may rise and fall at any point of a frame. A pass that a tile
sees start while its copy of ``bist_mode`` is 1 ends at once, and so does a
pass that is still fetching microcode when the tile's copy rises. Each such
pass ends as it would at its ``END`` word, with the drain and the
``pass_done`` toggle, so the scheduler always sees the pass end. While
``bist_mode`` is 1 the scheduler starts no pass and drops the passes that
wait in the frame, without counting them in ``DROPPED_PASSES``. A frame in
which ``bist_mode`` rose therefore ends, and what its passes send is free.
Samples that reached a lane wait in its input buffer until ``bist_mode``
falls. The frames that follow run normally.

A ``BIST_CONTROL.start`` write in ``bist_mode`` clears ``CHANNEL_ENABLE``,
and the start clears the scheduler's acceptance and processing sets, so no
frame starts a pass on the memories that the run overwrites. After a run,
software loads the memories through the window and writes
``CHANNEL_ENABLE`` again. As after reset, the first ``frame_sync`` after that
write starts accepting samples, and passes start in the frame after it.

Floorplan
---------

Tile
~~~~

The tile is a rectangle of 154.656 x 98.28 um with a core of 150.336 x
93.96 um (aspect 1.60). Its 27,900 synthesized cells (3,686 um2) and seven
SRAMs (3,861 um2) fill 54.0% of the core at the floorplan. Every port is on
the north long edge, which faces the spine in the lower row and, mirrored,
in the upper row. Ports are on M3 and M5, each lane's sample and shift
ports above its own logic, and the clock pin with the root clock gate at
the middle of the edge.

The seven SRAMs stand in one row along the south edge: lane 0 coefficient
and state memories, the microcode memory, then lanes 1 and 2. A lane's two
memories face their pin edges (M4) toward a shared pin channel 6.48 um wide,
fenced so that it holds only the collar cells and the hold buffers in front
of the SRAM pins. Lane logic fills the strip between the SRAM row and the
north edge, lanes from west to east. The tile routes M1 to M6. Over the SRAM
row the tile uses M6 only for supply straps, so that the top can run its
long buses there.

Top
~~~

The top die is 635.04 x 211.68 um, the frozen outline. Tiles 0 to 3 form
the lower row (R0) and tiles 4 to 7 the upper row (MX), with 4.32 um
channels between the tiles of a row and an 11.88 um spine between the rows
(44 rows). Tile
origins lie on the site grid and on the pitch of every vertical layer the
top uses, and the spine is a whole number of rows. All top cells are placed
in the spine and the channels. Top pins are on M4 and M6 at the spine's
ends: sample input and output, ``frame_sync``, APB, clocks, resets and test
inputs at the west end, scan outputs at the east end. The top routes M2 to
M7; M8 and M9 carry supply only.

The channel sets stand in four blocks east of B23, along tiles 3 and 7,
where the spine carries least. Their 776 registers (``CHANNEL_ENABLE``,
acceptance and processing) are placed there by the floorplan script, one
block for each column of tiles (tile ``n`` of the lower row and tile
``n + 4`` above it, the lane positions of ``channel_column``). A block holds
its 66 channels in slot order for each lane position, with a channel's three
registers in one column of the block and the registers in every second row.
The lookups form a chain from the east block to the west one, which ORs the
router's acceptance bit, the register file's read word and the slots'
occupancy, so only the chain and the broadcast inputs run between the
blocks and to the central logic (see the track budget below).

The rest of the central logic (scheduler, router, register file and BIST
controller) is placed by the placer. Drawn east by the channel-set blocks,
it lies along tiles 2 and 6, between the link stretches of B12 and B23: the
median x of the router's cells is 386 um, of the register file's 453 um,
of the BIST controller's 462 um and of the scheduler's 496 um. The ports are
at the west end, so their registers lie 230 um (sample data in and out) to
450 um (the input channel) east of the pins, and the APB bridge's ``pclk``
registers at 418 to 492 um. No relay stage was added: sign-off and flat
timing give the slack of these paths. Holding the central logic west of B01
was tried and failed: its registers fitted there, but its logic did not,
and the nets between them crossed B01 by the thousand (top routing record
of the fourth attempt). The scheduler's enable register and the tile reset
register of each tile are placed within 5 um of that tile's clock pin, and
each read-back chain stage beside its tile's data pins. A soft placement
blockage keeps the placer's cells out of the stretch where the shift links
of a boundary cross, from the first link pin of one tile to the last of the
next, and 30 um further east at B12.

The tile's shift ports lie at the two ends of its north edge
(``shift_east_in``, ``shift_west_out`` and ``shift_west_end`` at the west
end, the others at the east end), packed on M3 and M5 at the least pitch
that the pin placer allows, so that a shift link crosses the boundary in a
stretch of a few microns and uses a spine track only there. The other pins
are spread evenly over the edge between the two shift groups, in bus order
and on M3 and M5 in turn.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen as of commit 77baebb. Its last change repaired the hangs
that ``bist_mode`` caused in a running array (design review items R7-7 and
R8-1), so it changes the function in ``bist_mode`` and after a BIST start,
as the Test section states. The change before it (commits 17722e5 and
234a9ec) moved the channel-set lookups into column modules without changing
the function, and a netlist of that RTL was proved equivalent to the RTL of
release 1.1 (``make top-rtl-equivalence``). The freezes before were commits
ca27d84, 64d3524 and 47ce4ff. An RTL change needs a reason from a report, a
review or a failing test.

Both levels are laid out inside the outline below, the top with the
specified 12 um spine at 11.88 um. Release 1.4 signs off both levels in it,
in the release run of ``runs/release_1_4.rst``. The
sign-off command's own figure of core area is 14,125.6 um2 for the tile and
6,821.1 um2 for the top, which leaves out the tiles in the top's core box.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um2)
     - Core (um)
     - Core area (um2)
   * - ``audio_tile``
     - 154.656 x 98.28
     - 15,199.6
     - 150.336 x 93.96
     - 14,125.6
   * - ``audio_array``
     - 635.04 x 211.68
     - 134,425.3
     - 631.584 x 208.44
     - 131,647.4

Track budget
~~~~~~~~~~~~

Every top cell and every tile pin lies in the spine, so every top net runs
east or west along it. In 11.88 um the spine offers 247 M4 and 185 M6
tracks (432) for long wires, of which the four M6 supply straps take about
24. Its 304 M2 tracks also carry the row rails and the pin access of every
top cell, so they serve mainly local wiring. The table counts the wires
that must cross the channels between tiles 1 and 2 (B12, the middle of the
spine) and between tiles 2 and 3 (B23), before the tile buses were narrowed
(release 1.0) and now. It was drawn with the central logic west of B12.
Along tiles 2 and 6, where it lies now, the per-tile groups at B12 serve
tiles 0, 1, 4 and 5 instead, in the same number, and the read-back chains
cross B12 twice, since they run to the west end and back to their readers.
The placed counts below are the measure.

.. list-table::
   :header-rows: 1

   * - Group
     - B12 before
     - B12 after
     - B23 before
     - B23 after
   * - pass broadcast (start, slot, parity)
     - 6
     - 6
     - 6
     - 6
   * - sample input bus
     - 39
     - 20
     - 39
     - 20
   * - output request lane
     - 2
     - 2
     - 2
     - 2
   * - configuration bus
     - 47
     - 12
     - 47
     - 12
   * - BIST command (on the configuration bus after)
     - 12
     - 0
     - 12
     - 0
   * - ``scan_en``, ``scan_mode``, ``bist_mode``, tile reset
     - 4
     - 4
     - 4
     - 4
   * - sample output (router control to output registers at the east
       end before)
     - 11
     - 0
     - 11
     - 0
   * - scan chains
     - 17
     - 17
     - 17
     - 17
   * - read-back selects (tile number and clock enable, two chains)
     - 8
     - 8
     - 8
     - 8
   * - per tile in (lane enables, clock enable, three valids), 7 a tile
     - 28
     - 28
     - 14
     - 14
   * - per tile out (toggles, and fail flags 7 before and 1 after), 13
       and 7 a tile
     - 52
     - 28
     - 26
     - 14
   * - read-back chains, two chains in two rows, 32 and 8 wires
     - 128
     - 32
     - 128
     - 32
   * - shift links, 64 a row
     - 128
     - 128
     - 128
     - 128
   * - channel sets to the central logic (the blocks east of B23 now)
     - 0
     - 0
     - 0
     - 143
   * - total
     - 482
     - 285
     - 442
     - 400

The measures are chosen by what they free at every cut east of the
central logic:

.. list-table::
   :header-rows: 1

   * - Measure
     - Wires freed at B12
     - Cost
   * - read-back chains at 8 wires, 4 beats
     - 96
     - up to 3 cycles more for each output and read
   * - configuration bus at 12 wires, 4 beats, carrying the BIST command
       in ``bist_mode``
     - 47
     - 3 cycles more for each configuration access
   * - sample input bus at 20 wires, 2 beats
     - 19
     - one cycle of bus time more for each sample
   * - one BIST fail wire a tile
     - 24
     - 10 cycles more for each BIST run
   * - sample output port at the west end, output registers beside the
       router's control
     - 11
     - none
   * - shift pins packed at the tile corners, no top cell in the link
       stretches
     - none; the links cross each boundary within about 12 um
     - none

Kept at full width: the pass broadcast, the lane enables and every
completion toggle, since the pass round trip has no cycle to spare and a
toggle must survive a closed root clock gate; the BIST command, since
March issues one operation every cycle; and the shift links, which are
point-to-point and cross each boundary only in the link stretch.

West of B12 the count depends on the placement. B01 carries the ports'
wires to the central logic (about 170), the traffic of tiles 0 and 4 and
both read-back chains twice, since they end at readers east of tile 0.
Inside the central logic its own wiring comes on top. On placed layouts
(``make spine-cuts``, nets with pins on both sides of a cut, with repeaters
and local wiring) the densest cut is now B23, with 468 nets, where the
shift links, the traffic of tiles 3 and 7 and the channel-set nets meet.
B12 has 440, the middle of the central logic 383 and the middle of the
channel-set blocks 242.

The channel sets decided the spine's width. With their 776 registers and
their lookups (a 256-to-1 selection of the router, the register file's eight
read words and the scheduler's slot occupancy and lane masks) spread over
the central logic, 540 to 640 nets crossed it, and the global router ended
at 11.88 um with 3,824 tracks of overflow (3,233 in the fourth attempt's run
at a density of 0.75 without the blockage east of B12). Without them (a
trial with 24-bit sets) it ended with none on M2, M4 and M6, and the central
logic's densest cut fell to 377 nets. Placing the registers in channel order
or beside their tiles, with the lookups as synthesized, made it worse (4,667
and 16,107 tracks), since each lookup still gathered bits from the whole
array. The column lookups (``channel_column``) end in a chain, so the wires
between the blocks and to the central logic are those of the table below,
and the blocks stand where the spine's own traffic is least.

.. list-table::
   :header-rows: 1

   * - Channel-set nets between the blocks and the central logic
     - Nets
   * - write data of ``CHANNEL_ENABLE``
     - 32
   * - word hits, and the write enables that synthesis builds for each word
     - about 17
   * - resets of the register file and the scheduler, a tie cell
     - 3
   * - router's channel (slot and lane position) and ``frame_start``
     - 10
   * - scheduler's next slot (one-hot)
     - 11
   * - acceptance bit, read word and slot occupancy (chain results)
     - 44
   * - lane masks of the next slot
     - 24
   * - access clock and set clock, after their gates
     - 2
   * - total, counted on the synthesized netlist
     - 143

The top routing record of the fifth attempt gives the placed counts at
every cut and the global router's overflow for each layout that was tried.

Clocks
------

``clk`` enters at the west end of the spine and runs on a buffered trunk to
the spine's centre, then on a balanced tree to the eight tile clock pins.
The top's registers hang off that tree with a latency matched to the tiles'
insertion delay, taken from the tiles' timing views. Port budgets count
from the mean clock arrival at the registers, so the insertion delay is
published for the chip to balance, and every register on a port path lies
within 30 ps of that mean. In each tile the root clock gate sits at the
clock pin, and the SRAM clock pins hang on the register tree. ``pclk``
enters at the west end and runs about 430 um along the spine to the APB
bridge's registers.

The tree builder leaves some leaf nets of the top well ahead of the others.
A timing ECO on the routed top therefore puts a buffer after the driver of
every leaf net whose registers arrive more than 15 ps before the mean at
SS, and ahead of the clock pins of any port register still more than 20 ps
early. It then repairs hold with the core ports' hold budgets starting 25 ps
early, since flat timing counts those budgets from the mean over the tiles'
registers as well, which lies ahead of the top's own.

Power grid and IR drop
----------------------

The tile grid has M1 and M2 rails, M5 straps across the logic and densely
across the SRAMs, and M6 straps (the tile's supply pins) over the logic
strip and on at most a fifth of the band's tracks. The top adds M7 straps
over the tiles and the spine, and M8 and M9 from a 50 um array of
alternating VDD and VSS bumps. The bumps are the grid's only feed points,
each entered as points spread over its 16 um pad on the M9 straps.

Static drop scales with current, so 3% at 1.25 times full-load power is
2.4% at full load. It is shared as 0.7% inside the tile and 1.7% in the top
grid down to the tile pins. The full 256-channel workload is the sign-off
workload. SRAM power for IR is 1.5 mW per 256x64 and 1.0 mW per 256x32
macro, 72 mW for the 56 macros (9 mW a tile).

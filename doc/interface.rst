Audio processing array interface
================================

The array has a core clock domain (``clk``) and an APB domain (``pclk``).
``frame_sync`` and both AXI4-Stream ports are synchronous to ``clk``. The
APB3 port is synchronous to ``pclk``. The only asynchronous inputs are the
two resets and the APB crossing inside the array.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``frame_sync``
     - in
     - 1
     - clk
     - one-cycle pulse at each frame start
   * - ``s_axis_tdata``
     - in
     - 32
     - clk
     - input sample, FP32
   * - ``s_axis_tdest``
     - in
     - 8
     - clk
     - channel of the input sample
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - clk
     - AXI4-Stream handshake; ``s_axis_tready`` is registered
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - accepted and ignored
   * - ``m_axis_tdata``
     - out
     - 32
     - clk
     - output sample, FP32
   * - ``m_axis_tdest``
     - out
     - 8
     - clk
     - channel of the output sample
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - clk
     - AXI4-Stream handshake; outputs are registered
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - set on the last output of a frame
   * - ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     -
     - pclk
     - APB3 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     -
     - pclk
     - APB3 response
   * - ``irq``
     - out
     - 1
     - pclk
     - level interrupt, OR of the enabled sticky flags
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static
     - test control, 0 in functional mode
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 17
     - clk, pclk
     - scan chains; chain 16 is the APB domain
   * - ``bist_mode``
     - in
     - 1
     - static
     - memory BIST mode

AXI4-Stream sample input
~~~~~~~~~~~~~~~~~~~~~~~~

A transfer completes on a rising edge of ``clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both 1. ``s_axis_tdest`` names the channel (0 to 255).
A sample for a channel outside the acceptance set is accepted and discarded.
A sample for an accepted channel is written into the channel's input word of
the current frame parity, and a second sample for the same channel in one
frame overwrites the first. ``s_axis_tready`` is 0 during the core reset, in
``bist_mode``, from an overrunning ``frame_sync`` until the pass in progress
ends, and while the router's two-entry input buffer is full.

The first ``frame_sync`` after reset starts frame 0 (parity 0). A sample
accepted on the clock edge that registers a ``frame_sync`` pulse belongs to
the new frame, and one accepted a cycle earlier to the old frame. The input
accepts about one sample every two cycles, and at most one every four cycles
to one lane position (one channel, or channels ``8 x LANES`` apart).

AXI4-Stream sample output
~~~~~~~~~~~~~~~~~~~~~~~~~

Each pass produces one output for every enabled channel of its slot. Outputs
leave in pass order and, within a pass, in channel order. ``m_axis_tdest``
is the channel. ``m_axis_tlast`` is 1 on the last output of the frame's last
pass. ``m_axis_tvalid`` stays 1 with stable data until ``m_axis_tready``
is 1. ``m_axis_tready`` reaches the output register enables through one
gate, so that a transfer can complete in every cycle. Backpressure stalls passes and never loses an output.

Register map
------------

Registers are 32 bits wide at word addresses on ``paddr``. A write to a
read-only register is ignored, and an access to an unmapped address, or with
``paddr[1:0]`` not zero, ends with ``pslverr``. Except for an access in
flight when ``rst_n`` falls (see Resets), an access that ends with
``pslverr`` has no other effect. Bits that the table does not list read 0
and ignore writes. Every register except ``MEM_SELECT`` resets with the
core. ``MEM_SELECT`` has no reset: it is unknown after power-up and keeps
its value through both resets. It stays accessible in
``bist_mode``; only ``MEM_DATA`` and ``MEM_DATA_HIGH`` end with ``pslverr``
there. A ``MEM_DATA_HIGH`` write loads the staging register of every tile,
whatever the tile fields, because each tile has one. ``BIST_CONTROL`` reads
as 0, and a start while a run is in progress is ignored. A ``STATUS``
overrun clear in the cycle of a new overrun leaves the flag set, and a
``DROPPED_PASSES`` clear in the cycle of new drops leaves them counted.
``prdata`` changes only in the cycle in which ``pready`` ends an access,
holds its value between accesses, and ``presetn`` clears it.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ARRAY_INFO``
     - RO
     - 7:0 lanes per tile, 15:8 tiles, 23:16 slots
   * - 0x004
     - ``STATUS``
     - RO, W1C
     - 0 overrun (sticky, write 1 to clear), 1 frame in progress (a pass
       runs or a pass of the frame has not started), 2 BIST done, 3 BIST fail
       (any macro), 4 BIST running. BIST done, BIST fail and the
       ``BIST_FAIL`` map hold until the next start or a core reset, and a
       run abandoned when ``bist_mode`` falls leaves done at 0
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0 overrun
   * - 0x00C
     - ``DROPPED_PASSES``
     - RO, write clears
     - 15:0 passes dropped by overruns, saturating
   * - 0x020 to 0x03C
     - ``CHANNEL_ENABLE[0..7]``
     - RW
     - register n, bit b enables channel 32 n + b
   * - 0x040
     - ``MEM_SELECT``
     - RW
     - 7:0 word address, 9:8 memory (0 microcode, 1 coefficient, 2 state),
       11:10 lane, 14:12 tile, 16 all lanes, 17 all tiles. Memory code 3,
       or a lane of ``LANES`` or more in a coefficient or state access,
       selects no memory: a read returns 0, a ``MEM_DATA`` write is
       ignored, neither ends with ``pslverr``, and ``MEM_DATA`` still
       increments the address. A state write with bit 16 set writes every
       lane, whatever the lane field
   * - 0x044
     - ``MEM_DATA``
     - RW
     - write: the word (a 64-bit memory takes ``{staging, pwdata}``); read:
       bits 31:0 of the word. The address then increments by 1, modulo 256
   * - 0x048
     - ``MEM_DATA_HIGH``
     - RW
     - write: the tiles' staging register (bits 63:32); read: bits 63:32 of
       the word. The address does not increment
   * - 0x050
     - ``BIST_CONTROL``
     - WO
     - 0 start (only in ``bist_mode``; otherwise ignored)
   * - 0x054 to 0x05C
     - ``BIST_FAIL[0..2]``
     - RO
     - bit ``7 t + m`` of the 56-bit map (``2 LANES + 1`` bits a tile): tile
       ``t``, macro ``m`` (0 to 2 coefficient memory of lane ``m``, 3 to 5
       state memory of lane ``m - 3``, 6 microcode); bits above 55 read 0

Reads of the memory window use the tile and lane fields and ignore the
broadcast bits. Memory-window accesses end with ``pslverr`` in
``bist_mode``. An access to the microcode memory waits until no pass is
fetching, and one to a lane memory waits for a free cycle of that memory,
with ``pready`` low.

Tile ports
----------

Every tile input except ``clk``, ``reset``, ``clock_enable``, the straps,
the test controls and ``shift_*_in`` is captured in a register of the tile,
and every output comes from a register. The top drives tile inputs from its
own registers. Events out of a tile are toggles, so that they survive a shut
clock gate: the top compares each with its own copy.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``reset``, ``clock_enable``
     - in
     - 1
     - core clock, synchronous reset (active high), root clock gate enable
   * - ``scan_mode``, ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     -
     - test
   * - ``shift_west_end``, ``shift_east_end``
     - in
     - 1
     - row-end straps, tied at the top
   * - ``shift_east_in``, ``shift_east_out``
     - in, out
     - 32
     - east shift link: in from the western tile's last lane, out from this
       tile's last lane
   * - ``shift_west_in``, ``shift_west_out``
     - in, out
     - 32
     - west shift link: in from the eastern tile's lane 0, out from lane 0
   * - ``pass_start``, ``pass_slot[3:0]``, ``pass_parity``, ``pass_lane_enable``
     - in
     -
     - start a pass (one-cycle pulse) for a slot, reading the input word of
       that parity, with each lane's enable
   * - ``pass_done``
     - out
     - 1
     - toggles when the pass ends
   * - ``sample_in_valid``, ``sample_in_beat[19:0]``
     - in
     -
     - one sample to a lane's input word in two beats, the valid (a
       one-cycle pulse) with beat 0 (word in the specification's Tile
       buses)
   * - ``sample_in_done[LANES-1:0]``
     - out
     -
     - toggles when a lane has written a sample (one credit back)
   * - ``sample_out_request``, ``sample_out_lane``
     - in
     -
     - pop the head of a lane's output queue (one-cycle pulse)
   * - ``sample_out_done``, ``sample_out_data[7:0]``
     - out
     -
     - the popped sample in four beats, low byte first; the toggle with
       beat 3
   * - ``config_valid``, ``config_beat[11:0]``
     - in
     -
     - one configuration access in four beats, the valid (a one-cycle
       pulse) with beat 0; fields write, broadcast, high, memory, lane,
       address and write data. ``config_high`` selects the
       staging register on a write (memory and lane ignored, one staging
       register a tile) and bits 63:32 on a read (0 for the state memory);
       ``config_broadcast`` writes every lane; memory code 3 completes with
       no access
   * - ``config_done``, ``config_rdata[7:0]``
     - out
     -
     - toggles when the access is complete; a read sends its word in four
       beats, low byte first, and toggles with beat 3
   * - ``bist_mode``
     - in
     - 1
     - static; the collars own the memories
   * - ``config_beat[11:0]`` in ``bist_mode``
     - in
     - 12
     - one March operation on every memory of the tile in each cycle
       (address 7:0, clear 8, data 9, write 10, valid 11), or a clear of
       the fail flags
   * - ``bist_fail``
     - out
     - 1
     - the sticky fail flag selected by address bits 2:0, in the order of
       the ``BIST_FAIL`` map (0 for 7)

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` falls
     - ``s_axis_tready`` and ``m_axis_tvalid`` are low from the third
       ``clk`` edge after ``rst_n`` falls; passes, queues, enables and
       registers return to reset; SRAM contents are kept; an APB access in
       flight ends with ``pslverr`` and may have taken effect, also after
       the reset ends, when its register keeps the written value
   * - ``rst_n`` rises
     - the core stays in reset for 17 cycles after its synchronizer
       releases, and tiles one cycle more; APB accesses end with
       ``pslverr`` until the core-in-reset level, held 32 core cycles after
       the core reset ends, has crossed into ``pclk``; counting the first
       ``clk`` edge after ``rst_n`` rises as edge 1, ``s_axis_tready`` rises
       after edge 21, and the first ``frame_sync`` registered at edge 20 or
       later starts frame 0
   * - ``presetn`` falls
     - the APB side returns to idle and drops its request; the core keeps
       running, completes or drops an access whose request fell without
       acknowledging it, and accepts no new request before that
   * - ``presetn`` rises
     - the first access is accepted in the next ``pclk`` cycle and waits, with
       ``pready`` low, until the core has finished any dropped access
   * - ``bist_mode`` rises or falls
     - a BIST run in progress is abandoned when it falls, and SRAM contents
       are lost; at any point of a frame, a pass that starts or fetches
       while it is 1 ends at once and the frame's waiting passes are
       dropped uncounted, so the frame ends; a BIST start clears
       ``CHANNEL_ENABLE`` and both channel sets (specification, Test)
   * - ``scan_mode``, ``scan_en``
     - static test controls; every clock gate is open while ``scan_en`` is 1

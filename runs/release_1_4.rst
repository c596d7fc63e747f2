Release 1.4
===========

Release 1.4 is commit 5b0f92b. It repairs two hangs that ``bist_mode``
caused in a running array (design review R7-7 and R8-1) and times the SRAM
macros at SS and FF with factors drawn from the kit's own flip-flop data
(R8-2). Both levels were laid out again.

- RTL (commit 77baebb). A pass that starts, or is still fetching, while a
  tile sees ``bist_mode`` ends as at its ``END`` word, with the drain and the
  ``pass_done`` toggle. The scheduler drops a frame's waiting passes in
  ``bist_mode``, uncounted. Lanes take no sample into the state memory in
  ``bist_mode``. A ``BIST_CONTROL.start`` write clears ``CHANNEL_ENABLE`` and
  both channel sets.
- Tests (commits 997bd2f to 592df69). The bist run goes on with a BIST run
  between checked frames at the nominal frame period, then a memory-window
  write, a program load and two checked frames. The core_reset run raises
  ``bist_mode`` at each of 64 offsets from ``frame_sync`` and checks the frame
  after each. No run was added.
- SRAM timing (commit 584836c). Derates of 1.67 and 0.63 on the macros'
  delays and 1.42 and 1.75 on their setup and hold checks, in the tile's
  constraints and in flat timing, and the SRAM clock buffers fed three
  levels above their leaf.
- Top flow (commit d12defa). Slew repair on the global routes and in the
  timing ECO (``runs/top_slew_repair.rst``).
- Flat timing (commit cf70d7a) counts an output pin with no net as unloaded.

Tests against the old RTL
-------------------------

Both tests were run on the RTL of release 1.3 (commit a076b8c) with the new
bench, and fail there::

   CHANNEL_ENABLE[0] after a BIST start: read 0xffffffff from 0x020, expected 0x00000000
   STATUS 100 cycles after frame_sync 4: read 0x00000007 from 0x004, expected 0x00000004
   microcode write after the BIST run: write of 0x00000104 to 0x044 still without pready after 50 pclk cycles
   BENCH FAIL

   frame 2 still in progress 440 cycles after bist_mode fell (rose 0 cycles after frame_sync, held 200), STATUS 0x00000002 after 7 reads
   BENCH FAIL

On release 1.4's RTL both pass at both levels and on both levels' netlists
(sign-off ``bench`` and ``gatesim``). In the bist run the BIST run takes
2,644 core cycles with frames running, as from reset, and the microcode
write after it completes in 9 ``pclk`` cycles. In the core_reset run 12 of
the 64 offsets cut a pass in flight.

Runs
----

The record of ``runs/signoff.csv`` was renewed first, from whole runs of
both levels at commit c7f9374 with ``--record``, since a release run
compares its figures with the record and may not write it. The tile's run
gave ``SIGNOFF PASS`` (28 checks). The top's first run was started beside
the tile's, and its ``levels`` check failed (``no run of its own has judged
this GDS``), while its power counted the tiles only by their Liberty views
(2.53 mW). Run again after the tile's run had ended, it gave ``SIGNOFF PASS``
(29 checks, 154.44 mW). The own checks then ran on the same build and all
passed.

From a clean checkout of commit 5b0f92b, with an empty build folder and
home, ``make signoff SIGNOFF_RUN_ARGS=--release`` rebuilt both levels, ran
the sign-off command's release run on each and then every own check. Its
summary, as printed::

   == tile_layout
      pass (124 s)
   == tile_signoff
      pass (1059 s)
   == top_layout
      pass (163 s)
   == bumps
      pass (0 s)
   == top_views
      pass (9 s)
   == top_signoff
      pass (1732 s)
   == flat_timing
      pass (59 s)
   == clock_arrivals
      pass (18 s)
   == ir_sum
      pass (0 s)
   == targets
      pass (427 s)
   == scan_shift
      pass (4 s)
   == xcheck
      pass (0 s)
   == handoff
      pass (12 s)

   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS audio_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its final DEF files equal those of the record build of commit c7f9374 byte
for byte. Every figure of the two release reports equals the record runs'
but the bench's simulation time, and the flat timing, clock arrival and
target figures equal those taken on the record build, so the figures below
are those of the release layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - tile setup / hold (sign-off)
     - +33.6 / +12.9 ps; setup on an SRAM read (estimate)
     - +31.5 / +13.9 ps, SRAMs derated by 10%
   * - top setup / hold (sign-off)
     - +90.0 / +15.2 ps
     - +149.9 / +16.0 ps
   * - flat setup / hold
     - +25.7 ps (``m_axis_tdest[3]``), +34.1 ps on SRAM reads (estimate) /
       +14.2 ps
     - +31.2 / +14.5 ps
   * - root enables, setup / hold
     - +474.4 / +218.8 ps
     - +450.5 / +231.0 ps
   * - shift links, setup / hold
     - +544.5 / +69.0 ps
     - +540.5 / +88.1 ps
   * - port registers from their mean, SS / FF
     - 14.2 / 10.5 ps
     - 3.3 / 4.7 ps
   * - clock pins of both levels, spread at SS
     - 126.6 ps, SRAM pins early by design
     - 52.9 ps
   * - top cells at synthesis, cell area (sign-off)
     - 8,956, 2,395.7 um2
     - 8,908, 2,168.9 um2
   * - top wire length
     - 231,282 um
     - 225,092 um
   * - tile power, top power (sign-off)
     - 18.99 mW, 154.44 mW
     - 18.98 mW, 154.29 mW
   * - IR sum at 1.25 x, VDD / VSS (estimate)
     - 1.461% / 1.440%
     - 1.445% / 1.473%
   * - cells in all levels
     - 271,074 (tile 31,442, top 19,538)
     - 235,281
   * - SLVT share, tile / top
     - 15.49% / 10.44%
     - 12.49% / 7.84%
   * - clock-gated flip-flops, array (top's own)
     - 97.07% (55.06%)
     - 97.07% (55.06%)
   * - standard-cell power: full load, half, every other channel, idle
     - 86.8 mW, 52.2%, 56.4%, 3.3%
     - 86.8 mW, 52.1%, 55.9%, 3.1%
   * - scan chains, top / tile
     - 15 of 2,334, one of 2,333 and one of 138 / 2,190
     - 16 of 2,333 and 2,334 and one of 138 / 2,190
   * - coverage lines / branches, tile and top
     - 98.4 / 97.2%, 98.3 / 97.4%
     - 98.4 / 97.2%, 98.3 / 97.4%
   * - mutants, tile and top
     - 30 of 30 and 18 of 20; 28 of 30 and 20 of 20
     - 30 of 30 and 19 of 20; 28 of 30 and 20 of 20

The mutant draws follow the RTL, so release 1.4's draw is not release 1.3's.
Its survivors are top 7 and 8 and tile 108 and 113 (``runs/mutants.rst``,
Release 1.4). The figures that got worse, and why, are listed in the README
(Targets).

Report excerpts
---------------

Items of the two record runs' reports (``report.json``), shortened::

   audio_tile  PASS slack/setup/func/SS: 0.03358 ns (at least 0), lane_slot[0].u_lane.u_coefficient_memory.u_macro/rd_out[34] to lane_slot[0].u_lane.u_multiplier.partial_low[31]$_DFFE_PP_/D
   audio_tile  PASS slack/hold/func/FF: 0.012882 ns (at least 0), shift_east_in[22] to lane_slot[0].u_lane.east[22]$_SDFFE_PP0P_/D
   audio_tile  PASS mutants/control: 90 % (at least 70), 18 of 20 caught (3 others proved equivalent, 1 set aside)
   audio_tile  PASS gatesim/final/core_reset: passes from seed1, seed2, seed3, ones
   audio_array PASS slack/setup/func/SS: 0.090024 ns (at least 0), m_axis_tready to u_sample_router.fifo_channel[1]$_DFFE_PP_/D
   audio_array PASS slack/hold/func/FF: 0.015171 ns (at least 0), u_channel_scheduler.processing[97]$_DFF_P_/QN to u_channel_scheduler.acceptance[2]$_DFF_P_/SI
   audio_array PASS mutants/all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 2 set aside)
   audio_array PASS gatesim/final/bist: passes from seed1, seed2, seed3, ones
   SIGNOFF PASS audio_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS audio_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Not checked
-----------

``make power-reports`` and ``make top-rtl-equivalence`` were not run. The
latter compares the top's RTL with release 1.1's, which release 1.4 no
longer equals in ``bist_mode``. ``make mutant-proofs`` passed on its own at
commit 2664453. The SRAM factors are the kit's flip-flop factors, since no
SS or FF view of the macro exists.

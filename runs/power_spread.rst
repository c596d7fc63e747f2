Half-load power with every other channel enabled
================================================

The first full pass measured 60.1% of full-load standard-cell power with
every other channel enabled, against at most 60%, while channels 0 to 127
took 52.2%. The unit breakdown (``scripts/power_units.tcl``, now part of
``make target-power``) found the cause. With every other channel enabled
every slot holds an enabled channel, so all 11 passes run in every tile and
the tile's root clock runs for 98% of the frame, as at full load. The lanes
with no enabled channel were already quiet below their datapath gates
(12 such lanes took 3.98 mW against 40.94 mW at full load), but every
register on the root branch was clocked in every cycle of every pass:

- the two entries of each lane's output queue and sample buffer, which load
  only on a push or a pop;
- each lane's east and west shift registers (64 flip-flops), which the
  workload's programs do not use at all;
- the tile's staging, read-data and output-data registers.

Each of these now has its own clock gate, opened by its load condition or
by reset (commit 47ce4ff). The shift registers' gates open on the decoded
shift or load word, which every lane of a row receives alike, so a disabled
lane still passes data along its row. The registers that are used in every
pass (the sequencer, the microcode broadcast and the port capture
registers) and the root clock tree were left as they are: they cost the same
in every load that runs 11 passes, and any 128-channel pattern that fills
all 11 slots costs the same as every other channel, which is therefore the
worst such pattern.

Before and after
----------------

Standard-cell power at the typical corner over frame 1, summed over the
eight tiles, in mW. Before: the first full pass (tile layout of commit
09dbad1). After: the layouts of commits 4024f2f (tile) and 4e0a713 (top),
``make target-power``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Full before
     - Full after
     - Every other before
     - Every other after
   * - shift registers
     - 1.976
     - 0.276
     - 1.922
     - 0.227
   * - output queues
     - 2.698
     - 1.065
     - 2.230
     - 0.567
   * - sample buffers
     - 2.221
     - 0.110
     - 2.217
     - 0.100
   * - staging and read data
     - 1.193
     - 0.715
     - 0.926
     - 0.400
   * - output data
     - 0.291
     - 0.019
     - 0.281
     - 0.016
   * - tiles, all units
     - 91.633
     - 84.712
     - 54.228
     - 46.788
   * - top
     - 2.118
     - 2.620
     - 2.073
     - 2.478

.. list-table:: Array against full load
   :header-rows: 1

   * - Load
     - Before
     - After
   * - full (256 channels)
     - 93.751 mW
     - 87.332 mW
   * - channels 0 to 127
     - 52.2%
     - 52.2%
   * - every other channel
     - 60.1%
     - 56.4%
   * - idle
     - 2.6%
     - 3.3%

The top rose by 0.5 mW, mostly the read-back chains (0.141 mW at full
load) and the clock tree that now reaches their 16 stage gates; idle rose
with it, to 3.3% against at most 15%. The figures rest on the kit's
typical-corner cell views; SRAM power is left out here and reported as an
estimate by ``make power-reports``.

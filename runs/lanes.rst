Lane count from the first synthesis
===================================

The tile was synthesized at full size with both lane counts the plan allows,
at the slow corner with the RVT, LVT and SLVT libraries, registers kept as
written and the SRAMs as black boxes (the tile synthesis target of the flow,
with ``LANES`` edited in a scratch copy of the package for the four-lane run).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells (SRAMs included)
     - Registers
     - Standard-cell area (um2)
     - SRAMs
     - Distance from 27,000
   * - 4
     - 36,208
     - 5,682
     - 4,817
     - 9
     - 9,208
   * - 3
     - 27,900
     - 4,369
     - 3,686
     - 7
     - 900

Three lanes lie nearer the plan's estimate of 27,000 cells, so ``LANES`` is
3: a lane serves 11 channels (``SLOTS``), each channel has 23 words
(``WORDS``) in the coefficient and state memories, and the issue-slot floor
is 800 a channel. The array has 56 SRAMs instead of 72.

The two floating-point units are most of a lane: about 2,900 cells for the
multiplier and 4,000 for the accumulator. An earlier trial script that
flattened the SRAM wrappers gave 26,508 cells for three lanes; the final
script keeps the wrapper hierarchy so that the layout scripts find the
collar cells by name, which adds about 1,400 cells.

The locked goal on ``bench_mac_slots`` still asks for 1,100 issue slots,
the four-lane floor. With three lanes, 11 passes of 1,100 slots cannot fit a
9,375-cycle frame, so that goal stays open with the measured 800 and this
reason.

Release 1.0
===========

Release 1.0 is commit 3206552. From a clean checkout of that commit, with an
empty build folder, ``make signoff SIGNOFF_RUN_ARGS=--record`` rebuilt both
levels to GDS, ran the sign-off command on each and then every check of the
project's own. Its summary, as printed::

   == tile_layout       pass (229 s)
   == tile_signoff      pass (1744 s)
   == top_layout        pass (772 s)
   == top_views         pass (19 s)
   == top_signoff       pass (4117 s)
   == flat_timing       FAIL (150 s)
   == clock_arrivals    pass (49 s)
   == ir_sum            pass (1 s)
   == targets           FAIL (1205 s)   targets: floorplan missed
   == scan_shift        pass (10 s)
   == xcheck            pass (1 s)
   == handoff           pass (32 s)

   SIGNOFF PASS audio_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN audio_array (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   failed: flat_timing targets

``--record`` wrote the new main figures of both levels into
``runs/signoff.csv``, which is committed with this record. The release runs
of the sign-off command (``signoff run --release``) followed on the same
build, each into a folder of its own.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Open or failed
   * - tile sign-off
     - ``SIGNOFF PASS``, 28 checks pass
     - none
   * - top sign-off
     - ``SIGNOFF OPEN``, 28 checks pass
     - goal ``die_area_um2``: 138,540 um2 against at most 134,510 (pending)
   * - tile release run
     - ``SIGNOFF PASS``, 29 checks pass
     - none
   * - top release run
     - ``SIGNOFF FAIL``, 29 checks pass
     - goal ``die_area_um2``: a release allows no open item, so the pending
       goal fails
   * - flat timing
     - failed: not judged
     - the check stopped on a timer warning (see below)
   * - own targets
     - failed
     - spine 18.36 um against at most 12 um (pending)

The top is therefore not signed off: its die is 6.48 um higher than the
frozen outline, because the spine between the tile rows does not route in
12 um (runs/top_spine_3.rst).

Flat timing
-----------

The flat timing check stopped without a verdict::

   ERROR flat timing: [WARNING STA-7704] Two -through lists in a row fall on one pin; paths that pass both there are not found.

With the shift ports at the tile ends, a shift link is one net, and the
check's two ``-through`` lists (the sending tile's pins, then the receiving
tile's) fall on one pin of the flat netlist. The check fails on any warning
that it does not know, so it stopped. Commit e162cdd finds each link through
the sending tile's pins alone and still holds the path's end to the
receiving tile. Run again on the release build, it passes in every mode at
SS and FF; with the core period cut to 350 ps (``FLAT_CORE_PERIOD``) the
same run misses on all 12 links, so the changed search still sees them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack, SS, every mode
     - +24.0 ps
     - +110.4 ps
   * - hold slack, FF, every mode
     - +10.4 ps
     - +10.9 ps
   * - power in the sign-off run
     - 19.5 mW (16.2 mW SRAMs)
     - 158.6 mW (tiles at their own run's power)
   * - static IR drop, worst rail
     - 0.320%
     - 1.033%
   * - die
     - 154.656 x 98.28 um (15,199.6 um2)
     - 635.04 x 218.16 um (138,540.3 um2)
   * - cells
     - 27,832 synthesized, 30,878 placed
     - 9,301 synthesized; 231,914 in all levels
   * - DRC markers judged
     - 0 (36 of 160 windows)
     - 0 (282 of 1,408 windows)
   * - coverage, lines and branches
     - 98.3%, 96.5%
     - 98.2%, 96.9%
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 28 of 30, 19 of 20

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (rerun at e162cdd)
     - setup +24.6 ps (SS), hold +11.0 ps (FF); root enables at least +495.3
       ps setup and +225.4 ps hold; the 12 shift links at least +430.0 ps
       and +96.6 ps
   * - clock arrivals
     - 37,757 clock pins within 77.4 ps at SS; port registers within 14.2 ps
       of their mean (at most 30)
   * - IR of both levels at 1.25 x full load
     - VDD 1.25 x (0.282 + 1.033) = 1.644%, VSS 1.25 x (0.320 + 0.966) =
       1.607% (at most 3%)
   * - floorplan
     - tile 150.336 x 93.96 um core, aspect 1.600, 54.0% at the start;
       channels 4.32 um; spine 18.36 um (missed, at most 12)
   * - SLVT share
     - tile 12.74%, top 8.22% (at most 25%)
   * - clock-gated flip-flops
     - array 97.02% (tiles 100%, the top's own 60.96%)
   * - memory enables
     - no enable beyond an access on any SRAM in the full, half and idle
       loads
   * - standard-cell power against full load (87.332 mW)
     - channels 0 to 127 52.2%, every other channel 56.4%, idle 3.3%
   * - scan shift
     - 16 core chains of 2,355 to 2,357 flip-flops and one of 138, all shift
       through the final netlists; tile chains of 2,184 and 2,185
   * - four-state check
     - no control output unknown in any core or APB cycle after reset
       (72 output samples compared)
   * - hand-off
     - every file checked against the sign-off reports; both netlists hold
       their scan flip-flops and BIST logic

``make power-reports``, run on the release build after ``make signoff``, gives
the power and IR of each workload (``build/power_reports/summary.txt``):

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - Of full
     - SRAMs (estimate)
     - IR VDD, 1.25 x (estimate)
     - IR VSS, 1.25 x (estimate)
   * - full (256 channels)
     - 87.332 mW
     - 100%
     - 140.8 mW
     - 1.644% (sign-off)
     - 1.607% (sign-off)
   * - channels 0 to 127
     - 45.591 mW
     - 52.2%
     - 80.0 mW
     - 1.242%
     - 1.214%
   * - every other channel
     - 49.265 mW
     - 56.4%
     - 140.2 mW
     - 1.375%
     - 1.344%
   * - idle
     - 2.907 mW
     - 3.3%
     - 7.2 mW
     - 0.758%
     - 0.741%

The SRAM figures come from the kit's typical-only views, which charge 1.345 pJ
on every clock edge whatever the enables, so they follow how often the
collars clock each macro. The sign-off runs take 9 mW of SRAM power a tile,
as the requirements state; with the 17.6 mW a tile of these views the
full-load drop would be about 2.35% on VDD and 2.30% on VSS, still under 3%.

Not run or not judged
---------------------

- DRC ran on the windows that the command draws (36 of 160 at the tile, 282
  of 1,408 at the top).
- The LVS of the kit traces metal and vias to the cells' pins; no device is
  extracted, and the tile is taken as its pins at the top.
- Mutant survivors: tile 96 and 109, top 7, 18 and 104 (runs/mutants.rst).
  The equivalence checker proved none of them.
- Power is at the typical corner; SRAM power rests on typical-only views.

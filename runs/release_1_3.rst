Release 1.3
===========

Release 1.3 is commit 01cd2ff. It keeps the RTL, the constraints, the flow
and both layouts of release 1.2 (commit ead0488), and changes the testbench,
its cases and the SRAM simulation models, so that the sign-off command's
bench catches the survivors of release 1.2's mutant draws that a port can
show (``runs/mutants.rst``, Release 1.3 bench):

- samples on both edges of a frame boundary for every channel, and a second
  sample in one frame at every lane position (enables run);
- an assertion that channel positions 256 to 263 never run (every run);
- each SRAM's enabled cycles held to the reference model's accesses
  (workload, half, idle, overrun, backpressure and enables runs);
- BIST started as the first access after each reset, with its status
  sequence, fail map and run time (bist and bist_fault runs).

The survivors that no port shows are settled outside the bench, by proofs
from reset and by invariant assertions (``make mutant-proofs``, run on its
own at commits 72199b2 and 1e3d3e0).

From a clean checkout of commit 01cd2ff, with an empty build folder,
``make signoff SIGNOFF_RUN_ARGS=--release`` rebuilt both levels to GDS, ran
the sign-off command's release run on each and then every check of the
project's own. Its summary, as printed::

   == tile_layout
      pass (203 s)
   == tile_signoff
      pass (1500 s)
   == top_layout
      pass (220 s)
   == bumps
      pass (1 s)
   == top_views
      pass (13 s)
   == top_signoff
      pass (2979 s)
   == flat_timing
      pass (107 s)
   == clock_arrivals
      pass (32 s)
   == ir_sum
      pass (1 s)
   == targets
      pass (696 s)
   == scan_shift
      pass (6 s)
   == xcheck
      pass (1 s)
   == handoff
      pass (23 s)

   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS audio_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first release run, of commit 637c370, had passed in the same way (tile 29
checks, top 30, every own check). Its bench notes read ``the runs took 45 s
in all; over 40 s makes gatesim and mutants slow`` at the tile and 43 s at
the top. The SRAM models started their enable count from a second initial
block that waited on a flag, and that wait slowed every run, those without
the count too. Release 1.2's bench (``--only lock,design,bench -j 4``) took
28.2 s of run time with release 1.2's models, beside another run of the same
size, and 42.4 s with the models of commit 637c370, alone on the machine.
With the count started by a delay in the block that reads the counts
(commit 01cd2ff) it took 23.4 s, also alone. The release was then run again
on that commit.

Layouts
-------

A build of commit ead0488 (release 1.2) from a clean checkout, with the
same thread count, gave the reference. ``scripts/compare_layouts.py``
compared the final DEF and GDS of both levels with those of the release run:

.. list-table::
   :header-rows: 1

   * - File
     - Result
   * - tile ``6_final.def``
     - equal byte for byte (SHA-256 d08c61b5b4394c90...)
   * - tile ``6_final.gds``
     - equal record for record with the stream dates masked; the files have
       the same length (45,328,678 bytes) and differ in 1,476 bytes, all in
       the dates of the library and its cells
   * - top ``6_final.def``
     - equal byte for byte (SHA-256 aaf16d3de6323cef...)
   * - top ``6_final.gds``
     - equal record for record with the stream dates masked; the same length
       (75,921,058 bytes), 1,842 bytes of dates differ

The stream writer stamps the time of the run into every library and cell
record, so two GDS files of one layout are never equal byte for byte. The
first release run's files (commit 637c370) compared the same way.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Open or failed
   * - tile release run
     - ``SIGNOFF PASS``, 29 checks pass
     - none
   * - top release run
     - ``SIGNOFF PASS``, 30 checks pass
     - none
   * - flat timing, clock arrivals, IR sum, own targets
     - met, with release 1.2's figures
     - none
   * - scan shift, four-state check, hand-off
     - pass
     - none

Every figure of the two sign-off reports that ``runs/signoff.csv`` records
equals release 1.2's: tile setup +31.5 ps and hold +13.9 ps, top setup
+149.9 ps and hold +16.0 ps, 154.29 mW, IR drop 0.976% (VDD) at the top, and
235,281 cells in all levels. The flat timing (setup +31.2 ps, hold +14.5 ps),
the clock arrivals and the own targets repeat release 1.2's figures too.

Bench and draws
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - twelve runs on the RTL, tile level / top level
     - 32.8 / 30.2 s
     - not recorded
   * - mutants, tile: all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
   * - mutants, top: all / control
     - 28 of 30 / 20 of 20
     - 27 of 30 / 20 of 20
   * - lines / branches, tile
     - 98.4% / 97.2%
     - 98.4% / 97.2%
   * - lines / branches, top
     - 98.3% / 97.4%
     - 98.3% / 97.4%
   * - BIST run time, start write to done (polled)
     - 2,644 core cycles in every BIST run
     - not measured

The run times are the sign-off command's own sums, made while its other
checks ran beside the bench. Paired runs of both benches under one load are
in ``runs/mutants.rst`` (Run time). The survivors of the draws are top 7 and
8 and tile 109, each settled by ``make mutant-proofs``.

Report excerpts
---------------

Items of the two release runs' reports (``report.json``), shortened::

   audio_tile  PASS slack/setup/func/SS: 0.031454 ns (at least 0), lane_slot[2].u_lane.u_coefficient_memory.u_macro/rd_out[18] to lane_slot[2].u_lane.u_multiplier.partial_high[23]$_DFFE_PP_/D
   audio_tile  PASS slack/hold/func/FF: 0.013909 ns (at least 0), config_beat[5] to config_fields[5]$_DFFE_PP_/D
   audio_tile  PASS coverage/lines: 98.382 % (at least 90), 608 of 618 covered
   audio_tile  PASS mutants/all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   audio_tile  PASS mutants/control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent, 1 set aside)
   audio_tile  PASS gatesim/final/enables: passes from seed1, seed2, seed3, ones
   audio_array PASS slack/setup/func/SS: 0.14988 ns (at least 0), m_axis_tready to u_sample_router.fifo_count[1]$_DFF_P_/D
   audio_array PASS slack/hold/func/FF: 0.016008 ns (at least 0), u_channel_scheduler.processing[82]$_DFF_P_/QN to u_channel_scheduler.processing[226]$_DFF_P_/SI
   audio_array PASS coverage/branches: 97.416 % (at least 90), 490 of 503 covered
   audio_array PASS mutants/all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent, 2 set aside)
   audio_array PASS mutants/control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   audio_array PASS gatesim/final/bist: passes from seed1, seed2, seed3, ones
   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS audio_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked
-----------

``make power-reports`` and ``make top-rtl-equivalence`` are not part of
``make signoff`` and were not run on this release. The RTL is that of
release 1.2, where the equivalence was last run. ``make mutant-proofs`` is
not part of ``make signoff`` either. It was run on its own at commit
1e3d3e0, whose code is this release's, and passed in 2.6 minutes. The proof of tile mutant 109
at the tile was undecided after 900 s, so that mutant rests on the
assertions of the twelve runs, and so does the write-back invariant behind
the proof of top mutant 7. The SRAM enable check of the bench leaves out
the shift, config, apb_reset and core_reset runs (``runs/mutants.rst``).

Release 1.1 candidate
=====================

The release 1.1 candidate is commit 898c816. It is not released: two of the
project's own checks that release 1.0 met miss (flat hold and the port
registers' clock arrival, below), so it would be worse than release 1.0 in
those figures. From a clean checkout of that commit, with an empty build
folder, ``make signoff SIGNOFF_RUN_ARGS=--release`` rebuilt both
levels to GDS, ran the sign-off command's release run on each and then every
check of the project's own. Its summary, as printed::

   == tile_layout
      pass (261 s)
   == tile_signoff
      pass (1603 s)
   == top_layout
      pass (194 s)
   == top_views
      pass (13 s)
   == top_signoff
      FAIL (3941 s), see build/signoff_all/top_signoff.log
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_slots=800 synth_cells=8077 die_area_um2=1.3683e+05 core_area_um2=9208.5 cell_area_um2=2163.8 wire_length_um=1.9391e+05 power_mw=154.38 period_ns=1.111 setup_slack_ns=0.10689 hold_slack_ns=0.009639 timed_endpoints=17343 exceptions=15 excepted_endpoints=1294 max_delays_ns=1.111
   SIGNOFF FAIL audio_array (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   == flat_timing
      FAIL (156 s), see build/signoff_all/flat_timing.log
   VERDICT missed
   flat-timing: flat missed, figures in build/flat_timing/flat/timing.figures
   make[1]: *** [scripts/flat_timing.mk:76: flat-timing] Error 1
   == clock_arrivals
      FAIL (44 s), see build/signoff_all/clock_arrivals.log
   VERDICT met
   clock-arrivals: flat missed, figures in build/flat_timing/flat/arrivals.figures
   make[1]: *** [scripts/flat_timing.mk:81: clock-arrivals] Error 1
   == ir_sum
      pass (0 s)
   == targets
      FAIL (1018 s), see build/signoff_all/targets.log
   targets: floorplan missed
   targets: figures in build/targets/figures.txt
   make[1]: *** [scripts/targets.mk:32: targets] Error 2
   == scan_shift
      pass (10 s)
   == xcheck
      pass (1 s)
   == handoff
      pass (33 s)
   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL audio_array (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   failed: top_signoff flat_timing clock_arrivals targets
   make: *** [scripts/signoff.mk:19: signoff] Error 1

The main figures in ``runs/signoff.csv`` had been renewed before the
release commit, from runs of the checks that give them on a build of commit
63b2579, whose layouts the release run rebuilt unchanged (commits 2db7570
and 898c816). A release run compares its figures with that record and does
not write it.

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
     - ``SIGNOFF FAIL``, 29 checks pass
     - goal ``die_area_um2``: 136,826 um2 against at most 134,510; a release
       allows no open item, so the pending goal fails
   * - flat timing
     - missed
     - hold at FF, in ``func`` and ``bist``: -1.7 ps, one path
   * - clock arrivals
     - missed
     - port register ``u_sample_router.input_data[25]`` 32.3 ps from the
       port registers' mean at SS, over 30 ps
   * - own targets
     - failed
     - spine 15.66 um against at most 12 um (pending); the power check
       stopped (see below)

The top is therefore not signed off: its die is 3.78 um higher than the
frozen outline, because the spine between the tile rows does not route in
12 um (``runs/top_spine_4.rst``).

Flat timing and clock arrivals
------------------------------

The one flat hold miss runs from the ``m_axis_tready`` port, through the
router's output advance logic and a hold buffer, to
``u_sample_router.fifo_channel[13]``::

   m_axis_tready (in)                      321.9
   u_sample_router.fifo_channel[13]/D      420.3 data arrival
   clock network delay of the register    407.8
   slack                                    -1.7 (VIOLATED)

The port's hold budget counts from the port registers' mean arrival at FF
(319.4 ps in that report), while this register's clock arrives 88 ps later.
The top's own sign-off run times the same path with the top's own clock
figures and finds it met; only the flat run, with both levels' registers,
shows it. The sample output port moved to the west end in this change, so
the router's output registers now lie at the clock trunk's west end.
``make clock-arrivals`` also finds the input register
``u_sample_router.input_data[25]`` 32.3 ps from the port registers' mean at
SS (15.0 ps at FF), against at most 30. Both need an ECO of the routed top
(a delay cell on the one path, and a clock buffer moved or resized for the
port registers), then a new sign-off run of the top; neither was done in
this session.

Setup at SS is met flat (+31.2 ps in ``func`` and ``bist``), as are the
root clock enables (setup at least +502.3 ps, hold at least +221.1 ps) and
the 12 shift links (setup at least +531.1 ps, hold at least +75.1 ps).

Power check
-----------

The targets step's power check stopped without a figure::

   ERROR power: workload: 255 outputs in frame 1, where the load has 256

With the read-back data in beats, the last output of frame 1 leaves about
10 ns after the next ``frame_sync``. Commit b57fb53 counts frame 1's outputs
through the first ``tlast`` and allows one pass of them after the window
(``runs/own_checks_faults.rst``). Run on the release build's power logs, it
passes, with full load 86.9 mW of standard-cell power, channels 0 to 127 52.1% of
it, every other channel 55.9%, idle 3.2%, with the last output of frame 1
one output after the window::

   load       outputs  late  window ns  tiles mW  top mW  array mW  of full
   workload       256     1    10425.0    84.463   2.434    86.897   100.0%
   half           128     0    10425.0    42.961   2.334    45.296    52.1%
   idle             0     0    10425.0     0.553   2.268     2.821     3.2%
   spread         128     0    10425.0    46.229   2.349    48.578    55.9%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate 1.1
     - Release 1.0
   * - tile setup / hold (SS / FF)
     - +31.5 / +7.2 ps
     - +24.0 / +10.4 ps
   * - top setup / hold
     - +106.9 / +9.6 ps
     - +110.4 / +10.9 ps
   * - flat setup / hold
     - +31.2 / -1.7 ps (missed)
     - +24.6 / +11.0 ps
   * - port registers from their mean (SS)
     - 32.3 ps (missed)
     - 14.2 ps
   * - spine, top die
     - 15.66 um, 136,826 um2
     - 18.36 um, 138,540 um2
   * - top core area (sign-off figure)
     - 9,208.5 um2
     - 10,913.8 um2
   * - tile power, top power (sign-off runs)
     - 18.98 mW, 154.38 mW
     - 19.50 mW, 158.62 mW
   * - IR, tile / top, VDD
     - 0.180% / 0.983%
     - 0.282% / 1.033%
   * - IR sum at 1.25 x, VDD / VSS
     - 1.453% / 1.486%
     - 1.644% / 1.607%
   * - cells in all levels
     - 234,450
     - 231,914
   * - SLVT share, tile / top
     - 12.50% / 7.57%
     - 12.74% / 8.22%
   * - clock-gated flip-flops, array (top's own)
     - 97.07% (55.06%)
     - 97.02% (60.96%)
   * - standard-cell power: full load, half, every other channel, idle
     - 86.9 mW, 52.1%, 55.9%, 3.2%
     - 87.3 mW, 52.2%, 56.4%, 3.3%
   * - scan chains, top / tile
     - 16 of 2,333 to 2,335 and one of 138 / 2,190
     - 16 of 2,355 to 2,357 and one of 138 / 2,184 and 2,185
   * - coverage lines / branches, tile and top
     - 98.4 / 97.2%, 98.3 / 97.4%
     - 98.3 / 96.5%, 98.2 / 96.9%
   * - mutants, tile and top
     - 30 of 30 and 18 of 20; 28 of 30 and 20 of 20
     - 30 of 30 and 18 of 20; 28 of 30 and 19 of 20

Compared with release 1.0
-------------------------

The candidate is smaller (1,714 um2 of die), uses less power and has less
IR drop than release 1.0, and its sign-off runs pass at both levels but for
the pending die area. It is worse in flat hold and in the port registers'
clock arrival, both missed, in the hold slack of each level and the top's
setup slack, and in the share of the top's own flip-flops behind clock
gates. Release 1.0 therefore stays the release until an ECO closes the two
misses and a new release run passes them.

Release 1.2
===========

Release 1.2 is commit ead0488. It puts the top into its frozen outline,
635.04 x 211.68 um with an 11.88 um spine, and both levels are signed off.
The RTL is frozen as of commit 234a9ec, which moved the channel-set lookups
into four column modules chained along the spine (``rtl/channel_column.sv``)
without changing the function. The layout places the 776 channel-set
registers in four blocks east of the link stretch between tiles 2 and 3
(``runs/top_spine_5.rst``). The tile is the tile of release 1.1: its
netlist, DEF, LEF and Liberty views came out of this run byte for byte equal
to a build of that release.

From a clean checkout of commit ead0488, with an empty build folder,
``make signoff SIGNOFF_RUN_ARGS=--release`` rebuilt both levels to GDS, ran
the sign-off command's release run on each and then every check of the
project's own. Its summary, as printed::

   == tile_layout
      pass (183 s)
   == tile_signoff
      pass (1335 s)
   == top_layout
      pass (169 s)
   == bumps
      pass (0 s)
   == top_views
      pass (12 s)
   == top_signoff
      pass (3334 s)
   == flat_timing
      pass (147 s)
   == clock_arrivals
      pass (42 s)
   == ir_sum
      pass (0 s)
   == targets
      pass (806 s)
   == scan_shift
      pass (9 s)
   == xcheck
      pass (0 s)
   == handoff
      pass (29 s)

   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS audio_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's main figures in ``runs/signoff.csv`` were renewed at commit
ead0488 itself, from a partial ``--record`` run on a build of the same
commit whose top ``6_final.def`` is byte for byte the release run's. The
power figure there is still release 1.1's, since a partial run counts the
tiles' power only with a whole tile run on the same GDS. The release run's
154.29 mW lies within its 2%, and the record check passed at both levels.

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
   * - flat timing
     - met
     - none
   * - clock arrivals
     - met
     - none
   * - own targets
     - met: floorplan (spine 11.88 um, channels 4.32 um), SLVT, clock
       gating, memory enables, power
     - none
   * - scan shift, four-state check, hand-off
     - pass
     - none

Layout of the top
-----------------

Global routing ended with 4 tracks of overflow, on two M5 and two M7 edges
under the clock pins of tiles 4 and 5, and none on M2, M4 and M6. The
tightest area is at (506.2, 98.0) um, 116% of what detailed routing can
fill, and 0.6% of the die is above 100%. The detailed route and the timing
ECO closed with no violation.

The timing ECO found every port register within 5.3 ps of the mean at SS and
5.0 ps at FF, so no leaf net got a clock buffer. Hold repair with the ECO's
15 ps margin added 336 buffers (375 cells new, moved or resized, 734 nets
routed again). ``make spine-cuts`` on the placed top counts 468 nets at the
densest cut, between tiles 2 and 3, and 383 across the middle of the central
logic (x = 421.8 um).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
     - Release 1.0
   * - tile setup / hold (SS / FF)
     - +31.5 / +13.9 ps
     - +31.5 / +13.9 ps
     - +24.0 / +10.4 ps
   * - top setup / hold
     - +149.9 / +16.0 ps
     - +145.0 / +16.8 ps
     - +110.4 / +10.9 ps
   * - flat setup / hold
     - +31.2 / +14.5 ps
     - +31.2 / +14.5 ps
     - +24.6 / +11.0 ps
   * - root enables, setup / hold
     - +450.5 / +231.0 ps
     - +483.7 / +231.1 ps
     - +495.3 / +225.4 ps
   * - shift links, setup / hold
     - +540.5 / +88.1 ps
     - +568.5 / +77.9 ps
     - +430.0 / +96.6 ps
   * - port registers from their mean, SS / FF
     - 3.3 / 4.7 ps
     - 9.9 / 6.3 ps
     - 14.2 ps (SS)
   * - clock pins of both levels, spread at SS
     - 52.9 ps
     - 55.9 ps
     - 77.4 ps
   * - spine, top die
     - 11.88 um, 134,425 um2
     - 15.66 um, 136,826 um2
     - 18.36 um, 138,540 um2
   * - top cells at synthesis, cell area (sign-off figures)
     - 8,908, 2,168.9 um2
     - 8,070, 1,916.3 um2
     - 9,301, not recorded
   * - top wire length
     - 225,092 um
     - 192,756 um
     - not recorded
   * - tile power, top power (sign-off runs)
     - 18.98 mW, 154.29 mW
     - 18.98 mW, 154.37 mW
     - 19.50 mW, 158.62 mW
   * - IR, tile / top, VDD
     - 0.180% / 0.976%
     - 0.180% / 0.983%
     - 0.282% / 1.033%
   * - IR sum at 1.25 x, VDD / VSS
     - 1.445% / 1.473%
     - 1.454% / 1.486%
     - 1.644% / 1.607%
   * - cells in all levels
     - 235,281
     - 234,443
     - 231,914
   * - SLVT share, tile / top
     - 12.49% / 7.84%
     - 12.49% / 1.79%
     - 12.74% / 8.22%
   * - clock-gated flip-flops, array (top's own)
     - 97.07% (55.06%)
     - 97.07% (55.06%)
     - 97.02% (60.96%)
   * - standard-cell power: full load, half, every other channel, idle
     - 86.8 mW, 52.1%, 55.9%, 3.1%
     - 86.9 mW, 52.1%, 55.9%, 3.2%
     - 87.3 mW, 52.2%, 56.4%, 3.3%
   * - scan chains, top / tile
     - 16 of 2,333 and 2,334 and one of 138 / 2,190
     - 16 of 2,333 to 2,335 and one of 138 / 2,190
     - 16 of 2,355 to 2,357 and one of 138 / 2,184 and 2,185
   * - coverage lines / branches, tile and top
     - 98.4 / 97.2%, 98.3 / 97.4%
     - 98.4 / 97.2%, 98.3 / 97.4%
     - 98.3 / 96.5%, 98.2 / 96.9%
   * - mutants, tile and top
     - 30 of 30 and 18 of 20; 27 of 30 and 20 of 20
     - 30 of 30 and 18 of 20; 28 of 30 and 20 of 20
     - 30 of 30 and 18 of 20; 28 of 30 and 19 of 20

Release 1.0's figures are from its own record (``runs/release_1_0.rst``),
which gives neither the top's cell area nor its wire length.

Compared with release 1.0
-------------------------

Release 1.2 closes the last open item of the top. Its die is 4,115 um2
smaller than release 1.0's and 2,401 um2 smaller than release 1.1's, its
power and IR drop are lower, its setup and hold slack is larger at both
levels and flat, and its port registers lie closer to their mean. Five
figures of the table are worse than in release 1.0, each for the reason
that is known:

- The root enables' setup slack is 44.8 ps smaller (+450.5 ps against
  +495.3 ps), because the scheduler lies farther east along tiles 2 and 6
  and its enables to tiles 0, 1, 4 and 5 run farther. The target (one cycle)
  holds with 450 ps to spare.
- The shift links' hold slack is 8.5 ps smaller (+88.1 ps against
  +96.6 ps), with the same link pins as release 1.1.
- The top's draw of 30 mutants catches 27 against 28. The new survivor 33
  lies in the column lookups (``runs/mutants.rst``).
- The share of the top's own flip-flops behind clock gates is release 1.1's
  55.06% against 60.96%, while the array's share, which the target judges,
  is 97.07% against 97.02%.
- The design has 3,367 more cells in all levels.

Against release 1.1 the top's cell area is 252.6 um2 (13%) larger and it has
838 more cells at synthesis. Synthesis keeps the four column modules apart,
so each holds its own lookup logic, and the channel-set registers lie away
from the central logic, which lengthens their nets. The repair at global
route added 2,040 buffers and 2,016 hold buffers, whose worst endpoints were
scan inputs. The counts of release 1.1's repair were not compared. The
top's wire length grew by 32,336 um.

The top's SLVT share rose from release 1.1's 1.79% to 7.84%, under release
1.0's 8.22% and the 25% limit.

Report excerpts
---------------

Items of the two release runs' reports (``report.json``), shortened::

   audio_tile  PASS slack/setup/func/SS: 0.031454 ns (at least 0), lane_slot[2].u_lane.u_coefficient_memory.u_macro/rd_out[18] to lane_slot[2].u_lane.u_multiplier.partial
   audio_tile  PASS slack/hold/func/FF: 0.013909 ns (at least 0), config_beat[5] to config_fields[5]$_DFFE_PP_/D
   audio_tile  PASS clocks/port_skew/func/SS/core_clk: 0.0076695 ns (at most 0.05555), reset_q$_DFF_P_/CLK at 0.3043, mean 0.2967; 0 of 257 port registers over
   audio_tile  PASS ir/drop/VDD: 0.18014 % (at most 0.7), 1.26 mV at sram_clock_buffer_0 (35.37, 44.01)
   audio_tile  PASS ir/drop/VSS: 0.22829 % (at most 0.7), 1.6 mV at sram_clock_buffer_4 (122.418, 43.74)
   audio_tile  PASS drc/deck: ran 258 rules
   audio_tile  PASS routing/opens: 0 of 33403 signal nets open
   audio_tile  PASS routing/rules: 0 violations
   audio_tile  PASS goals/die_area_um2: 15200 (at most 15200)
   audio_array PASS slack/setup/func/SS: 0.14988 ns (at least 0), m_axis_tready to u_sample_router.fifo_count[1]$_DFF_P_/D
   audio_array PASS slack/hold/func/FF: 0.016008 ns (at least 0), u_channel_scheduler.processing[82]$_DFF_P_/QN to u_channel_scheduler.processing[226]$_DFF_P_/SI
   audio_array PASS clocks/port_skew/func/SS/core_clk: 0.0033256 ns (at most 0.05555), u_sample_router.input_data[0]$_DFF_P_/CLK at 0.57, mean 0.5733; 0 of 169 port registers over
   audio_array PASS ir/drop/VDD: 0.97586 % (at most 1.7), 6.83 mV at u_tile_0 (79.056, 50.577)
   audio_array PASS ir/drop/VSS: 0.95029 % (at most 1.7), 6.65 mV at u_tile_3 (555.984, 50.193)
   audio_array PASS drc/deck: ran 258 rules
   audio_array PASS routing/opens: 0 of 17337 signal nets open
   audio_array PASS routing/rules: 0 violations
   audio_array PASS goals/bench_mac_slots: 800 (at least 800)
   audio_array PASS goals/die_area_um2: 1.3443e+05 (at most 1.3451e+05)
   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS audio_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked
-----------

``make power-reports`` (SRAM power and IR drop by load, both estimates) is
not part of ``make signoff`` and was not run on this build.
``make top-rtl-equivalence`` is not part of it either. It was run on its own
at commit ead0488, whose RTL is that of the freeze, and proved the netlist
of the RTL equivalent to the RTL of release 1.1, with scan held off and the
check of glitches on clocks and resets left out. The survivors of the mutant draws (tile 96 and 109, top
7, 8 and 33) have no test in the locked bench. After the release run, a
unit testbench of the column lookups (``make column-test``) was added that
catches mutant 33, while the sign-off command's draw, which runs only the
locked bench, still counts it as a survivor (``runs/mutants.rst``). The
other four have neither a test nor a proof.

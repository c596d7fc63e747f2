Release 1.1
===========

Release 1.1 is commit 429022f. It is the design of the release 1.1
candidate (commit 898c816, record ``runs/release_1_1_candidate.rst``) with
two ECO stages added: a hold step in the tile's routing ECO
(``runs/tile_hold_eco.rst``) and a timing ECO on the routed top
(``runs/top_eco.rst``). The RTL is unchanged since its freeze at commit
ca27d84. With the tile's new timing views the top was synthesized and laid
out again, so its netlist, clock tree and placement differ from the
candidate's, while its die, pins and spine are the same.

From a clean checkout of commit 429022f, with an empty build folder,
``make signoff SIGNOFF_RUN_ARGS=--release`` rebuilt both levels to GDS, ran
the sign-off command's release run on each and then every check of the
project's own. Its summary, as printed::

   == tile_layout
      pass (270 s)
   == tile_signoff
      pass (1774 s)
   == top_layout
      pass (337 s)
   == top_views
      pass (15 s)
   == top_signoff
      FAIL (3845 s), see build/signoff_all/top_signoff.log
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_mac_slots=800 synth_cells=8070 die_area_um2=1.3683e+05 core_area_um2=9208.5 cell_area_um2=1916.3 wire_length_um=1.9276e+05 power_mw=154.37 period_ns=1.111 setup_slack_ns=0.14504 hold_slack_ns=0.016845 timed_endpoints=17343 exceptions=15 excepted_endpoints=1294 max_delays_ns=1.111
   SIGNOFF FAIL audio_array (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   == flat_timing
      pass (154 s)
   == clock_arrivals
      pass (46 s)
   == ir_sum
      pass (0 s)
   == targets
      FAIL (891 s), see build/signoff_all/targets.log
   targets: floorplan missed
   == scan_shift
      pass (16 s)
   == xcheck
      pass (1 s)
   == handoff
      pass (35 s)
   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL audio_array (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   failed: top_signoff targets

The main figures of the top in ``runs/signoff.csv`` were renewed at commit
c2c11d8 from ``--record`` runs on a build whose top layout is byte for byte
the release run's (the same ``6_final.def``). The power figure there is
still the candidate's, since a partial run counts the tiles' power only with
a whole tile run on the same GDS; the release run's 154.37 mW lies within
its 2%. The record check passed at both levels.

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
     - met
     - none
   * - clock arrivals
     - met
     - none
   * - own targets
     - failed
     - spine 15.66 um against at most 12 um (pending); every other target
       met

The top is therefore not signed off: its die is 3.78 um higher than the
frozen outline, because the spine between the tile rows does not route in
12 um. The tile and every own check but the spine pass.

Layout of the top
-----------------

The top's timing ECO buffered two leaf nets (12 and 11 registers, each
18.1 ps before the mean at SS). No port register lay more than 20 ps from the
mean, so none got a buffer of its own. Hold repair added 310 buffers and
resized 69 cells. Setup needed no repair (+147.1 ps in the stage's own
timing). The router closed the ECO with no violation.

Global routing of this layout ended with 100 tracks of overflow against the
adjusted capacity (M2 34, M4 48, M6 18), on edges that all have free tracks,
where the candidate's layout ended with 6. The detailed route closed with no
violation, and the sign-off routing and DRC checks pass. The difference
comes from the top's netlist: the tile's new views changed its synthesis
(8,070 cells against 8,077), and so the placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Candidate
     - Release 1.0
   * - tile setup / hold (SS / FF)
     - +31.5 / +13.9 ps
     - +31.5 / +7.2 ps
     - +24.0 / +10.4 ps
   * - top setup / hold
     - +145.0 / +16.8 ps
     - +106.9 / +9.6 ps
     - +110.4 / +10.9 ps
   * - flat setup / hold
     - +31.2 / +14.5 ps
     - +31.2 / -1.7 ps (missed)
     - +24.6 / +11.0 ps
   * - root enables, setup / hold
     - +483.7 / +231.1 ps
     - +502.3 / +221.1 ps
     - +495.3 / +225.4 ps
   * - shift links, setup / hold
     - +568.5 / +77.9 ps
     - +531.1 / +75.1 ps
     - +430.0 / +96.6 ps
   * - port registers from their mean, SS / FF
     - 9.9 / 6.3 ps
     - 32.3 (missed) / 15.0 ps
     - 14.2 ps (SS)
   * - clock pins of both levels, spread at SS
     - 55.9 ps
     - 61.9 ps
     - 77.4 ps
   * - spine, top die
     - 15.66 um, 136,826 um2
     - 15.66 um, 136,826 um2
     - 18.36 um, 138,540 um2
   * - top cell area (sign-off figure)
     - 1,916.3 um2
     - 2,163.8 um2
     -
   * - tile power, top power (sign-off runs)
     - 18.98 mW, 154.37 mW
     - 18.98 mW, 154.38 mW
     - 19.50 mW, 158.62 mW
   * - IR, tile / top, VDD
     - 0.180% / 0.983%
     - 0.180% / 0.983%
     - 0.282% / 1.033%
   * - IR sum at 1.25 x, VDD / VSS
     - 1.454% / 1.486%
     - 1.453% / 1.486%
     - 1.644% / 1.607%
   * - cells in all levels
     - 234,443
     - 234,450
     - 231,914
   * - SLVT share, tile / top
     - 12.49% / 1.79%
     - 12.50% / 7.57%
     - 12.74% / 8.22%
   * - clock-gated flip-flops, array (top's own)
     - 97.07% (55.06%)
     - 97.07% (55.06%)
     - 97.02% (60.96%)
   * - standard-cell power: full load, half, every other channel, idle
     - 86.9 mW, 52.1%, 55.9%, 3.2%
     - 86.9 mW, 52.1%, 55.9%, 3.2%
     - 87.3 mW, 52.2%, 56.4%, 3.3%
   * - scan chains, top / tile
     - 16 of 2,333 to 2,335 and one of 138 / 2,190
     - 16 of 2,333 to 2,335 and one of 138 / 2,190
     - 16 of 2,355 to 2,357 and one of 138 / 2,184 and 2,185
   * - coverage lines / branches, tile and top
     - 98.4 / 97.2%, 98.3 / 97.4%
     - 98.4 / 97.2%, 98.3 / 97.4%
     - 98.3 / 96.5%, 98.2 / 96.9%
   * - mutants, tile and top
     - 30 of 30 and 18 of 20; 28 of 30 and 20 of 20
     - 30 of 30 and 18 of 20; 28 of 30 and 20 of 20
     - 30 of 30 and 18 of 20; 28 of 30 and 19 of 20

Compared with release 1.0
-------------------------

Release 1.1 is smaller (1,714 um2 of die), uses less power and has less IR
drop than release 1.0. Its setup and hold slack is larger at both levels and
flat, and its port registers lie closer to their mean. The root enables'
setup slack is 11.6 ps smaller and the shift links' hold slack 18.7 ps
smaller, both with hundreds of picoseconds to spare. The share of the top's
own flip-flops behind clock gates fell from 60.96% to 55.06%, while the
array's share, which the target judges, rose. The design has 2,529 more
cells in all levels.

The spine
---------

The best spine is 15.66 um, against 18.36 um in release 1.0 and 12 um in the
specification. The top routing records of the first full pass
(``runs/top_route_1.rst``), the third attempt (``runs/top_spine_3.rst``) and
the fourth (``runs/top_spine_4.rst``) give every layout tried and its
overflow. This release carries every measure of the fourth attempt: the tile
buses in beats, the completion toggles kept as single wires, the March
command on the configuration bus, the shift link pins packed at the tile
corners with their stretches kept clear, the central logic placed away from
the link stretches and the ports at the west end. At 11.88 um the boundaries
fit, but 540 to 640 nets cross the central logic, most from its 256-bit
channel sets (acceptance, processing and channel enables) and their lookups,
and global routing ends with 3,233 tracks of overflow. The next measure is a
central logic whose channel sets cross fewer cuts, an RTL change with its own
review that this release does not make.

Report excerpts
---------------

Items of the two release runs' reports (``report.json``), shortened::

   audio_tile  PASS slack/setup/func/SS: 0.031454 ns (at least 0), lane_slot[2].u_lane.u_coefficient_memory.u_macro/rd_out[18] to lane_slot[2].u_lane.u
   audio_tile  PASS slack/hold/func/FF: 0.013909 ns (at least 0), config_beat[5] to config_fields[5]$_DFFE_PP_/D
   audio_tile  PASS clocks/port_skew/func/SS/core_clk: 0.0076695 ns (at most 0.05555), reset_q$_DFF_P_/CLK at 0.3043, mean 0.2967; 0 of 257 port registers over
   audio_tile  PASS ir/drop/VDD: 0.18014 % (at most 0.7), 1.26 mV at sram_clock_buffer_0 (35.37, 44.01)
   audio_tile  PASS ir/drop/VSS: 0.22829 % (at most 0.7), 1.6 mV at sram_clock_buffer_4 (122.418, 43.74)
   audio_tile  PASS drc/deck: ran 258 rules
   audio_tile  PASS routing/opens: 0 of 33403 signal nets open
   audio_tile  PASS routing/rules: 0 violations
   audio_tile  PASS goals/die_area_um2: 15200 (at most 15200)
   audio_array PASS slack/setup/func/SS: 0.14504 ns (at least 0), m_axis_tready to u_sample_router.fifo_channel[5]$_DFFE_PP_/D
   audio_array PASS slack/hold/func/FF: 0.016845 ns (at least 0), u_channel_scheduler.launch_mask[16]$_DFFE_PP_/QN to u_sample_router.drain_mask[13]$_
   audio_array PASS clocks/port_skew/func/SS/core_clk: 0.0099652 ns (at most 0.05555), u_sample_router.input_data[6]$_DFF_P_/CLK at 0.543, mean 0.553; 0 of 169 port 
   audio_array PASS ir/drop/VDD: 0.98271 % (at most 1.7), 6.88 mV at u_tile_0 (79.056, 50.577)
   audio_array PASS ir/drop/VSS: 0.96029 % (at most 1.7), 6.72 mV at u_tile_3 (555.984, 50.193)
   audio_array PASS drc/deck: ran 258 rules
   audio_array PASS routing/opens: 0 of 13595 signal nets open
   audio_array PASS routing/rules: 0 violations
   audio_array PASS goals/bench_mac_slots: 800 (at least 800)
   audio_array FAIL goals/die_area_um2: 1.3683e+05 (at most 1.3451e+05)

Not checked
-----------

``make power-reports`` (SRAM power and IR drop by load, both estimates) is
not part of ``make signoff``, and its figures in the integration manual come
from a run on this build's logs. The four mutant survivors (tile 96 and 109,
top 7 and 8) still have neither a test nor a proof, since the bench is
locked.

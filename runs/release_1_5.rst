Release 1.5
===========

Release 1.5 is commit 9032b46. It changes the bench only. The backpressure
run now reaches the cycle in which the router's output buffer moves its
only entry to the output register while a tile's response arrives (design
review R9-1, ``runs/mutants.rst``, Output buffer refill). The RTL, the
constraints, the flow and the vectors are those of release 1.4 (commit
5b0f92b).

- Bench (commit a63fe91). From its second ``frame_sync`` on, the
  backpressure run holds ``m_axis_tready`` low for 10 to 20 cycles at a
  time, each streak ended by a single ready cycle. Frame 1 keeps its random
  stalls and the 3,000-cycle hold. No run was added.
- Bench (commit a25cb11). The hold's failure message names pass 9 from
  its parameter.

A router that writes the arriving output to the buffer's second entry in
that cycle passed every run of release 1.4. With the new bench its
backpressure run fails with 49 mismatched outputs at seed 1, and with 38 to
54 at nine other seeds.

Runs
----

From a clean checkout of commit 9032b46 beside the specification's limits,
with an empty build folder and home, ``make signoff
SIGNOFF_RUN_ARGS=--release`` rebuilt both levels, ran the sign-off command's
release run on each and then every own check. Its summary, as printed::

   == tile_layout
      pass (111 s)
   == tile_signoff
      pass (896 s)
   == top_layout
      pass (132 s)
   == bumps
      pass (0 s)
   == top_views
      pass (7 s)
   == top_signoff
      pass (1623 s)
   == flat_timing
      pass (62 s)
   == clock_arrivals
      pass (18 s)
   == ir_sum
      pass (0 s)
   == targets
      pass (434 s)
   == scan_shift
      pass (4 s)
   == xcheck
      pass (0 s)
   == handoff
      pass (12 s)

   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS audio_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first start of the same command, from a checkout with no copy of the
specification's limits beside it, was stopped during the top's sign-off,
because its tile run had found no limits to compare (``N/A lock``). Its
tile run passed the other 28 checks with the same verdicts.

The final DEF files equal, byte for byte, those of a build of commit
e291173, whose flow inputs are release 1.4's. Both levels' gate-level runs
of the new bench pass on the synthesized and final netlists from three
random starts and from all ones (``gatesim``, 24 of 24 items at each level),
the backpressure run included. The new streaks reseed with each start.

Figures
-------

Every layout figure equals release 1.4's (``runs/release_1_4.rst``). Those
that the bench moves or that the release run reads again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - tile setup / hold (sign-off)
     - +33.6 / +12.9 ps, setup on an SRAM read (estimate)
     - +33.6 / +12.9 ps
   * - top setup / hold (sign-off)
     - +90.0 / +15.2 ps
     - +90.0 / +15.2 ps
   * - flat setup / hold
     - +25.7 / +14.2 ps
     - +25.7 / +14.2 ps
   * - IR sum, VDD / VSS
     - 1.461% / 1.440%
     - 1.461% / 1.440%
   * - tile power, top power
     - 18.99 mW, 154.44 mW
     - 18.99 mW, 154.44 mW
   * - tile mutants, all / control
     - 30 of 30, 18 of 20 (survivors 108, 113)
     - 30 of 30, 18 of 20 (survivors 108, 113)
   * - top mutants, all / control
     - 28 of 30, 20 of 20 (survivors 7, 8)
     - 28 of 30, 20 of 20 (survivors 7, 8)
   * - coverage, tile / top (lines, branches)
     - 98.4% / 97.2%, 98.3% / 97.4%
     - 98.4% / 97.2%, 98.3% / 97.4%
   * - bench simulation time, tile / top run
     - 22.0 s / 23.6 s
     - not recorded

The bench's simulation time is the sum of the twelve runs as the sign-off
command reports it, and moves with the load of the machine. The top's
bench, coverage and mutants run of the new bench at commit a63fe91, beside
other runs, read 38.3 s against the command's budget of 40 s.

``make mutant-proofs`` passed at commit 9032b46 with the same counts as at
release 1.4 (29,751 write-backs, 55,934 queue pops and 14,976 pass starts
in the twelve runs).

Not run: the faulty router at gate level, ``make power-reports`` and
``make top-rtl-equivalence`` (see the README).

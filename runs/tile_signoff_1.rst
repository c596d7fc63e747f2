Whole sign-off runs of the tile
===============================

Two whole runs of the sign-off command judged the routed three-lane tile.

The first (commit 64d3524, before the routing ECO) failed gate-level
simulation, equivalence, RTL match, structure, crossings, routing, DRC and
the record. The causes and fixes:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - equiv, rtl
     - scan_out and every scan flip-flop's next state differ from the
       synthesized netlist, which has no scan
     - scan listed as inserted after placement, scan_en held at 0
   * - structure
     - scan_mode is an unread input
     - listed, with its reason
   * - crossings
     - the row-end straps were taken as asynchronous inputs
     - listed as static
   * - gatesim
     - bist_fault read a clean map on both netlists: the flattened netlist
       renames lane_slot[2] to u_lane_slot[2], so the planted fault named no
       macro
     - fault fragment pieces separated by '*' match in order
   * - routing
     - five router markers at the lane 0 pin-channel mouth
     - the routing ECO stage (run record of the ECO)
   * - record
     - no recorded figures yet
     - the second run recorded them

The second run (commit ab18e04, after the ECO, 40 minutes at 6 threads)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 59 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  size         2 of 2 items passed, 93 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    7 of 7 items passed, 97 s
   PASS  lvs          7 of 7 items passed, 271 s
   PASS  routing      6 of 6 items passed, 445 s
   PASS  equiv        6 of 6 items passed, 522 s
   PASS  crossings    5 of 5 items passed, 654 s
   PASS  parasitics   3 of 3 items passed, 829 s
   PASS  electrical   19 of 19 items passed, 829 s
   PASS  slack        54 of 54 items passed, 831 s
   PASS  corners      14 of 14 items passed, 831 s
   PASS  rtl          7 of 7 items passed, 1003 s
   PASS  coverage     3 of 3 items passed, 1022 s
   PASS  bench        15 of 15 items passed, 1528 s
   PASS  macros       11 of 11 items passed, 1528 s
   PASS  power        3 of 3 items passed, 1729 s
   PASS  ir           2 of 2 items passed, 1961 s
   FAIL  drc          3 of 4 items passed, 2045 s
   PASS  exceptions   3 of 3 items passed, 2201 s
   PASS  constrained  26 of 26 items passed, 2202 s
   PASS  clocks       15 of 15 items passed, 2202 s
   PASS  sdc          29 of 29 items passed, 2202 s
   PASS  gatesim      24 of 24 items passed, 2230 s
   PASS  mutants      2 of 2 items passed, 2410 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared

Figures: setup slack +27.5 ps (SS), hold slack +14.6 ps (FF), power
19.3 mW on the workload, 27,762 synthesized cells, 4,388.6 um2 of cells in a
15,200 um2 die. The one open item is a DRC marker (V0.M1.AUX.3 at 125.14,
86.53 um) where a router wire on M1 joins a cell pin over its V0; stock
blocks route signals from M2 and have no such marker. It is listed as
pending.

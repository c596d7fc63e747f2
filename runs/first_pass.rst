First full pass of both levels
==============================

Both levels were built from the committed files to GDS, with scan, their
clock trees and their hand-off views, and each was put to a whole run of the
sign-off command in the modes ``func``, ``shift`` and ``bist`` at SS and FF
with extracted parasitics and 5% OCV. The project's own checks then ran on
the final layouts. The flow itself is quick here: the tile takes about 5
minutes from synthesis to its views, and the top about 6. The sign-off runs
took 28 to 33 minutes for the tile and 70 for the top, most of it DRC.

Tile
----

The tile was rebuilt with signals routed from M2, as stock blocks route,
where the earlier layout had used M1 and kept one V0.M1.AUX.3 marker. The
router left no violation. The first whole run on it passed every check
except DRC, whose only failure was the pending row of the old marker, since
nothing failed under it any more. The row was removed (commit 346b663), and
the second whole run said ``SIGNOFF PASS``. The bench was then improved for the
mutation draw, and a third whole run on the same
layout (commit 09dbad1) passed again::

   PASS  drc          3 of 3 items passed, 1634 s
         note: the deck ran on 36 of the die's 160 windows; --seed draws others
         note: 15780 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS audio_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table:: Tile slack in ps, whole run of commit 09dbad1
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +24.5
     - +167.9
     - +224.1
     - +32.9
     - +22.5
     - +13.8
   * - shift (10 ns)
     - +3,604.9
     - +3,723.9
     - +3,780.1
     - +32.9
     - +22.5
     - +13.8

Other figures of that run: 27,762 synthesized and 30,764 placed cells
(4,369 flip-flops), 4,365.2 um2 of cells in a 15,199.6 um2 die (58.8% of the
core with the SRAMs), 200 mm of wire, 19.2 mW on the workload (15.6 mW of it
in the SRAMs), IR drop 0.217% on VDD and 0.236% on VSS against the tile's
0.7%. The clock reaches the registers 272 ps after the pin at SS with 16.9
ps of skew, and the port registers lie within 11.7 ps of their mean. The
bench catches 30 of 30 mutants and 17 of 20 in control logic, and covers
98.3% of lines and 97.8% of branches.

Top
---

The top was rebuilt on the new tile views. Its first whole run (commit
ef0fb1b) found what the earlier partial runs had not looked at:

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - structure (earlier partial run)
     - each tied scan output came through a buffer from synthesis; the
       stitching removed only a bare tie cell, so the buffer's net kept the
       port's name and gave all 17 scan outputs a second driver
     - the stitching removes the buffers and the tie with the port's old
       net (commit 69a97f1)
   * - slack (flow report)
     - after a rebuild, hold buffers landed on the read-back paths from the
       far tiles, which setup repair had left just met: -81.6 ps at global
       route, -16.7 ps extracted
     - setup repaired with a 40 ps margin, then hold, then setup again
       (commit ef0fb1b): +40.3 ps
   * - crossings
     - the configuration listed no crossing at all
     - the handshake synchronizers, the held command and response words and
       the two resets are listed
   * - equiv, rtl
     - the tiles' scan inputs, tied low in the synthesized netlist, are
       driven by the chains in the final one
     - held at 0 in the functional comparison, with scan_en
   * - record
     - no row of the top in the record yet
     - the final run writes them (``--record``)

Flat timing of that layout then failed at SS in every mode (-81.0 ps): a
scan input at the west end fed tile 3's chain at the east end through a
1.17 ns chain of buffers, and the scan inputs are bounded by one core period.
The timing views had passed it, because a view's setup arc at the pin takes
credit for the tile's own clock insertion, which ``-ignore_clock_latency``
gives no path in flat timing. The chains now start at the scan inputs, run
through the top's registers west to east, and enter their tile last (commit
643aa5e). Chains through tiles 0, 1, 4 and 5 hold no top register, because
the top's registers lie east of those tiles' scan inputs. Flat timing then
met, and all 17 chains shifted in gate-level simulation.

The second whole run of the top (commit c5cc928, the layout of 643aa5e)
passed every check, and the verdict is open only on the locked goal of
1,100 issue slots, which is pending::

   PASS  drc          3 of 3 items passed, 2985 s
         note: the deck ran on 295 of the die's 1472 windows; --seed draws others
         note: 434003 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN audio_array (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top slack in ps, whole run of commit c5cc928, tiles by their timing views
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func, bist
     - +125.7
     - +259.2
     - +313.7
     - +31.6
     - +20.2
     - +12.5
   * - shift (10 ns)
     - +213.0
     - +440.8
     - +573.2
     - +31.6
     - +20.2
     - +12.5

Other figures of that run: 7,726 synthesized and 12,032 placed top cells
(2,215 flip-flops), 229,779 cells at all levels, 1,850.8 um2 of top cells in
a 140,597.9 um2 die, 337 mm of wire, 155.8 mW on the workload with each tile
at the 19.2 mW of its own run, IR drop 1.003% on VDD and 0.978% on VSS
against the top's 1.7%, fed only at the 48 bumps. The top's registers are
clocked 541 ps after the clock pin at SS with 18.3 ps of skew, and its port
registers lie within 7.7 ps of their mean. The bench covers 97.7% of lines
and 97.4% of branches, and catches 26 of 30 mutants and 19 of 20 in control
logic.

Flat timing and clock arrivals
------------------------------

``make flat-timing`` read both levels' netlists and parasitics from the
whole sign-off runs (tile commit 09dbad1, top commit c5cc928), each tile's
by instance path, in one session for each mode and corner. Every loaded
driver carried parasitics, and the timer gave no warning.

.. list-table:: Flat slack in ps across both levels, 77,855 setup endpoints
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func, bist
     - +23.2
     - +309.9
     - +31.7
     - +12.6
   * - shift (10 ns)
     - +503.0
     - +740.7
     - +31.7
     - +12.6

The worst setup path lies inside a tile, 1.3 ps below the tile's own run,
and the worst hold path 1.2 ps below it, within the 4 to 6 ps that flat
timing was expected to cost. The scheduler's clock enables reach every
tile's root gate with at least +516.7 ps of setup (SS) and +208.4 ps of hold
(FF), and the twelve shift links between neighbouring tiles with +385.8 ps
and +148.2 ps.

``make clock-arrivals`` measured the core clock at all 37,085 register and
SRAM clock pins:

.. list-table:: Clock arrival in ps
   :header-rows: 1

   * - Corner
     - Top registers (2,077)
     - Tile pins (35,008)
     - All pins, skew
     - Port registers from their mean
   * - SS
     - 531.7 to 550.0, mean 541.2
     - 508.3 to 543.6, mean 514.8
     - 41.7
     - 7.7 (169 registers)
   * - FF
     - 332.1 to 342.7, mean 335.6
     - 305.7 to 330.5, mean 313.0
     - 37.0
     - 4.6

The top's registers are clocked 26 ps after the tiles' registers at SS and
23 ps at FF. The top's tree is balanced to the insertion delay that the
tiles' timing views give. The SRAM clock
pins of each tile arrive within 5.6 ps of each other, on the register tree.

Own targets
-----------

``make targets``, ``make scan-shift`` and ``make xcheck`` ran on the final
layouts of both levels (tile commit 09dbad1, top commit 643aa5e, the same
layout as c5cc928), with extracted parasitics for power.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Verdict
   * - SLVT share of cells
     - at most 25%
     - tile 2,685 of 30,764 (8.73%), top 390 of 12,032 (3.24%)
     - met
   * - Clock-gated flip-flops, array
     - at least 90%
     - 97.08% (tile 4,369 of 4,369, top 1,128 of 2,215)
     - met
   * - SRAM enables beyond accesses
     - none
     - 0 in workload, half and idle, on all 56 SRAMs
     - met
   * - Idle standard-cell power
     - at most 15% of full load
     - 2.433 of 93.751 mW (2.6%)
     - met
   * - Half-load power, channels 0 to 127
     - at most 60%
     - 48.978 mW (52.2%)
     - met
   * - Half-load power, every other channel
     - at most 60%
     - 56.301 mW (60.1%)
     - missed, pending
   * - Tile aspect ratio, starting utilization
     - 1.6:1, 54%
     - 1.600, 53.8%
     - met
   * - Channels, spine
     - at most 12 um
     - 4.32 um, 21.6 um
     - spine missed, pending
   * - IR drop at 1.25 x full load, tile and top added
     - at most 3% per rail
     - VDD 1.526%, VSS 1.518%
     - met
   * - Scan shift
     - every chain
     - 2 tile chains, 17 top chains of 138 to 2,474 flip-flops
     - met
   * - Control outputs after reset
     - never unknown
     - 72 outputs, no unknown in any core or APB cycle
     - met

With every other channel enabled the tiles take 59.2% of their full-load
power and the top 97.9%, against 51.2% and 97.0% with channels 0 to 127. A
slot's pass runs in every tile when any of its channels is enabled, and
channel ``c`` lies in slot ``c / 24``. Channels 0 to 127 fill six of the
eleven slots, and the other five passes are skipped. With every other channel
enabled all eleven passes run, each with about half its lanes active. The miss is 0.05 mW of 93.75, and no
change was made for it after the RTL freeze.

Not checked
-----------

The power figures of the project's own check are taken at the typical
corner from frame 1 of each load, with SRAM macros left out. The sign-off
command's IR drop is static. The top's floorplan check and the spine limit
are judged on a 21.6 um spine, since the 11.88 um spine of the plan did not
route (top routing record).

Own target checks against faulty inputs
=======================================

The project's own checks cover what the sign-off command does not measure:
the SLVT share, clock-gated flip-flops, SRAM enables against the reference
model, idle and half-load power, the floorplan of both levels, the scan
chains of the final netlists and unknown control outputs after reset. Each
check was run once on the current layouts and once on a doctored copy of one
input, given through the check's own make variables. Results were written
under ``build/fault_targets``, ``build/fault_scan`` and
``build/fault_xcheck``, with four threads. Every doctored run failed, and
each failed on the fault that was put in.

Note that make exits with 2 whenever a recipe fails. The verdict of a target
check is therefore read from its status file
(``$(TARGETS_WORK)/CHECK.status``: 0 met, 1 missed, 2 not judged), while
``scan-shift`` and ``xcheck`` have no status file and only tell a pass from a
failure.

Inputs
------

The layout inputs were copies of the tile's final layout of 20 December
12:19 (``6_final.def``, ``6_final.v``, ``6_final.spef``,
``3_place.odb.def``, ``1_2_yosys.v`` and the views ``audio_tile.lef`` and
``audio_tile_slow.lib``) and copies of the top's final layout on the 21.6 um
spine of 13:39 (``6_final.def``, ``6_final.v``, ``6_final.spef``,
``3_place.odb.def``). The RTL checks ran on commit 643aa5e.

.. list-table::
   :header-rows: 1

   * - Variable
     - Good input
   * - ``TARGET_TILE_DEF``, ``TARGET_TILE_SPEF``
     - tile ``6_final.def``, ``6_final.spef``
   * - ``TARGET_TOP_DEF``, ``TARGET_TOP_SPEF``
     - top ``6_final.def``, ``6_final.spef``
   * - ``TARGET_TILE_PLACED``, ``TARGET_TILE_NETLIST``
     - tile ``3_place.odb.def``, ``1_2_yosys.v``
   * - ``TARGET_TILE_VIEW_LEF``, ``TARGET_TILE_VIEW_LIB``
     - ``audio_tile.lef``, ``audio_tile_slow.lib``
   * - ``SCAN_TILE_NETLIST``, ``SCAN_TOP_NETLIST``
     - tile and top ``6_final.v`` (``SCAN_TILE_RESULTS`` and
       ``SCAN_TOP_RESULTS`` name the folders of the copies, for the age test)
   * - ``XCHECK_RTL``
     - ``rtl``

Results on the good inputs
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Verdict
   * - ``target-slvt``
     - tile 2,685 of 30,764 cells (8.73%), top 390 of 12,032 (3.24%)
     - met
   * - ``target-clock-gating``
     - tile 4,369 of 4,369 flip-flops behind 7 gates (100%, 74.50% below the
       root gate), top 1,128 of 2,215 (50.93%)
     - missed at the top (``MISS top_clock_gated_pct 50.93 below 90``)
   * - ``target-memory-enables``
     - no excess enable on any of the 56 SRAMs in workload, half and idle;
       workload enabled cycles 143,904 microcode, 330,304 coefficient, 90,234
       state, each equal to the model's accesses
     - met
   * - ``target-power``
     - array 93.751 mW at full load (tile 11.454 mW, top 2.118 mW), half
       48.978 mW (52.2%), idle 2.433 mW (2.6%), spread 56.301 mW (60.1%),
       every cell pin annotated, 9 min 11 s
     - met
   * - ``target-floorplan``
     - tile core 150.336 x 93.960 um, aspect 1.600, starting utilization
       53.8%, 49 passed and 1 failed; top channels 4.32 um, spine 21.6 um
     - missed at both levels (see the findings)
   * - ``scan-shift-tile``, ``scan-shift-top``
     - tile chains of 2,184 and 2,185 flip-flops, 17 top chains of 138 to
       2,474, all shift (9 s for both levels)
     - pass
   * - ``xcheck``
     - 72 outputs, 3 with tlast, no unknown control output
     - pass

Faulty inputs
-------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Exit status
     - Report line
   * - ``target-slvt``
     - tile DEF with every ``_R`` master in COMPONENTS renamed to its ``_SL``
       twin (23,396 more SLVT cells)
     - 1 missed
     - ``MISS tile_slvt_pct 84.78 above 25``
   * - ``target-clock-gating``
     - tile DEF with ``u_root_gate.u_cell`` bypassed: the load of its
       ``GCLK`` net moved to ``clknet_0_clk``
     - 1 missed
     - ``MISS tile_clock_gated_pct 74.50 below 90``, with ``1114 from port
       clk``
   * - ``target-memory-enables``
     - a copy of the tree whose ``sram_256x32.sv`` holds the macro's
       ``ce_in`` at 1 in functional mode, with the write qualified by the old
       enable so that function is kept
     - 1 missed
     - ``MISS memory_excess_enables 717316 enabled cycles without an
       access``, all on the 24 state SRAMs
   * - ``target-power``
     - every load run with ``+test=workload`` (``target_plusargs`` given on
       the command line)
     - 1 missed
     - ``MISS power_idle_pct 100.0 above 15``, ``MISS power_half_pct 100.0
       above 60``
   * - ``target-floorplan``, tile
     - placed tile DEF with the die widened from 154.656 to 231.984 um
     - 1 missed
     - ``FAIL  core 227.66 x 93.96 um, aspect 2.42:1``
   * - ``target-floorplan``, top
     - top DEF with ``u_tile_3`` and ``u_tile_7`` moved 8.64 um east
     - 1 missed
     - ``FAIL channels 4.320 4.320 12.960 4.320 4.320 12.960 um, at most
       12``
   * - ``scan-shift-tile``
     - tile netlist with the SI of ``bist_address_q[1]`` moved to its own D
       net
     - recipe 1, make 2
     - ``ERROR scan chain 0: 0 scan loads on net _03537_ after 1066
       flip-flops``
   * - ``scan-shift-tile``
     - tile netlist with the SE of ``bist_address_q[1]`` tied to 0
     - recipe 1, make 2
     - ``scan shift: chain 0 pattern never came out (expected after 2184
       cycles)``
   * - ``scan-shift-top``
     - top netlist with the SI of ``u_apb_register_file.acknowledge`` moved
       to its own D net
     - recipe 1, make 2
     - ``ERROR scan chain 12: 0 scan loads on net _00399_ after 19
       flip-flops``
   * - ``scan-shift-top``
     - top netlist with the SE of the same register tied to 0
     - recipe 1, make 2
     - ``scan shift: chain 12 pattern never came out (expected after 2358
       cycles)``
   * - ``xcheck``
     - a copy of the RTL with ``fifo_count`` of the sample router left
       without reset
     - recipe 1, make 2
     - ``xcheck: core output unknown at 141.780 ns: s_axis_tready 1
       m_axis_tvalid x m_axis_tlast 0``

In each faulty run the level without the fault gave the same figures as on
the good inputs. The wider tile die also failed the starting utilization
(35.6%), the M6 blockage over the SRAM row and the clock pin (38.17 um from
the middle), as a changed die must.

Findings
--------

The top floorplan check stops on a routed layout. The wire loop of
``check_top_floorplan.tcl`` (line 175) asks a ``dbWire`` for ``getShapes``,
which neither the layout tool nor OpenROAD provides (``Invalid method ...
asked for getShapes``). On the final top DEF the checks after ``pin_layers``
(``routing_layers``, ``spine_cells``, ``enables`` and ``scan_chains``) are
never reached. The tool exits with 1, so ``target-floorplan`` reports the
stop as missed rather than not judged, and its filter on ``FIGURE`` and
``FAIL`` hides the error line. ``target-floorplan`` takes the most advanced
stage, so on a final layout it always reaches that line. On the placed top
DEF the script runs to the end and only the spine fails (``routing_layers``
is empty there, because a placed DEF has no wires).

The tile floorplan check fails on the good input with ``FAIL  routing layers
M2-M6 (target M1-M6)``. ``check_floorplan.py`` still holds
``MIN_ROUTING_LAYER`` to M1, while commit 346b663 moved the tile's signals
to M2. Together with the spine, ``target-floorplan`` thus misses at both
levels on good layouts, and a new fault shows only in the report lines.

The clock-gating check judges each level on its own and misses at the top
(50.93%), while the README states the target on the array (97.1%).
``target-clock-gating`` returns 1 on good layouts, so the tile fault was
seen in the tile's ``MISS`` line and not in the status.

The power summary does not hold each load to its own output count. The
faulty run gave 256 outputs in idle and was still judged. It ended as missed
only because the swap raised the shares, and a half-load run given the idle
load's activity would pass. The spread pattern (60.1%) is reported but not
held to the half-load limit.

``target-memory-enables`` has no variable for the RTL or the cases.
``memory_enables.py`` reads the file list of ``designs/audio_array.json``
from its own tree, so the fault was run with the unchanged script in a copy
of the whole tree.

A moved SI is caught by ``scan_chains.py`` before any simulation runs. The
shift simulation itself was exercised by the two SE faults.

``xcheck`` sees an unknown value only where it reaches ``s_axis_tready``,
``m_axis_tvalid``, ``m_axis_tlast``, ``pready``, ``pslverr`` or ``irq``. A
register without reset whose value stays inside the array is not reported.

Not checked
-----------

Every fault ended as missed. The not-judged paths of the target checks (an
unreadable input, a run without figures, a power report with unannotated
pins) were not tried. ``make targets`` was not run as a whole, and each check
was run on its own. ``flat-timing`` and ``clock-arrivals`` were left out here, since their
faults are recorded in ``runs/flat_timing_faults.rst``.

Changes after these runs
------------------------

Four findings were answered in the checks, and the changed checks were run
again on the same good and faulty copies:

.. list-table::
   :header-rows: 1

   * - Check
     - Change
     - Good input
     - Faulty input
   * - ``target-floorplan``, top
     - signal layers read from the DEF's regular nets, and a log without
       the final count of checks is not judged
     - every check runs on the routed top; only the spine fails (21.6 um)
     - tiles 3 and 7 moved east: channels, spine and the enable
       registers fail (status 1)
   * - ``target-floorplan``, tile
     - signal layers must lie within M1 to M6 and reach M6
     - 50 passed, 0 failed
     - not run again
   * - ``target-clock-gating``
     - each level gives its share, the array's share decides
     - array 97.08% (status 0)
     - root gate bypassed: ``MISS array_clock_gated_pct 73.10 below 90``
       (status 1)
   * - ``target-power``
     - each load must give its own number of outputs in frame 1 (256, 128,
       0 and 128), and the spread pattern is held to the half-load limit
     - judged again on the final layouts (see the first-pass record)
     - not run again

``ir-sum`` reads the drop of each rail from the two levels' sign-off
reports. Given a report without an ir check it ended as not judged
(``ERROR ir sum: ... the run has no ir check``, status 2), and with a limit
of 0.5% on the tile's figures counted twice it missed (``ir sum: VDD 1.25 x
(0.217 tile + 0.217 top) = 0.544% (at most 0.5)``, status 1).

Power window after the beat buses
---------------------------------

With the read-back data in beats, the last output of frame 1's last pass
leaves 10 ns after the next ``frame_sync``, so the power check found 255
outputs in its window where the full load has 256, and stopped without a
figure (release 1.1 build). The check now counts the outputs of frame 1's
passes from the first after frame 0 through the first with ``tlast``,
requires the load's number of them, compares the activity run with the
bench run over the window alone (the activity run ends with it) and allows
at most 24 of them, one pass's outputs, after the window; the table gives
that number. On the release 1.1 build it reads 256 outputs with 1 late for
the full load. Seen to fail on copies of that build's logs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - the last 30 outputs of frame 1 stamped after the window, in both
       the bench and the activity log
     - ``ERROR power: workload: 31 outputs of frame 1 came after the
       window, more than 24`` (exit 2)
   * - the same 30 outputs stamped late in the bench log alone
     - ``ERROR power: workload: the activity run gave 255 outputs in the
       window, the bench run 225``
   * - the output with ``tlast`` removed from the bench log
     - ``ERROR power: workload: no output with tlast after 510 outputs of
       frame 1``

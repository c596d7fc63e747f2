BIST repair, first layout of both levels
========================================

The first ``make signoff`` (without the release bars) of the BIST repair
and the SRAM corner factors ran at commit 6f486c7, from an empty build
folder, with eight sign-off threads. It laid out both levels with the
repaired RTL, the tile's new SRAM derates and the SRAM clock buffers fed
three levels above their leaf, and ran the sign-off command and the own
checks. The testbench was release 1.3's, since the tests of the repair were
written beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile sign-off
     - ``SIGNOFF PASS``, 29 checks; setup +33.6 ps (SS), hold +12.9 ps (FF),
       18.99 mW
   * - top sign-off
     - ``SIGNOFF FAIL``: electrical, record
   * - flat timing, clock arrivals
     - not judged
   * - IR sum, targets, scan shift, four-state check, hand-off
     - pass

Tile
----

With the kit's factors the SRAM's clock to ``rd_out`` reads 364 ps at SS
(218 ps typical, x1.67). The tile's worst setup path is still an SRAM read,
lane 0's coefficient memory ``rd_out[34]`` into
``u_multiplier.partial_low[31]``, at +33.6 ps. The SRAM clock pin is
reached at 273.5 ps, against 248 ps at the capturing register's pin behind
its lane's datapath gate. Release 1.3's tile, timed with the same factors,
missed by 95.2 ps on 196 endpoints with its SRAMs clocked about 90 ps after
those registers. Paths into the SRAMs keep +161.2 ps of setup at SS, and the
least hold into an SRAM pin at FF, with the 1.75 hold check, is +20.7 ps
(coefficient memory ``wd_in[47]``). These SRAM figures are estimates, as
they rest on the typical-only SRAM view.

Top
---

The electrical check failed on slew in every mode and corner, on three
pins::

   fail slew/func/SS: 3 pins over; worst u_readback_chain.row_chain[1].link[0].u_stage_gate.u_cell/ENA 0.3968 ns (at most 0.32), u_readback_chain.row_chain[0].link[0].u_stage_gate.u_cell/ENA 0.3962 ns (at most 0.32)

One OR gate at x = 397.5 um drives the enables of the memory read-back
chain's first two stage gates of both rows, at x = 425 um and 543 um, with
no buffer on the eastern branch. The flow repaired slew only after
placement, where the estimate read the net as met. Its global route report
already showed four pins over the limit, and the flow's final report three.
The top flow now runs ``repair_design`` on the global routes
(``flow/audio_array/route_repair.tcl``) and again in the timing ECO on the
extracted wires (``flow/audio_array/eco_timing.tcl``).

The record check failed because the top's worst setup slack moved from
+149.9 ps to +44.5 ps, more than the 2% that ``runs/signoff.csv`` allows.
The worst path now runs from ``m_axis_tready`` (budget 500 ps) through
seven repeaters along the spine to the router's ``fifo_data`` registers.
The slack is met and is recorded anew with the release run.

Flat timing
-----------

Flat timing and the clock arrivals stopped unjudged in every session::

   ERROR flat timing: 32 loaded drivers without parasitics and 0 in part, by level: u_tile_0 4 u_tile_1 4 u_tile_2 4 u_tile_3 4 u_tile_4 4 u_tile_5 4 u_tile_6 4 u_tile_7 4

The four pins of each tile are outputs of full adders (``SN`` or ``CON``)
that the new tile netlist leaves unconnected. Such a pin has no net, and
the script's test for a driver without load looked only at nets with one
pin. It now counts a pin with no net as unloaded too. Run on the same
netlists (func, SS), the session was then judged and met.

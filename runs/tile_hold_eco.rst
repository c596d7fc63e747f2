Tile hold ECO
=============

The tile of the release 1.1 candidate (commit 898c816, layout of commit
59010fe) passed sign-off with a hold slack of +7.2 ps at FF in every mode,
against +10.4 ps in release 1.0. The flow repairs hold with a margin of
15 ps (``HOLD_SLACK_MARGIN``). The worst path ran from a port through its
input buffer and one gate to a register of lane 0::

   shift_east_in[21] (in)              0.1613
   input98/Y (BUFx2_ASAP7_75t_R)       0.1797
   _33659_/Y (AO332x1_ASAP7_75t_R)     0.1978
   lane_slot[0].u_lane.east[21]$_SDFFE_PP0P_/D
   clock at the register               0.1767, through lane_slot[0].u_lane.u_east_gate
   input delay counted from            0.1512, lane_slot[1].u_lane.u_multiplier.significand_product[10]$_DFFE_PP_/CLK
                                       0.0072   slack (MET)

At FF, 16 endpoints were under 13 ps in each of ``func``, ``shift`` and
``bist``, with the same slack in all three. Eight were ``shift_east_in``
and ``shift_west_in`` paths into the lane registers, and the rest came from
``scan_in[1]``, ``sample_out_lane[1]``, ``config_beat`` and
``sample_in_beat``.

Cause
-----

Hold was last repaired at global route, on estimated wires. The routed and
extracted wires of these short port paths are faster than the estimate, and
the flow does not time hold again after routing. Its own final report
(``6_final_timing.rpt``) gave +7.19 ps at the fast corner, the same as
sign-off, but no step acts on that report.

The same paths, timed with the flow's SDC at the fast corner:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global route
     - Routed, extracted
     - Sign-off
   * - ``lane_slot[0].u_lane.east[21]``
     - +11.3 ps
     - +7.2 ps
     - +7.2 ps
   * - ``lane_slot[1].u_lane.u_accumulator.add_operands[54]`` (from ``scan_in[1]``)
     - +20.6 ps
     - +9.6 ps
     - +8.1 ps
   * - ``sample_out_lane_q[1]``
     - +17.3 ps
     - +10.4 ps
     - +9.1 ps
   * - ``config_fields[3]``
     - +19.8 ps
     - +13.0 ps
     - +11.5 ps

The global-route figures come from a fresh global route of ``5_1_grt.odb``.
The stage's own repair had reported +15.1 ps as its worst. On
``east[21]`` the port's input pin and the wire behind ``input98`` lost
4.5 ps between the estimate and extraction, while the capture clock stayed
24.7 to 25.0 ps after the reference register. On the ``scan_in[1]`` path
the input buffer ``input83`` alone went from 29.8 to 21.9 ps.

The other differences between the flow and sign-off were checked and are
small:

- The flow's SDC wrote its port budgets at the clock tree step against
  ``staging[17]$_SDFFE_PP0P_/CLK``, chosen with placement wires and both
  corners loaded. Sign-off picks its own pin at each corner. On the final
  layout the two give +7.19 and +7.22 ps for ``east[21]``. With both corners
  loaded and the mode SDC read again, the pin chosen for both gives 6.2 ps.
- ``flow.sdc`` holds no test control, while the mode SDCs hold them by case
  analysis. No control that the modes hold lies on these paths.

These port paths are the tightest in the tile because the input delay
counts from the early clock of the reference register and the capture from
the late clock of the endpoint. The common clock path (``clk`` to
``clkbuf_leaf_0__04357_``) gets no reconvergence credit on a port path, and
the derates alone put its end 10.5 ps apart (62.9 ps early against 73.4 ps
late at FF). This is so in the flow and at sign-off alike.

ECO stage
---------

``flow/audio_tile/eco_route.tcl`` now has a hold step ahead of its DRC
loop. ``make tile-eco`` runs it with the fast corner alone. It reads
``5_2_route.odb``, extracts the routed wires with the platform's rules, and
reads the ``func``, ``shift`` and ``bist`` SDCs each into a mode of its own,
with propagated clocks and the port budgets counted from that corner's mean
arrival. For every path under the target it takes one pin: the first gate
input after the port's input buffer, or the register pin for a path from a
register. Only paths from that port pass the pin, so no register-to-register
path is delayed. Each pin gets a ``BUFx2_ASAP7_75t_R`` by ``insert_buffer``
at its own location. The new buffers are legalized with every other cell
locked, the cut nets lose their wires, and an incremental global route and
a detailed route follow. The stage then checks DRC as before, times hold
again on new extraction, and places fill.

With a target of 13 ps (commit 4fc3e16) the stage put in 14 buffers and
sign-off read +12.7 ps at FF on ``shift_east_in[31]``, a path the stage had
read at +13.5 ps. Sign-off sets via resistances of its own before it
extracts, while the stage keeps the platform's, so the two read these paths
a picosecond or two apart. The target is therefore 15 ps in the stage's
timing (commit 7e3c67f). That gave 26 buffers on 26 pins:

- 24 on the paths of 19 ports: ``shift_east_in`` bits 2, 14, 19, 20, 21,
  25, 27 and 31, ``shift_west_in`` bits 15, 19, 21 and 24, ``config_beat``
  bits 3 and 10 (seven registers), ``sample_in_beat`` bits 0, 2 and 4,
  ``scan_in[1]`` and ``sample_out_lane[1]``,
- 2 in front of the ``SI`` pins of
  ``lane_slot[0].u_lane.u_register_file.registers[6][3]`` and
  ``lane_slot[1].u_lane.operand_b_select_r1[7]``.

The buffers moved at most 1.1 um in legalization. The detailed route left no
violation, the checker marked no signal net, and ``check_antennas`` found
none. The stage read a worst hold of +15.10 ps in every mode after routing.
With the final steps and the three views it took 69 s on 4 threads.

The tile's timing views changed only on the buffered inputs, where setup
and hold arcs moved by 10 to 16 ps at FF and 21 to 35 ps at SS. Every output
arc and the clock pin's arcs are the same within 0.1 ps.

Sign-off
--------

The whole sign-off run on the layout of commit 7e3c67f took 2,495 s with
``-j 6`` (mutants the last) and ended::

   SIGNOFF PASS audio_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures before are those of the whole sign-off run of the layout
before the ECO.
Slack is the worst of each mode at its corner. ``func`` and ``bist`` have
the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup slack, SS, ``func`` and ``bist``
     - +31.5 ps
     - +31.5 ps
   * - setup slack, FF, ``func`` and ``bist``
     - +213.1 ps
     - +212.7 ps
   * - setup slack, SS and FF, ``shift``
     - +3,591.2 and +3,769.1 ps
     - +3,591.2 and +3,768.7 ps
   * - hold slack, FF, every mode
     - +7.2 ps
     - +13.9 ps
   * - hold slack, TT, every mode
     - +14.7 ps
     - +18.6 ps
   * - hold slack, SS, every mode
     - +24.9 ps
     - +28.0 ps
   * - placed cells
     - 31,420
     - 31,446
   * - cell area
     - 4,427.92 um2
     - 4,429.81 um2
   * - wire length, vias
     - 205,296 um, 329,316
     - 205,317 um, 329,446
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - clock skew, port register skew
     - 14.56 ps, 8.38 ps
     - 14.58 ps, 8.40 ps
   * - power, static IR drop
     - 18.980 mW, 0.228%
     - 18.980 mW, 0.228%

The worst hold path at FF is now ``config_beat[5]`` to ``config_fields[5]``,
which has no new buffer (+14.4 ps before). The stage's own timing reads this
path at +15.9 ps after the ECO, and the ``config_fields`` and
``sample_fields`` paths 2.0 to 2.2 ps better than sign-off, so the
allowance of 2 ps is used up on them. The hold figures of ``east[21]``
agree within 0.2 ps. The setup slack at FF lost 0.5 ps and the two skews
0.02 ps. Against release 1.0 (setup +24.0 ps, hold +10.4 ps, 19.5 mW,
0.320%) the setup, hold, power and IR figures are all better.

Commit 9fd2328 changed only a comment of the stage. The stage and the final
steps were run again on it, and the final DEF, database, netlist, LEF and
Liberty views came out the same to the byte. The GDS differs only in its
time stamps (``strmcmp`` finds no difference).

Not checked
-----------

The top was not run with the new tile views, and neither was
``make flat-timing``. The 19 buffered inputs need up to 35 ps more of setup
at the tile's pins at SS. Every path of the top had at least +106.9 ps of
setup in the top's own run of the candidate, so those into these pins keep
at least +71.9 ps there. Flat timing, whose worst setup was +31.2 ps, has
not been checked on them.

``runs/signoff.csv`` was not renewed, since the ``record`` check passed
within its 2% with the new figures.

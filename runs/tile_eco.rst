Tile routing ECO
================

The tile routed from the RTL of commit 64d3524 (``tile-route-4``) ended with
five router markers at the mouth of lane 0's pin channel, where the channel
meets the top edge of the SRAM row (y = 44.16 um). Sign-off's routing check
failed at the same places::

   fail rules/Lef58EolKeepOut/M3: 3: net3654 and net496 at 41.256 44.109 um, 41.265 44.109, 41.274 44.109
   fail rules/Lef58SpacingEndOfLine/M3: 1: net3654 and net496 at 41.265 44.109 um
   fail rules/Metal_Spacing/M1: 1: _04474_ and net496 at 41.193 44.145 um
   fail rules/Metal_Spacing/M3: 1: net3654 and net496 at 41.265 44.109 um

Cause
-----

The channel's rows end at x = 41.094 um with their end taps, and the lane 0
state memory begins at 41.31 um. The strip between them is the row halo
(0.216 um, six M1 and M3 tracks). ``net3654`` runs from a hold buffer just
above the corner down this strip on M3 to the memory's ``addr_in[6]``.
``net496`` comes from the rows above on M3, on the same track, and turns onto
M1 at y = 44.12 um to run down the strip to the collar cells in the channel.
The two M3 line ends stood 18 nm apart, and the M1 wire of ``net496`` ended
18 nm short of the M1 wire of ``_04474_`` on its track. The router left these
after its last round.

The tile has been routed once from this RTL, so it is not known whether the
markers come back in every clean run. Runs 2 and 3 of "Tile clock tree,
routing and final layout" routed with no marker, and in all three runs there
the overflow of global routing lay at the mouths of the pin channels. The
floorplan was left as it is.

ECO stage
---------

``make tile-eco`` runs ``flow/audio_tile/eco_route.tcl`` on the router's
``5_2_route.odb``, which it leaves as it is. The script checks the database
with the router's checker, takes the nets that the markers name, destroys their
wires inside an incremental global route, and routes in detail again. The
markers that name only a supply net are left out. These are the 16 shorts
between the M6 straps and the blockage over the SRAM row, which the router does
not count either. The database is checked again, and the router's own report
of the route is read as well, because opens are listed there and not by the
checker. Up to three rounds are run, each on the nets that the last check
names, and the stage fails if any marker or unrouted net is left. Fill is then
placed as in the flow, and ``5_route.odb`` is written, from which
``tile-final`` and ``tile-abstract`` go on unchanged.

The first round rerouted ``_04474_``, ``net3654`` and ``net496`` and left no
marker. ``net496`` now comes down the strip at x = 41.085 um, beside the end
taps, and ``net3654`` keeps x = 41.265 um as a single wire from 43.58 to
44.60 um. The stage took 51 s and the final steps with the three views 57 s.

A first version also rerouted the nets whose wires crossed the marker boxes
(three more). The router then left each of the six nets open at one pin, and
the stage stopped. Neighbours are now taken only where a later check names
them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - router markers on signal nets
     - 5
     - 0
   * - markers of supply nets on the M6 blockage
     - 16
     - 16
   * - wire length
     - 199,182 um
     - 199,138 um
   * - nets with changed wiring
     -
     - 6,561 of 33,026
   * - setup slack (flow, SS)
     - 22.4 ps
     - 22.9 ps
   * - hold slack (flow, FF)
     - not read
     - 14.7 ps

The router also moved wires of nets away from the mouth, most by a few
nanometres of length and at most by 4.3 um (``net475``). No logic cell was
added, moved or resized, and the fill placed after the ECO came to 16,476
cells, one fewer than before.

Sign-off
--------

Sign-off with the checks routing, slack, electrical and clocks on the final
layout after the ECO ended SIGNOFF PARTIAL, with all four passed in 805 s. The
figures before are those of the whole sign-off run on the layout of
``tile-route-4``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - routing rules
     - 6 markers, 4 items failed
     - 0
   * - setup slack (SS)
     - 27.4 ps
     - 27.5 ps
   * - hold slack (FF)
     - 14.6 ps
     - 14.6 ps
   * - clock-pin slew (TT)
     - 25.2 ps
     - 25.2 ps
   * - clock skew
     - 17.1 ps
     - 17.1 ps
   * - port register skew (FF)
     - 10.8 ps
     - 10.8 ps

The stage was run twice from the same database, and the final DEF, netlist and
LEF came out the same to the byte.

Not checked
-----------

DRC, LVS, the gate-level simulation and the equivalence check were not run on
the new layout. The whole sign-off run before the ECO failed DRC on one marker
away from the mouth (``V0.M1.AUX.3`` at 125.14, 86.53 um), which the ECO did
not address.

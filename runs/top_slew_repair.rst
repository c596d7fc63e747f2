Top slew repair after routing
=============================

The first top layout of the BIST repair (``runs/bist_repair_1.rst``) left
three pins over the 320 ps slew limit: the enables of the memory read-back
chain's first stage gates and one scan enable, all on a net that runs about
150 um along the spine from one OR gate. The flow repaired slew only after
placement. Four placements of the repair were tried, each a whole top layout
from the same netlist and tile views, and each judged by the flow's final
report and, where it was met, by the sign-off command's ``slack``,
``electrical`` and ``clocks`` checks (``--only``).

.. list-table::
   :header-rows: 1

   * - Run
     - Repair
     - Buffers added by it
     - Flow setup / hold (ps)
     - Sign-off setup / hold (ps)
     - Slew misses
     - Components
   * - first layout
     - none after placement
     - 0
     - +41.6 / +16.1
     - +44.5 / +15.7
     - 3
     - 39,904
   * - 1
     - ``repair_design -slew_margin 10`` on the global routes and in the
       timing ECO
     - 3,823 at global route
     - +79.4 / +15.6
     - +90.0 / +15.2
     - 0
     - 44,653
   * - 2
     - as 1, with ``-max_wire_length 1000``
     - 3,838 at global route
     - +85.2 / +17.8
     - not run
     - 0
     - 44,555
   * - 3
     - no margin on the global routes, margin 10 in the ECO
     - 4,832 at global route
     - +57.2 / +17.9
     - +53.0 / +17.7
     - 0
     - 45,569
   * - 4
     - margin 10 in the timing ECO only
     - 1,189 in the ECO
     - -40.8 / +12.5
     - not run
     - 0
     - 41,673

On the global routes ``repair_design`` finds four or five slew misses but
also 596 to 1,204 long wires, and buffers them whatever the wire-length
limit given. Run 4, which left the repair to the ECO on the routed database,
buffered 1,151 nets there, and 766 hold buffers followed. Setup then missed
by 40.8 ps (TNS -81.4 ps) on paths that the ECO cannot restructure. Runs 1 to
3 repair timing after the new buffers, on the global routes, and met both.
Run 1 kept the most setup margin and passed the three checks, so the flow
keeps it (commit d12defa). The buffers raise the top's component count by
about 12%.

Not checked: the other sign-off checks on runs 1 to 4, and DRC on any of
them. The release run judged the flow of run 1 as a whole.

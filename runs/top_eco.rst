Top timing ECO
==============

The release 1.1 candidate (commit 898c816) missed two of the project's own
checks on its routed top. Flat timing found hold at FF short by 1.7 ps on one
path from the ``m_axis_tready`` port to ``u_sample_router.fifo_channel[13]``,
and ``make clock-arrivals`` found the input register
``u_sample_router.input_data[25]`` 32.3 ps before the mean arrival of the
top's registers at SS, against at most 30 ps. The runs below were made on the
candidate's release build, whose routed top they change, and judged with the
flow's own extraction (flat timing and clock arrivals) and with the sign-off
command's timing and layout checks (``--only slack,clocks,electrical,
placement,routing,parasitics,equiv,structure``).

Cause
-----

The port registers fall into two groups. The sample router's 32 input data
registers, ``input_channel[0]`` and ``s_axis_tready`` sit on eight leaf nets
of the tree near x = 375 um, which arrive 28.7 to 32.3 ps before the mean at
SS. The router's output registers sit on leaves near x = 215 um, 13 to 18 ps
after it. A quarter of the top's registers, on 46 leaf nets around the
central logic, arrive about 30 ps early, and they pull the mean down.

The hold miss is a port path. Flat timing counts the core ports' budgets
from the mean clock arrival over every register, the tiles' included, while
the top's own sign-off counts them from the top's registers alone. At FF the
flat reference lay 28.7 ps ahead of the top's own, so the same path that
sign-off timed at +27.0 ps read -1.7 ps flat::

   m_axis_tready (in)                      321.9
   u_sample_router.fifo_channel[13]/D      420.3 data arrival
   clock network delay of the register    407.8
   slack                                    -1.7 (VIOLATED)

Fix
---

``make top-eco`` runs ``flow/audio_array/eco_timing.tcl`` on the router's
``5_2_route.odb`` and writes ``5_route.odb``, from which ``top-final`` goes on.
It extracts the routed wires, reads ``constraints/audio_array/eco.sdc`` and
then, in one incremental route:

#. puts a buffer (``BUFx4f``) after the driver of every leaf net whose
   registers arrive more than 15 ps before the mean at SS;
#. puts a buffer ahead of the clock pins of any port register still more
   than 20 ps early (none is, once the leaves are buffered);
#. repairs hold to a 12 ps margin and setup to a 125 ps margin. In
   ``eco.sdc`` the core ports' hold budgets start 25 ps early, for the
   28.7 ps lead of the flat reference less the 6.5 ps by which the ECO's own
   extraction read these paths slower than sign-off;
#. places the new and resized cells with every other cell locked, destroys
   the wires of their nets and routes them again.

The late port registers could not be brought nearer the mean from their own
side. Three trials on the same database ended worse: the leaf buffers and the
buffers ahead of them at ``BUFx12f`` (latest port register +17.5 ps),
a leaf of their own beside each late leaf (+21.4 ps), and the late registers
moved to the nearest earlier leaf (+24.2 ps, since 23 registers loaded one
leaf). Raising the mean by delaying the early quarter of the tree served
instead.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Candidate
     - Port registers buffered (e21ea6e)
     - Early leaves buffered (e58f079)
   * - flat hold, FF
     - -1.7 ps
     - +14.4 ps
     - +13.9 ps
   * - flat setup, SS
     - +31.2 ps
     - +31.2 ps
     - +31.2 ps
   * - port registers from their mean, SS / FF
     - 32.3 / 15.0 ps
     - 17.1 / 13.4 ps
     - 10.8 / 9.3 ps
   * - skew over the top's registers, SS
     - 61.9 ps
     - 61.4 ps
     - 40.3 ps
   * - top sign-off setup, SS
     - +106.9 ps
     - +123.1 ps
     - +118.1 ps
   * - top sign-off hold, FF
     - +9.6 ps
     - +16.5 ps
     - +16.7 ps
   * - cells added or resized
     -
     - 227 hold buffers, 8 clock buffers, 34 resized
     - 285 hold buffers, 46 clock buffers, 41 resized
   * - cell area
     - 2,163.8 um2
     - 2,182.2 um2
     - 2,191.2 um2
   * - router violations after the ECO
     -
     - 0
     - 0

With the early leaves buffered, the worst flat hold path runs from
``m_axis_tready`` to ``u_sample_router.fifo_count[1]`` (+13.9 ps), and the
tiles' worst is a scan input of a lane register file (+14.35 ps). The ECO's
own timing read that port path at +14.2 ps with its 25 ps lead. The worst
setup paths of the top's sign-off are now the ``m_axis_tready`` paths that
took the hold buffers (+118.1 ps to ``fifo_channel[7]``).

Not checked here: DRC, power, IR drop and the gate-level runs of the changed
netlist. These come with the whole sign-off run of the release.

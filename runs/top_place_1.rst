Top placement, first run
========================

The top was synthesized with the tile as a black box (7,745 standard cells,
2,215 flip-flops) and placed in a 635.04 x 211.68 um die with the views of
the placed three-lane tile, at the slow corner with ideal clocks, 5% derates
and 30 ps of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -552
     - -106,573
   * - detailed placement, before repair
     - -510.6
     - -34,717
   * - after placement repair
     - +130.9
     - 0

The longest paths before repair were in the RTL: a 256:1 enable select in
the sample router (12 to 13 levels, -534 ps over 391 um), the scheduler's
start decision fed from the router (5 to 7 levels, -382 ps over up to 480
um), one reset register driving the whole router (-345 ps over 552 um) and
the register decode of the APB register file (-256 ps). Each of these got a
register stage in the RTL afterwards (commit 8454216), which the next
placement has to confirm.

The macro placer first put 4.6 um soft blockages around the tiles, which
squeezed the spine cells into a band of 2.7 um. With no macro halo the
placeable spine area went from 1,701 to 6,798 um2 and the WNS before repair
from -116 to -15 ps in comparable runs.

Not run: clock tree, routing and the sign-off checks. An estimate of the
top grid's static drop at placement (436 mW, 24 VDD and 24 VSS bumps) gave
3.1 to 3.2%, above the top's 1.7% share; with an ideal M6 it falls to 0.7%,
so the drop sits mainly in the tiles' sparse M6 supply straps.

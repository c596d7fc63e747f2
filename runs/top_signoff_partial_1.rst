Top sign-off on the routed layout, partial
==========================================

The routed top (21.6 um spine, die 635.04 x 221.40 um, tile views and GDS of
the tile's sign-off run) was put to the sign-off checks that do not need the
tile's whole run::

   signoff run signoff/audio_array.toml --only slack,electrical,clocks,placement,routing,grid,ir -j 8 --out build/signoff/top_partial

The run took 7 minutes. All seven checks passed; the verdict is PARTIAL, as
every check left out counts as not run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Worst item
   * - slack
     - 51 of 51
     - setup +112.8 ps (func, SS), ``u_tile_7/sample_out_data[6]`` to
       ``out_data_captured[6]``; hold +14.3 ps (FF), ``rdata[24]`` to the scan
       input of ``acceptance[58]``
   * - electrical
     - 19 of 19
     - slew 243 ps of 320 at ``_09626_/C2`` (FF)
   * - clocks
     - 18 of 18
     - clock pin slew 33.4 ps of 60 (TT); port register skew 7.0 ps of 55.6
       (SS)
   * - placement
     - 4 of 4
     -
   * - routing
     - 6 of 6
     - no violation, open or short; 337 mm of signal wire
   * - grid
     - 7 of 7
     -
   * - ir
     - 2 of 2
     - VDD 1.01% (7.06 mV at ``u_tile_0``), VSS 0.98% at ``u_tile_3``, of
       the 1.7% allowed

Slack and clocks time the top with the tile's timing views as given, not flat,
so paths inside the tiles are not in these figures. The mean clock arrival at
the top's registers, the insertion delay that the chip has to balance, came to
603 ps at the slow corner, 454 at the typical and 369 at the fast one.

The drop was found at 157 mW: each tile counts with the 19.3 mW of its own
sign-off run on the same GDS, and the spine with its gate-level workload. At
the 52 mW a tile of the grid estimate the same grid would be near 2.7%, so
the margin holds only while the workload's power stays near the tile's own
measurement.

An earlier run of the same checks on a 22.95 um spine with the tile's previous
GDS passed as well, but with the tiles at 0 mW, since no tile run matched that
GDS; its drop of 0.46% meant nothing.

Not run here: the checks of function, logic and decks, ``power`` on its own,
``macros`` and ``levels``, which needs the tile's whole run to pass; that run
fails on one DRC marker at the moment.

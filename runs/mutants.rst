Mutation runs
=============

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level, and the bench must catch 26 and 14 of them.
Both levels run the same twelve-run top-level bench; the tile level mutates
only the tile's modules, in all eight copies.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules
     - Control
     - Lines / branches covered
   * - top
     - first bench
     - 22 of 30
     - 17 of 20
     - 97.4% / 96.9%
   * - top
     - improved bench
     - 25 of 30
     - 19 of 20
     - 97.7% / 97.4%
   * - tile
     - improved bench, first run
     - 25 of 30
     - 12 of 20
     -
   * - tile
     - improved bench
     - 27 of 30
     - 15 of 20
     - 98.3% / 97.8%

The first top-level draw left eight survivors. Each was traced to what the
bench did not look at, and the bench or the programs were changed:
``prdata`` is now checked to change only when ``pready`` ends an access;
the overrun run reads ``DROPPED_PASSES`` and ``STATUS`` after each overrun
and clears the flag in between, since two overruns masked a parity error of
the count; the state-free program uses all eight registers, every operand
and write source, nested loops and every shift, and frame 5 of the reset run
sends NaN, infinities, signed zeros, a subnormal and values whose squares
overflow and underflow; one program keeps the state memory busy 15 cycles
in 16 so that samples queue in the lanes; a sum that cancels exactly makes
the fold shift about 20 places; and passes are held to the program's
length.

Survivors at the top, each of which changes nothing seen at the ports:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no run can see it
   * - 2, BIST collar enable stuck at 1
     - extra reads in idle BIST cycles with write held low; no check uses
       them (a power loss, not a functional one)
   * - 6, second sample parity stuck at 0
     - the entry is rewritten whenever a second sample is sent, before it
       is read
   * - 10, register-file write enable stuck at 1
     - the register file's clock gate opens only on a write, so the stuck
       enable acts only when ``scan_en`` opens the gate
   * - 14, core-in-reset hold of 33 cycles instead of 32
     - the level crosses a two-flop ``pclk`` synchronizer, so the first
       accepted access moves by at most one ``pclk`` period, within what
       the interface allows
   * - 17, ``config_write`` copy inverted
     - the copy toggles but holds the right value whenever the tiles sample
       it, two cycles after the start

With the last tests (an infinity reaching a multiplier only as operand B, in
the config run) and the tile RTL of commit 64d3524, the CI run of commit
d5c1d47 catches 26 of 30 at the top, so the top meets the bar; mutant 10 is
caught there now and the four others above remain, with mutant 104 of the
control draw (a tile that captures ``config_high`` every cycle, which only
changes when a new window access starts). The whole tile run of commit
ab18e04 passes both bars, and tile mutant 28 is caught by the config run.

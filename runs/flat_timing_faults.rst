Flat timing and clock arrivals against faulty inputs
====================================================

``make flat-timing`` times the top with all eight tile copies flat, from the
final netlists of both levels and their SPEF files, each tile's SPEF read
under its own instance. Every mode (func, shift, bist) is timed at SS and FF
in a session of its own, with the SDC's uncertainty and 5% derates. Besides
setup and hold over the whole design, it reports by name the enable from the
channel scheduler to the root clock gate of each tile and the twelve shift
links between neighbouring tiles. ``make clock-arrivals`` measures the
arrival of ``core_clk`` at every register and SRAM clock pin at SS and FF, by
level and for the whole array, and the offset of the registers on port paths
from the top's mean arrival. ``FLAT_LEVEL=tile`` runs both on the tile alone
with the tile's own SDCs.

Results on the flow's final layouts
-----------------------------------

The inputs were ``6_final.v`` and ``6_final.spef`` of both levels from the
flow results. Each flat session took about 30 s on four threads (258,168
instances), the whole ``flat-timing`` run 2 min 28 s. Every loaded driver was
annotated; 54 drivers in each tile and 20 at the top have no load and no wire,
so extraction writes nothing for them and they are counted apart.

.. list-table:: ``make flat-timing`` (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Worst enable, setup / hold
     - Worst shift link, setup / hold
   * - func
     - SS
     - 16.8
     - 33.0
     - 521.7 / 399.7
     - 299.4 / 321.1
   * - func
     - FF
     - 319.6
     - 13.5
     - 781.6 / 212.4
     - 701.5 / 149.6
   * - shift
     - SS
     - 166.7
     - 33.0
     - 9,410.7 / 399.7
     - 9,188.4 / 321.1
   * - shift
     - FF
     - 589.4
     - 13.5
     - 9,670.6 / 212.4
     - 9,590.5 / 149.6
   * - bist
     - SS
     - 16.8
     - 33.0
     - 521.7 / 399.7
     - 299.4 / 321.1
   * - bist
     - FF
     - 319.6
     - 13.5
     - 781.6 / 212.4
     - 701.5 / 149.6

TNS was 0 everywhere, with 77,855 setup endpoints in every mode. The worst
flat setup and hold paths lie inside a tile and equal the tile's own figures.

.. list-table:: ``make clock-arrivals`` (ps, midway between early and late)
   :header-rows: 1

   * - Corner
     - Top registers (2,077): min / max / skew
     - Tile registers and SRAMs (35,008): min / max / skew
     - All pins: mean / skew
     - Port registers (169): farthest from the top's mean
   * - SS
     - 558.1 / 581.5 / 23.4
     - 535.4 / 576.6 / 41.2
     - 546.3 / 46.2
     - 2.9
   * - FF
     - 344.0 / 355.6 / 11.7
     - 315.5 / 346.8 / 31.3
     - 327.0 / 40.1
     - 4.2

Faulty inputs
-------------

Each fault was given through a make variable, at one mode and corner.
The verdict line names the outcome, and the recipe exits with 1 for missed
and 2 for not judged (make itself then stops with status 2 in both cases).

.. list-table::
   :header-rows: 1

   * - Input
     - Fault
     - Report
     - Verdict
   * - ``FLAT_TILE_SPEF_PATHS``
     - the tile SPEF read twice under ``u_tile_6`` and never under ``u_tile_7``
     - ``32308 loaded drivers without parasitics and 296 in part, by level:
       u_tile_7 32419 top 185``
     - not judged
   * - ``FLAT_CORE_PERIOD=1050``
     - core_clk 61 ps shorter
     - ``MISS flat_func_ss setup worst slack -44.2 ps, total -22475.5 ps``
     - missed
   * - ``FLAT_TILE_NETLIST``
     - the top netlist in place of the tile's
     - ``audio_tile, of u_tile_0, is neither a module nor a library cell``
     - not judged
   * - ``FLAT_PORT_SPREAD_PS=2``
     - limit below the measured offset
     - ``port register u_sample_router.input_channel[5]$_DFF_P_ is 2.9 ps
       from the mean, over 2 ps``
     - missed
   * - ``FLAT_TILE_SPEF_SS`` (tile level)
     - a file that does not exist
     - ``no file .../none.spef``
     - not judged
   * - ``FLAT_TILE_SPEF_SS`` (tile level)
     - the net driven by ``_28454_/Y`` taken out of the SPEF
     - ``1 loaded drivers without parasitics``
     - not judged
   * - ``FLAT_TILE_NETLIST`` (tile level)
     - one inverter renamed to ``INVx1_ASAP7_75t_Q``
     - ``audio_tile does not link``
     - not judged
   * - ``FLAT_SDC_DIR`` (tile level)
     - an SDC with no clock
     - ``func has no timed setup endpoint at SS``
     - not judged
   * - ``FLAT_SDC_DIR`` (tile level)
     - ``sample_in_vaild`` in the interface SDC
     - ``[WARNING STA-0366] port 'sample_in_vaild' not found``
     - not judged

Findings while writing the checks
---------------------------------

The first tile run stopped on 54 unannotated drivers. They are carry outputs
of full adders and one tie cell whose nets have no load, so the check now
leaves out a driver whose net has no other pin and no port, and counts it as
``unloaded_drivers``.

The first flat run was not judged because the search for shift links warned
at the four unconnected ends of the rows (``STA-3440``, ``-through ...
selects nothing``). Only output pins whose net reaches another pin are now
searched. The links are found before the SDC is read, so that case analysis
cannot hide one, and all twelve are timed in every mode.

A ``set_load`` given after ``read_spef`` was not seen by the timer: a 50 fF
load on the tile outputs left ``bist_fail[0]`` at 91.97 ps slack until the
SPEF was read again (-68.46 ps). The SDC's port loads are read after the
parasitics, so the level's own SPEF is read once more after the SDC.

Timed flat, the SDC's port budgets count from the mean arrival over all
37,085 registers, where sign-off counts the 2,077 registers of the top
alone. The means are 24 ps apart at SS (546.3 against 570 ps), so the port
paths of the flat run differ from sign-off's by that much.

Not checked
-----------

The checks were first developed on the flow's own final netlists and
parasitics. On the whole sign-off runs' ``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef`` one more top driver had no
parasitics: ``s_axis_tlast``, an input that nothing reads, for which that
extraction writes no net. Such a port now counts with the drivers without a
load. A line of a report that the script cannot read stops the session, but
no such line was produced on purpose.

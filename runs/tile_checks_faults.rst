Tile checks against faulty inputs
=================================

``make tile-checks`` reads the placed tile with each mode's SDC (func, shift,
bist and flow) in a session of its own and fails on a name that matches
nothing, on an unconstrained endpoint, on an illegal placement, on a macro
outside the core, off the grid or over another macro, and on a supply pin off
its net. On the placed tile every mode had 0 unconstrained endpoints and the
run passed in 12 s.

Two faulty inputs were given to it through ``TILE_CHECK_SDC`` and
``TILE_CHECK_DEF``. Both runs exited with 2.

.. list-table::
   :header-rows: 1

   * - Input
     - Fault
     - Report
   * - copy of ``func.sdc`` and ``interface.sdc``
     - ``sample_in_vaild`` for ``sample_in_valid``, output delays on
       ``sample_out_data`` and ``pass_done`` only
     - ``no object matches get_ports sample_in_vaild``, 110 unconstrained
       endpoints (``bist_fail[0]`` and others)
   * - DEF of the placed tile
     - lane 0 state memory moved onto its coefficient memory, one tap's VDD
       disconnected
     - ``check_placement: DPL-0033``, ``macro ... u_state_memory.u_macro
       overlaps ... u_coefficient_memory.u_macro``, ``supply pin
       PHY_EDGE_ROW_0_1_Left_2275/VDD is not on a POWER net``

A first version read all four SDCs into one session as modes. Modes without a
scene are not timed, so every endpoint of shift, bist and flow was reported as
unconstrained. Each mode now has its own session.

Tile equivalence: x in the reference
====================================

The placed, scan-stitched netlist of ``audio_tile`` (written from
``3_place.odb``, scan outputs removed) was compared with the RTL, with
``scan_en`` held at 0, the clock ``clk`` listed and the synthesis stages as
hints.

With ``golden_x: free`` the check ended undecided after 600 s, which the CI
target counts as a failure::

   Found difference: NOT VERIFIED (INCONCLUSIVE: golden-x)
   diagnosis: points that differ, with registers paired by name or behaviour (4291):
     u_sequencer.u_microcode_memory.u_macro.we_in, ...
   Verdict: INCONCLUSIVE (exit 2): golden-x ... a difference may rest on an open bit
   of the golden, so golden_x: dont_care may pass

The reference findings name x in ``audio_tile``. Three reads in
``rtl/audio_tile.sv`` (lines 261, 263 and 410) index a three-entry array with a
two-bit lane number, so the RTL gives x for lane 3, which never occurs. With
``golden_x: dont_care`` the same netlist was proved equivalent in 10 s.

.. list-table::
   :header-rows: 1

   * - Setting
     - Result
     - Wall time
   * - ``golden_x: free``
     - exit 2, undecided
     - 600 s
   * - ``golden_x: dont_care``
     - exit 0, equivalent (7 macros compared at their pins)
     - 10 s

Not checked: the scan path itself (``scan_en`` is held at 0) and the
equivalence of the routed netlist ``6_final.v``.

Run 14: only the read registers held at their pins
==================================================

Run 13 held every fence member at its pin during global placement, and its
placed report was led by the write-side members' fanin. Run 14 (7536d50,
``PIN_BAND_HOLD=read`` on the command line) holds only the read registers
and their tie cells, frees the cells that drive the macros' inputs from the
fences, and still blocks every band for the placer. Floorplan and the first
placement steps were copied from run 13, whose inputs to them are the same;
global placement and the later stages ran on 6 threads.

.. code-block:: text

   Pin band members: 2488 write-side members freed
   Pin band members: 0 placed at their pins, 986 held and 9 bands blocked for global placement

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 14
   * - cells in the four channels after placement
     - 3,092
     - 1,074
   * - after the tree, before and after 400 rounds of repair
     - -5.821, -1.851 ns
     - -3.312, -0.426 ns (1,147 endpoints)
   * - hold buffers after the tree
     - 2,804
     - 2,333
   * - global route overflow, wire length
     - 0, 14,572,353 um
     - 29, 16,056,964 um
   * - global route before repair
     - -3.84 ns, TNS -1,134.8 ns
     - -4.07 ns, TNS -1,090.0 ns

Freed, the write-side cells sit with their fanin outside the channels, and
their wires to the macro inputs now run into the channels from the open
ends: 10% more wire than run 13, and 29 overflow at the channel mouths.
The worst paths before repair are ``u_rec_out.current_valid`` into
``u_cand1``'s inputs (-4.07 ns) and ``u_src1``'s read registers into the SATD
pieces (-3.94 ns). Since run 13 reaches global route without overflow, its
flow stays the default (``PIN_BAND_HOLD = all``).

At global route, ``repair_design`` added 294 buffers in 256 nets (533 s),
and setup repair ended at -1.043 ns after 200 rounds, with 1,388 endpoints
failing and the worst on ``u_src1``'s ``A_DIN[60]`` (run 13: -0.556 ns and
736 endpoints). The run was stopped during the hold repair that follows, so
its final figures were not reached.

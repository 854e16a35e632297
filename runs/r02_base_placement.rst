Run 2: base placement on the L floorplan
========================================

The working tree of 23:14 (between commits dccae12 and 9e0f223, not
committed as such) ran through detailed placement in the ``base`` variant:
synthesis, the L-shaped floorplan drawn from the cell area at 52%, macros and
pins by query, the grid, scan flop swap, eight chains stitched by location,
global placement with timing-driven buffering, and detailed placement.

.. code-block:: text

   bounding box           3079.20 x 2513.70 um, notch 1231.68 x 1130.22 um at (1847.52, 1383.48)
   L core                 6,108,920 um2
   utilization            51.96% at the floorplan, 51.95% placed, 58.22% with repair buffers
   scan                   19,100 flops in 8 chains of 2,387 or 2,388, one lockup latch
   worst slack max        -2.799 ns (slow corner, ideal clocks, 5% derate, 214 ps uncertainty)
   tns max                -3378.891 ns, 4,534 failing endpoints

Failing endpoints by unit: 3,092 in the loop (worst -2.80 ns, from
``u_loop.entry_pointer[0]`` to ``u_loop.u_recon.prediction[17][*]``, about 20
levels of logic and a high-fanout select), 1,219 in the intra search (worst
-2.26 ns, from ``u_ctrl.mb_header`` through the reference loading into
``u_intra.u_ref.active_cf``), 16 and 15 in the estimators (-1.31 ns, the
combinational level read from the loop's buffer), 11 and 12 into the levels
memories' data pins (-0.69 ns), and about 100 SRAM read-data captures (-0.40 ns
at worst, ideal clocks; the planned early SRAM clock branch gives these paths
about 1.1 ns at the clock tree).

The outline is 1.6 times the plan's 1,900 by 1,550 um, because the cells are.
The check of floorplan and scan targets passed, and failed as it should on a
copy with one macro mirrored to MY and one candidate pin moved west.

Fix that followed: the timing rounds on the loop, intra search, inter cost and
estimators (registered memory requests, a registered level read, pipelined
reference loading and loop addressing), and the SRAM wrappers' read capture
without an enable in front of it.

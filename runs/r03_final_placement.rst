Run 3: placement after the timing round, three lanes
====================================================

RTL at commit 423b243 (``INTRA_LANES`` = 3, registered memory requests,
pipelined reference loading and loop addressing, registered level reads) ran
through detailed placement in the ``final`` variant on 8 threads, with the
functional SDC modelling the planned SRAM clock branch (1.1 ns early) as an
ideal latency before the tree. The next commit, 1e40d35, changes only how one
register of the intra references is written, for simulation of the Yosys
reading; it was not placed.

.. code-block:: text

   synthesis              297,779 cells, 157,889 buffers, 2 ties, 139,888 without them (9 macros), 18,404 flops
   bounding box           2989.92 x 2438.10 um, notch 1196.16 x 1096.20 um at (1793.76, 1341.90)
   L core                 5,746,395 um2
   utilization            52.02% at the floorplan, 52.03% placed, 55.90% with 222,413 um2 of repair buffers
   placed cells           185,058
   scan                   8 chains of 2,300 or 2,301 flops
   worst slack max        -1.006 ns (run 2: -2.799)
   tns max                -434.127 ns (run 2: -3378.891)

.. list-table:: Before and after the timing round (slow corner, 7.142 ns, 5% derate, 214 ps uncertainty)
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - worst setup slack before repair (ns)
     - -2.799
     - -1.006
   * - total negative slack (ns)
     - -3378.9
     - -434.1
   * - cells without buffers and ties
     - 152,289
     - 139,888
   * - L core (um2)
     - 6,108,920
     - 5,746,395

The worst ten paths end in ``u_intra.row_source[*]`` (-1.01 to -0.93 ns),
``u_intra.u_ref.vertical[63]`` (-0.92 ns), all starting at
``u_loop.entry_pointer[0]``, and ``u_est_inter.length[4]`` (-0.91 ns, from
``u_est_inter.pair_run[2]``). The first group is a path across two units: the
loop's ``intra_row_ready`` is formed in about twelve levels from its entry
state, and the intra search then advances its row and selects the next source
row from it, through a buffered fanout of about 40. The second is the ROM's
escape length into the estimator's length register, beside the one-cycle table
loop. Registering the loop's row ready behind a skid buffer, and adding the
code length a cycle after the table lookup, are the fixes that follow.

A setup repair on the placed database (``scripts/repair_place_timing.tcl``,
the flow's ``repair_timing`` at the slow corner followed by legalization) sized
up 777 cells, inserted 221 buffers and removed 12, and left the worst slack at
-1.104 ns and the total at -228.8 ns. Repair shortens the many near paths but
not the two long ones, which need the RTL changes above.

.. code-block:: text

   repair_place_timing: before repair
   worst slack max -1.006
   tns max -434.127
   [INFO RSZ-0059] Removed 12 buffers.
   [INFO RSZ-0040] Inserted 221 buffers.
   [INFO RSZ-0051] Resized 777 instances: 777 up, 0 up match, 0 down, 0 VT
   repair_place_timing: after repair
   worst slack max -1.104
   tns max -228.772

The floorplan and scan check passed on this database (pins on their edges,
nine macros R0 or MX outside the notch, chains balanced).

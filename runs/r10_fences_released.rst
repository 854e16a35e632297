Run 10: fences for global placement only
=========================================

Run 10 keeps run 8's synthesized netlist (RTL f67cb02, register-naming
synthesis off) and the flow of d58b07c and 88e2612, which fix what run 9
showed:

* Each fence member's tie cells join its fence, and each read register's
  tie cell moves with it.
* The fences are released after global placement, so that the cells that
  repair adds later may stand in the bands.
* The tie lookups read only two-pin nets (88e2612). The first try of global
  placement, on d58b07c, walked the scan enable's 19,000 pins for each read
  register in the placement hook and was stopped after 20 minutes in it.

Synthesis was not run again: run 8's results were copied into the run's
build folder, since none of their inputs had changed. The floorplan ran at
d58b07c; 88e2612 changes the fence script's tie lookup but not its result
(every tie cell has one load). Placement, the tree and global route ran at
88e2612. The stages ran on 8 threads.

Placement and tree
------------------

.. code-block:: text

   floorplan      52.85% over the L core; 914, 885, 810, 460 and 405 cells in the
                  five fences, 649 of them tie cells
   placement      493 read registers beside their pins, 19 outputs unread;
                  fences released; worst setup slack -0.957 ns, TNS -17.4 ns
   after the tree SRAM branches 1.199 and 1.370 ns ahead of the register mean (2.743 ns);
                  -3.733 ns before repair, -0.687 ns after 400 rounds (892 endpoints);
                  2,556 hold buffers to +0.080 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 8
     - Run 10
   * - placed WNS, TNS
     - -0.644 ns, -15.7 ns
     - -0.957 ns, -17.4 ns
   * - after the tree and 400 rounds of repair
     - -0.484 ns, 607 endpoints
     - -0.687 ns, 892 endpoints
   * - hold buffers after the tree
     - 3,180 (margin 0.03 ns)
     - 2,556 (margin 0.08 ns)

The worst placed paths now start at the read registers: ``u_src1``'s
register for bit 0 stands at the pin and drives 264 fF out of the band to
the SATD pieces (``u_inter.piece``), which the placed report counts before
any timing repair. The read itself, from the macro's output to the register,
no longer carries wire.

Global route
------------

.. code-block:: text

   global route   overflow 4 (Metal5), wire length 15.34 mm x 1000 (15,340,000 um)
   before repair  worst setup slack -11.19 ns, TNS -1,383 ns

The repair after global route (``flow/global_route.tcl``) was still running
when the machine stopped, and its build folder was lost with the machine, so
the cause of the -11.19 ns was not read from the paths. Run 11 repeats the
run from synthesis on the same flow to read them. It also showed that the
repair's first incremental route would have stopped with GRT-0232 after its
50 passes.

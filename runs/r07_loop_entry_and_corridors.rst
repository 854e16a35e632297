Run 7: the loop's entry logic a cycle ahead, and routing corridors
==================================================================

Run 6's placement left 52 endpoints worse than -0.2 ns, all in the loop's
entry logic and the intra references (see run 6). The RTL was changed for
them in three rounds, each placed on its own in a separate build on 4
threads (the trial placements below, ideal clocks, slow corner, functional
mode, ``make place-report``), and the result was then run as run 7 in the
``base`` variant on 6 threads, with the corridors of commit 289bfcb.

Trial placements
----------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Change
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - d55cedc (run 6)
     - none
     - -1.362
     - -27.7
     - 101
   * - d7fdf64
     - entry flags a cycle ahead, taken columns on every front step
     - -0.704
     - -26.9
     - 161
   * - 61c24de
     - entry flags by AND-OR gates, prediction store on its own offer, store command a cycle ahead, intra row-stage subtraction and one-hot source column
     - -0.567
     - -5.1
     - 49
   * - 9763d36
     - reconstruction command a cycle ahead, upper-row address from the port state, inverse transform's even sums in its first stage
     - -0.604
     - -55.3
     - 287

The failing endpoints were counted over the 400 worst of each path group.
The third round cleared its targets (``uprow_chroma_write_data`` from -0.264
to +0.60 ns, ``uprow_luma_address`` from -0.567 to +0.79 ns), but the inverse
row pass's ``out_value`` got worse (-0.285 to -0.604 ns): synthesis builds
its final add as a ripple of about 17 gate pairs. Paths that no change had
touched moved by 0.4 to 0.7 ns between these placements, mostly behind two
wide enables (``reference_load`` in the intra references, about 300
flip-flops, and ``back_advance`` in the loop's first transpose). Commit
f67cb02 splits the inverse transform's final add into two halves; it was not
placed on its own.

Every round passed the testbench's 12 runs (557 cycles a macroblock, worst
807), the loop and intra unit tests, and the four-state reset simulation.
The loop's latency (37 cycles) and the luma turnaround (53 cycles at 5 lanes,
61 at 3) are unchanged, and the loop's unit testbench now fails on any other
latency. The sign-off function group on f67cb02 passes: lock, design, bench,
coverage, and mutants with the same four survivors as before.

Run 7
-----

.. code-block:: text

   synthesis      310,083 cells (f67cb02 merged with the flow of c741c85)
   floorplan      utilization 52.85% over the frozen L core; 60 um corridors at the macro rows' edge ends
   placement      189,122 instances, worst setup slack -4.606 ns, TNS -502.2 ns (ideal clocks)
   clock tree     setup -4.845 ns before repair, -1.280 ns after 400 rounds (TNS -496.7 ns);
                  hold +0.030 ns after 3,087 hold buffers
                  SRAM branches 1.188 ns (west) and 1.359 ns (east) ahead of the register mean

The placed figure is worse than any trial's, for a path that no change
touched: ``u_inter.product`` to ``u_inter.best_cost`` is a carry chain of
about 20 gates, which this placement stretched along the west edge (x 36 to
73 um, y 79 to 722 um), with single-drive gates driving up to 0.107 pF at
slews of 1 to 1.4 ns. The placement stage repairs only slew, capacitance and
fanout limits, so the chain stayed unbuffered; the setup repair after the
tree took it from -4.845 ns to above -1.28 ns in its first rounds. The
worst endpoint after repair is the loop's clock-gate enable
(``u_loop_gate.u_cell/GATE``), whose clock runs about 1.7 ns ahead of the
registers, as in runs 5 and 6.

Global route
------------

With the corridors, the global route of this placement ended worse than run
6's, not better:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          470285        322825           68.64%             1 /  3 / 1764
   Metal3          866652        570015           65.77%             5 /  1 / 423
   Metal4         1155339        470165           40.69%             1 /  4 / 2129
   Metal5         1472018        496611           33.74%             7 /  1 / 627
   Total          3964294       1859616           46.91%            14 /  9 / 4943
   Total wirelength: 17344281 um (run 6: 14635252 um), 8 minutes
   tns max -1504.19, wns max -7.00, worst slack min -1.87

Of the 4,943, 3,699 lie in cells that a macro covers. About 105 nets now run
north to south over ``u_uprow_chroma`` (every one of its cell rows), and
fewer over ``u_src1`` and ``u_cand1``. The corridor at the column's west end
is there, but within its 10 passes the router kept those nets on the short
path over the macro. The check on run 6's netlist (53 overflow) had no clock
tree and a shorter wire total, so it did not predict this: the placement of
run 7 is 18% longer in wire, and its logic on both sides of the upper
memories is what needs the crossings. The corridors stay, since they cost no
cell area, but they are not enough. Holding each unit's logic to one side of
its macro row (placement regions or blockages in the facing channels beyond a
band along the pins), and more passes of the router with the corridors, are
the next things to try.

Run 7 was stopped after the global route, to leave the cores to run 6's
detailed routing and sign-off. It has no detailed route, no GDS and no
sign-off run beyond the function group.

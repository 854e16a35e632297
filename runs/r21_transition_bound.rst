Run 21: the tree and global route with signal transition bounded at 1.0 ns
==========================================================================

Run 19's global route, after its repair, still had weak cells driving long
wires at the top of its failing paths: a ``sg13g2_nand2_1`` driving 250 fF
to ``u_src1.u_macro/A_DIN[57]`` at 2.33 ns slew (1.87 ns for that stage
alone), and ``a221oi_1`` and ``a22oi_1`` cells driving 87 and 136 fF at 1.7
and 1.5 ns on the chroma row's write data. The kit allows 2.5 ns and
0.3 pF, so the design repair never touched them, and the setup repair works
on a tenth of the failing endpoints and stalled on the first of them for
about 270 of its rounds. On run 19's global routes 6,459 pins were over
1.0 ns and 878 over 1.5 ns. a1ca352 bounds the transition at 1.0 ns in the
flow's constraints (``constraints/mdu_flow.sdc``), so that the design repair
of every stage buffers or sizes such nets; the sign-off constraints keep the
kit's limit.

Run 21 repeats only the tree and global route, from run 17's placement
(hard links to its files) with the line added to that copy's placement SDC,
on 4 threads (run 19: 6 threads), from 06:09 to 07:26. The placement itself
did not see the bound; a full run would also repair against it at placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 19 (kit's limit)
     - Run 21 (1.0 ns bound)
   * - design repair after the tree
     - 3 slew and 1 capacitance misses; 2 buffers
     - 909 slew misses; 817 buffers in 906 nets, 517 cells resized
   * - setup after the tree and its repair
     - -0.319 ns, TNS -34.7 ns
     - -0.510 ns, TNS -62.2 ns (worst ``u_ent_out.final_partition[1]``)
   * - hold cells after the tree
     - 1,678
     - 1,694
   * - global route, before repair
     - -3.52 ns, TNS -850.0 ns
     - -2.45 ns, TNS -695.8 ns
   * - design repair at global route
     - 93 slew and 103 capacitance misses; 179 buffers
     - 798 slew misses; 499 buffers in 792 nets, 587 cells resized (542 s)
   * - global route, after repair
     - -1.13 ns, TNS -296.0 ns, hold +0.08 ns (402 hold cells)
     - -0.654 ns, TNS -149.6 ns (695 endpoints, worst ``u_loop.u_column_pass.out_value[83]``); hold -0.523 ns (TNS -7.55 ns; the hold repair's rows reached 660 buffers, then counted anew, and its summary reports 51)
   * - overflow
     - 0
     - 0

Setup at global route is 0.48 ns better in its worst path and half in TNS.
The hold repair at global route did not close: it began at -1.608 ns on
``u_uprow_luma.u_macro/A_ADDR[4]`` (run 19: -1.074 ns on ``A_ADDR[7]``),
spent about 500 of its rounds at -1.163 ns on ``A_ADDR[1]`` and ended at
-0.523 ns on ``A_ADDR[2]``. The address nets into the upper-row SRAMs were
buffered to meet the bound, and their shortest paths became faster.

The global routes' estimate reads the SRAM clock pins late. On run 17, whose
tree is this run's, the estimate on its global routes gives the upper-row
macros' clock pins at 1.76 ns and the candidate memories' at 2.00 ns, where
the extraction of the routed database gives 1.30 and 1.58 ns (register
mean 2.46 against 2.29 ns). Hold into the SRAMs is therefore read about
0.4 ns worse at global route than it is once routed, and the run 21 hold
miss may not survive routing; it was not routed to find out.

What it decided: the bound is kept for the next full run (with the tree
changes of run 23), for its setup gain. The hold into the SRAM address pins
at global route is an open question of the global routes' clock estimate.

Run 6: the frozen outline, to global and detailed routing
=========================================================

The RTL of commit d55cedc (the change after the freeze for run 5's two worst
path groups) ran in the ``base`` variant on 8 threads, with the flow of commit
ca7558d: the outline drawn at its frozen size, each SRAM's pin edge 0.8 um
inside a global-route cell, the SRAM grid's Metal5 stripes kept within the
macros, and a bounded setup repair followed by hold repair after the tree.
Global and detailed routing ran with the settings of commit c741c85.

.. code-block:: text

   synthesis      306,598 cells, 161,604 buffers (about 7 minutes)
   floorplan      die 3031.20 x 2472.12 um, notch 1212.48 x 1111.32 um from (1818.72, 1360.80)
                  L core 5,910,695 um2, utilization 52.52%
   placement      187,811 instances, worst setup slack -1.362 ns, TNS -27.7 ns (ideal clocks)
   clock tree     197,811 instances; setup -2.521 ns before repair, -0.926 ns after 400 rounds
                  (TNS -373.5 ns); hold +0.030 ns after 2,828 hold buffers

Placement
---------

The frozen outline holds the post-freeze netlist at 52.52%, against 52.01%
for run 5. Placed timing improved from -1.647 to -1.362 ns and the total from
-531 to -28 ns, since the two groups that the change after the freeze
addressed (the input transpose's enable and the intra search's column) are
gone. Only 52 endpoints are worse than -0.2 ns, all of them in the loop's
entry logic and the intra references:

.. code-block:: text

   u_loop.entry_qp_match        -1.362   ring_head -> entry_alone -> entry_open -> column_take
                                         -> entry_step -> command mux -> QP compare, about 30 cells
   u_loop.entry_cmd[*]          -0.859   7 endpoints
   u_loop.taken_prediction[*]   -0.731   10
   u_loop.taken_source[*]       -0.662   15
   u_loop.entry_valid           -0.502
   u_intra.u_ref                -0.429   3
   u_intra.row_source[*]        -0.416   13

Clock tree
----------

The SRAM branches came out 1.163 ns (west, no delay buffer) and 1.337 ns
(east, one delay buffer) ahead of the register mean. Setup repair started at
-2.521 ns on the clock-gate enables and the SRAM inputs, whose branch clocks
them 1.1 ns early, and stopped at its bound of 400 rounds after 8 minutes at
-0.926 ns, held by ``u_loop.entry_qp_match``. Hold repair at both corners
then inserted 2,828 buffers, most of them after the SRAM outputs, which the
early branch launches 1.1 ns ahead of their capturing registers.

``scripts/check_clock_tree.tcl`` on ``4_cts.odb`` (slow corner, placement
parasitics):

.. code-block:: text

   clk insertion over 19325 registers: mean 2.784 ns, max 3.215 ns (late)   FAIL over 2.7 ns
   SRAM clock pins: mean 1.474 ns against the register mean 2.611 ns, so 1.136 ns early (band 0.9 to 1.3 ns)
   clk ports: 457, with 525 port registers, worst -0.276 ns from the mean   FAIL, 62 ports beyond 0.214 ns
   clk tree: 7075 cells, at most 8 loads
   reg_clk insertion over 58 registers: mean 0.553 ns, max 0.567 ns

Global route
------------

The first global route, with up to 50 passes to remove overflow, had run 30
passes in 50 minutes at about 1.7 minutes each without ending, and was
stopped. A run of 10 passes with the congestion allowed then took the
non-default rule off one clock net at a time and started its 10 passes again
for each; that was stopped too, and the rule was taken off all 40 clock nets
that carried it before routing. The third run routed in 5.5 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          470143        292629           62.24%             0 /  2 / 811
   Metal3          866249        508431           58.69%             4 /  1 / 142
   Metal4         1155309        352993           30.55%             0 /  3 / 768
   Metal5         1469956        381087           25.93%             4 /  0 / 176
   Total          3961657       1535140           38.75%             8 /  6 / 1897

The aligned pin edges did not remove the overflow at the macros. Of the 1,897,
1,606 lie in cells that a macro covers and that have no capacity, and the
congestion report shows why: 96 nets of the loop (``dequant_value``, the
inverse row pass) run straight north over ``u_cand1``, through all 9 of its
cell rows, and about 80 nets of the intra references over ``u_src1``. The
SRAMs block Metal2 to Metal4, so a vertical wire cannot cross them, and each
macro row runs from the core edge, so the only way round is at its far end,
up to 785 um away. Run 5's 1,480 detailed-route violations sat at the same
two macros.

Antenna repair on these routes found 307 violations and inserted 248 diodes,
but the incremental routing of the 869 nets that followed reruns the overflow
passes, and its first round had not ended after 30 minutes. The stage was
run again without it (commit c741c85) and leaves the antennas to the detailed
router. Timing on the global routes, before any repair at this stage:

.. code-block:: text

   tns max -618.84
   wns max -4.44      u_loop.write_count -> u_output_transpose.element[0][148]: a buf_1 drives
                      a detoured wire with a 6.35 ns slew
   worst slack min -1.47

The fix, in commit 289bfcb, keeps a 60 um corridor free of cells between each
macro row and the core edge. The same netlist was placed again with it (the
``corr`` variant, 3 threads) and routed globally on the placement alone, with
no tree, as a check of the idea:

.. code-block:: text

   Metal2 9, Metal3 9, Metal4 5, Metal5 30: total overflow 53 (1,897 in this run), 1.2 minutes

Of the 53, 17 lie in covered cells: one net over ``u_cand1`` and a few at the
west column's channel mouth. Run 7 carries the corridors.

Detailed route
--------------

Detailed routing started at 18:05 on 8 threads with at most 8 passes, on the
route with 1,897 overflow, to take the whole chain to a GDS:

.. code-block:: text

   pass 0   47,695 violations, 19 minutes, 8.2 GB (run 5: 44,419)
   pass 1   12,110
   pass 2   10,240
   pass 3    1,027
   pass 4      778
   pass 5      773
   pass 6      768
   pass 7      764
   pass 8      755

   antenna repair: 288 violations, 464 diodes, then the router again
   pass 0    7,963
   pass 1    2,005
   pass 2    1,819
   pass 3    1,782  ... pass 8  1,755

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5
   Cut Spacing          0      0      0     24      0
   Metal Spacing       13      0    294      0     38
   Short                0      1   1328      0     57

The route converged to about 760 violations before the antenna round, about
half of run 5's 1,480, which the aligned pin edges and the stripes kept
within the macros account for. The antenna round's diodes and reroutes
brought it back to 1,755. Every one of the 1,755 lies over ``u_cand1`` (x
2,250 to 3,000 um, y 750 to 1,000 um; 1,025) or ``u_src1`` (x 0 to 800 um,
y 1,500 to 1,750 um; 730), where global routing sent its crossing nets:
1,328 are Metal4 shorts, vertical wires against the macros' Metal4 supply
pins and obstructions. The remaining passes could not move them, since the
guides offered no way round.

Final report and GDS
--------------------

The stock final report stopped on the L die's 18 system-reserved
obstructions over the notch (``ODB-1111 You cannot delete a system created
obstruction``), after writing ``6_final.odb`` but before the DEF. A hook
(``flow/pre_final_report.tcl``, commit b26cbf9) releases them first; with it
the report, its extraction and the GDS (229 MB) completed at 20:40. The stock
report's IR analysis at its default activity gave 58.5 mV on VDD (4.87%) and
50.2 mV on VSS, an estimate against the 32.4 mV target. The routed picture is
``doc/routed.png``.

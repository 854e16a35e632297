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

Sign-off
--------

Sign-off ran on the routed database and GDS from 20:42, as five runs of
``signoff run signoff/mdu.toml`` side by side, each with its own ``--out``:
the timing group, the layout group, ``drc``, ``lvs``, and the function, logic
and project groups together. They were run on the RTL of d55cedc, which this
database was built from. Results (``fail`` lines shortened):

.. code-block:: text

   PASS  lock, design, bench (16 items), coverage, equiv (6 items), mutants
   OPEN  size         1.438e+05 cells (at most 99000), buffers and ties aside
   FAIL  structure    9 constant outputs and 18 unread inputs not listed under [[allow]]
   FAIL  crossings    611 crossings with no [[crossing]] entry
   FAIL  gatesim      12 of 24 items passed: every run fails on the final netlist
                      ([536.6 ns] ERROR scan_out 0x08 in functional use, expected 0)
   PASS  placement, grid
   FAIL  antenna      12 nets break an antenna rule, worst ratio 240.68 (at most 200)
   ERROR power, ir    the workload test=workload fails on the final netlist (as gatesim)
   PASS  corners, parasitics
   FAIL  slack        setup/func/slow -7.9486 ns, 1624 of 39351 endpoints
                      (u_loop.write_count[0] to u_output_transpose.element[0][148]);
                      hold -1.1178 ns at slow, -0.98196 ns at fast, 115 to 520 endpoints
                      (u_loop.pair_row[43] to the scan input of u_upnb.read_data[14])
   FAIL  electrical   slow corner: 513 pins over the slew limit (worst 9.719 ns at 2.507),
                      194 over the capacitance limit (u_src1 A_DOUT[37] 492.6 fF at 64)

The netlist is equal to the synthesized one (``equiv``), and the bench passes
on the synthesized netlist in every gate-level run; on the final netlist
every run fails on ``scan_out``, which the stitched chains drive straight
from their last flip-flops, while the interface specifies it low in
functional use. The setup and slew misses sit on the nets that global routing
detoured round or over the macro rows; the worst path's last gate sees a
9.7 ns slew.

The project's own checks on ``6_final.odb`` (``make project-checks``):

.. code-block:: text

   check_clock_tree: clk insertion over 19325 registers: mean 1.505 ns, max 1.929 ns (late)
   check_clock_tree: FAIL SRAM clock offset 0.767 ns is outside 0.9 to 1.3 ns
   check_clock_tree: clk ports: 457, with 525 port registers, worst -0.210 ns from the mean
   check_ir: VDD worst drop 24.40 mV of 32.4 mV (2.26% of 1.08 V), power 7.64e-01 W
   check_ir: VSS worst drop 26.30 mV of 32.4 mV (2.44% of 1.08 V)
   check_pins: PASS        X RESET PASS        SCAN SHIFT PASS

The clock figures on the routed wires are far below the tree stage's (mean
2.784 ns, SRAM offset 1.136 ns), and every SRAM of a branch, and every
``reg_clk`` register, reads the same arrival. That pattern suggests that the
extraction left parts of the clock nets without parasitics; it was not
examined in this session, so these clock figures are not relied on.

The timing group's last checks and LVS ended later:

.. code-block:: text

   PASS  sdc (21 items), constrained (19 items), exceptions (3 items)
   FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 1.4909 ns (at most 0.5),
                      u_src_in.entry_data[1][57] at 3.866, mean 2.375; 5 of 540 port registers over;
                      clock slew 1158.2 ps (at most 150) at u_upnb.read_data[27], 15 pins
   FAIL  lvs          11 of 12 items: 1 short joining VDD, VSS and
                      u_loop.u_output_transpose.element[1][35]

Sign-off's mean arrival at the port registers (2.375 ns at the slow corner)
confirms that the own script's routed figure (1.505 ns) is wrong for this
database; the script's extraction on a database with routing violations
needs a look before its routed figures are used.

Not finished in this session: the kit's DRC deck (started at 20:42, still
running after an hour on the 229 MB GDS) and the ``rtl`` comparison of the
final netlist with the RTL, together with the ``goals``, ``faults`` and
``record`` checks queued behind it. No ``runs/signoff.csv`` was recorded.

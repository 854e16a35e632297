Run 11: the paths at global route
=================================

Run 11 repeats run 10 from synthesis on a new machine, at 03c6400 (the flow
of 88e2612) with the global route stage of 354b0a6, which adds a report of
the worst paths before its repair. It ran on 8 threads. Every figure up to
global route came out as in run 10: 52.85% over the L core, the same five
fences, 493 read registers at their pins, overflow 4 and -11.19 ns
(TNS -1,383.24 ns) before the repair.

Worst paths before repair
-------------------------

The worst paths run from the dequantizer's outputs into the inverse row pass
of the loop, and every one of them carries nets of over 300 fF on single-drive
cells. From ``5_1_grt_before_repair.rpt``:

.. code-block:: text

   Fanout   Cap    Slew   Delay    Time   Description
        2  0.336  3.154   2.236   5.563 v _391364_/Y (sg13g2_nand2b_1)
        3  0.364  4.873   4.903  10.975 ^ _391366_/Y (sg13g2_xnor2_1)
        4  0.341  3.152   4.035  15.577 v _391368_/Y (sg13g2_inv_1)
                                  -11.193   slack (VIOLATED)

The three nets are 145 um long by their bounding boxes. Their cells stand on
both sides of ``u_cand1`` at x = 2,808 um: ``_391364_`` south of the macro at
y = 881 um, ``_391366_`` and the loads of ``_391368_`` in the channel between
``u_cand1`` and ``u_cand0`` at y = 1,013 to 1,030 um, which is the pin band
of the two macros. An SRAM blocks Metal1 to Metal4 and Metal5 runs along it,
so each of these nets is routed round an end of the macro row.

The fences do not keep other cells out
--------------------------------------

The pin band fences are exclusive regions, but the global placer only holds
their members inside them. After global placement the bands held 5,735 other
cells, loop logic among them. ``scripts/report_macro_crossings.tcl`` counts
the nets that go more than 100 um round a macro row:

.. list-table::
   :header-rows: 1

   * - Database
     - Nets
     - Length beyond their boxes
     - Across ``u_cand1`` and ``u_cand0``
     - Across ``u_src0``
   * - after global placement
     - 619
     - 246 mm
     - 213, none with a macro pin
     - 344, 94 with a macro pin
   * - after the tree
     - 677
     - 254 mm
     - 235
     - 352

The nets across ``u_src0`` are mostly ``u_src1``'s read registers, which
stand at its pins on the north side and feed logic south of ``u_src0``. They
cross by design and can be buffered. The nets across the candidate pair come
from the other cells in their bands.

A pass that moved single cells, or groups of joined cells in a band, across
the macro row wherever that shortened their nets (counting the way round)
was tried on this placement outside the flow. It moved 36 cells and saved
4.7 mm, since the groups in the bands hold up to 872 cells each and are tied
to the fence members. It was not taken into the flow.

Fix for run 12
--------------

The fence members need 13 to 18 um of each band at the placement density,
against the 40 um of rows that each band holds. Run 12 (2c8a8c2) packs the
members at the pin edge, with a quarter more room (18.9 to 22.7 um), and a
placement blockage covers the rest of each channel band until global
placement ends, so that the placer finds no room for other cells there.

Repair at global route
----------------------

The repair after global route (``flow/global_route.tcl`` of 5bee824) stopped
the first time, an hour into the incremental route that follows
``repair_design``:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Each ``global_route`` call sets the pass count (50 by default) and the
congestion allowance anew, and the incremental calls had neither, so with the
4 overflow left from the first route they ran 50 passes and then stopped.
Run 10's repair, which the machine's stop cut off, was in the same call. Since
8f717cc the incremental calls get 5 passes and the allowance, here and in the
ECO stage. The stage was then run again from the tree's database:

.. code-block:: text

   repair_design    361 buffers in 310 nets (207 slew, 122 capacitance misses)
   repair_timing    -3.520 ns after 200 rounds, 1,133 endpoints, worst u_loop.u_inverse_row_pass
   hold repair      -0.629 to -0.281 ns, scan data pins of read registers (SCD)
   final report     worst setup -15.06 ns, TNS -2,151 ns, overflow 4

The final figure, after the last incremental route, is worse than before any
repair. A fresh global route of the repaired database (20 passes, outside
the flow) gave -14.43 ns, so the loss does not come from the incremental
routes. Its worst paths are again the inverse row pass, from
``u_dequant.out_value[29]``, with nets of 0.23 to 0.41 pF and slews of 2.1 to
5.3 ns on single-drive cells, which the repair left. Run 11 was not routed further, since
run 12 removed most of the cause.

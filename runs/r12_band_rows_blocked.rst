Run 12: fence members packed at the pin edge
============================================

Run 12 follows run 11's finding that the pin band fences hold their members
but do not keep other cells out during global placement. The flow of 2c8a8c2
packs each fence's members into the rows at the pin edge, at the placement
density with a quarter more room, and blocks the rest of each channel band
until global placement ends. The global route stage is that of 8f717cc
(incremental routes with 5 passes and the congestion allowance). Synthesis
was not run again: run 11's results were copied, since none of their inputs
had changed. The stages ran on 4 threads.

.. code-block:: text

   Pin band fence u_uprow_luma/u_uprow_chroma: members in 22.68 um at each pin edge
   Pin band fence u_upnb/u_src1: members in 22.68 um at each pin edge
   Pin band fence u_cand0/u_cand1: members in 18.90 um at each pin edge
   Pin band fence u_lvl1/u_lvl0: members in 18.90 um at each pin edge

Placement
---------

.. list-table::
   :header-rows: 1

   * - After placement
     - Run 11
     - Run 12
   * - cells in the channel ``u_cand1`` to ``u_cand0`` (810 members)
     - 2,015
     - 1,267
   * - cells in the channel ``u_lvl0`` to ``u_lvl1`` (460 members)
     - 1,161
     - 528
   * - cells in the channel ``u_src1`` to ``u_upnb`` (885 members)
     - 2,295
     - 1,402
   * - cells in the channel ``u_uprow_chroma`` to ``u_uprow_luma`` (914 members)
     - 2,033
     - 1,268
   * - nets more than 100 um round a macro row (``scripts/report_macro_crossings.tcl``)
     - 627, 248 mm
     - 545, 220 mm
   * - of them across ``u_cand1`` or ``u_cand0``
     - 216
     - 183
   * - placed WNS, TNS
     - -0.957 ns, -17.4 ns
     - -0.642 ns, -14.5 ns

The worst placed paths are the loop's inverse row pass (``even[3][25]`` to
``out_value[78]``, -0.642 ns) and ``u_src0``'s read data into the SATD
pieces (``u_inter.piece``, -0.611 ns).

Tree and global route
---------------------

.. code-block:: text

   SRAM clock branch west: macros at 1.540 ns, registers at 2.677 ns on average, 1.137 ns ahead
   SRAM clock branch east: macros at 1.369 ns, registers at 2.677 ns on average, 1.309 ns ahead
   after the tree   -3.383 ns before repair, -1.027 ns after 400 rounds (worst u_loop_gate.u_cell/GATE)
   hold             4,132 buffers to +0.080 ns
   global route     overflow 0, wire length 14,501,296 um (run 11: 4 and 15,338,685 um)
   before repair    -4.28 ns, TNS -860.26 ns (run 11: -11.19 ns, -1,383.24 ns)
   repair_design    135 buffers in 135 nets
   repair_timing    -1.945 ns after 200 rounds, 1,282 endpoints, worst u_loop.u_inverse_row_pass.out_value[127]
   final            -1.94 ns, TNS -440.27 ns, hold +0.05 ns

The worst paths on the global routes are still the inverse row pass, and
their cells still stand on both sides of the candidate pair. Before repair,
``_464651_`` at (2,667, 877) um, south of ``u_cand1``, drives cells at
y = 1,019 to 1,030 um in ``u_cand1``'s band, and ``_466827_`` at y = 1,130 um
in ``u_cand0``'s band drives ``_466829_`` at y = 1,259 um, north of
``u_cand0``. The members fill their rows at the placement density, so the
rows keep room that the placer gives to other cells: about 1,400 in the four
channels.

The loop's clock gate became the worst endpoint after the tree (its enable
against the gate's early clock), where run 11's was an SRAM input. It was
not looked into further in this run.

Run 12 was not routed: -1.94 ns is not near enough to start detailed
routing. Run 13 (ec9b779) places every member at its pin, holds them during
global placement and blocks the whole of each band, so that no other cell
can enter.

Runs 37 and 38: the skip rule and the dense-residual rate laid out
==================================================================

Runs 37 and 38 are ``make signoff`` from an empty build folder on a new
machine, in a checkout of their own (``/work/wt_run``), after three RTL
mends and the hand-off fix. Run 37 (``NUM_CORES=8``, commit c88bb2c, the
first rate attempt) was stopped in global placement at 03:45 on 2026-12-24,
once the second rate attempt had met 640 cycles, so that the block is laid
out once with every mend. Run 38 (``NUM_CORES=10``, commit 671dc62) started
at 03:46.

Why
---

- A winning P or B skip went out with levels: macroblock (1,1) of a P
  picture at QP 4 had cbp 0x3F and 129 pair beats, and its reconstruction
  carried the residual, which a decoder never adds to a skip. The skip's
  blocks now enter the loop with ``zero_levels``, which makes the
  prediction their source, and the decision codes a skip with cbp 0 and
  costs it without cbp or block bits (``+test=skip``).
- With noise in the source and every candidate at QP 0 the unit took 884
  cycles a macroblock at three lanes, against 640. The inter estimator
  started only on the best candidate's levels and took one cycle a level.
  Now either estimator takes a block of either kind, a block's walk starts
  in the cycle it is taken, a third level buffer lets one block fill while
  two are estimated, the decision waits for ``stores_done`` in place of the
  youngest-block rule, and λ times the rate takes four bits a cycle.
- The workload, which gave the sign-off goal its figure, held only P
  macroblocks at QP 22 to 36. It now holds B pictures, every QP from 0 to 63,
  dense residuals and the all-noise row, and its figure is the slowest
  picture's rate.

.. list-table:: Rate at three lanes (bench, ``+test=workload`` and the dense case)
   :header-rows: 1

   * - RTL
     - All-noise row, QP 0
     - Workload figure
   * - f67cb02 (runs 17 to 36)
     - 884.2
     - 861 (new workload; 557 on the old one)
   * - 3a688f7, estimators shared
     - 731.7
     - 725
   * - 671dc62, with the store hold, the four-bit multiply and a third buffer
     - 634.3
     - 635

Stages of run 38
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 326,650 cells with buffers, 4.02 mm2 (309,973 and 3.85 mm2 at 06c7783); sign-off ``size`` 153,280 without buffers and ties
   * - floorplan
     - frozen outline, utilization 54.36% without buffers (52.01% when it was frozen)
   * - global placement
     - 37 minutes; ``make check-floorplan`` on the placed database: 54.43%, every pin on its edge, macros and eight balanced chains pass
   * - clock tree and its repair
     - SRAM branches 1.149 ns (west) and 1.320 ns (east) ahead on the estimate; -0.575 ns, TNS -413.8 ns after repair, worst ``u_loop.u_level_buffer.est_level[6]``; 2,478 hold buffers
   * - global route
     - 0 overflow; -2.51 ns before repair, -0.824 ns after it (TNS -878 ns), worst ``u_est_inter.remaining[54]``; hold -0.126 ns at ``u_uprow_luma`` ``A_ADDR[3]`` after its repair
   * - detailed route
     - 49,381, 13,671 and 12,038 violations in the first passes, 0 at the end; two antenna rounds (403 nets and 631 diodes, then 13 nets and 20 diodes), 0 violations after each reroute; 1 h 11 min on 10 threads

Global-route paths
------------------

On the global routes after repair (the flow's estimate with the project's
layer table), 1,349 ``clk`` endpoints miss. They spread over most units, as
the cell area grew 4.4% on the same outline: ``u_intra.u_ref`` 277,
``u_inter`` 185 (candidate pieces and motion), ``u_inter.u_satd4`` 92,
``u_loop.u_quant`` 86, the intra costs and SATD 165, and 122 in the two
estimators' ``remaining`` masks. The worst are the estimators' masks:

.. code-block:: text

   Startpoint: u_loop.u_level_buffer.level[2][194]$_DFFE_PP_
   Endpoint: u_est_inter.remaining[54]$_DFFE_PP_
        2.932 v u_loop.u_level_buffer.level[2][194]$_DFFE_PP_/Q
        3.467 ^ _323535_/Y (sg13g2_nor4_2)      nonzero test of a level
        4.443 v _323537_/Y (sg13g2_nand3_1)
        5.345 ^ _335694_/Y (sg13g2_a221oi_1)    buffer select
        ...                                      highest set position, eight of eight
   slack -0.90 ns

A block's walk starts in the cycle it is taken, on the mask itself, so the
nonzero test of every level, the three-buffer select and the walk's priority
encoder now sit in one cycle. The test and the select take about 2.4 ns of
it. The next step is to keep a nonzero flag for each level in its buffer,
written with the level, so that the mask is a register and the walk keeps
its n + 1 cycles. That needs another layout, which this session did not have
time for.

Routed base variant
-------------------

On sign-off's own extraction (the parasitics group alone, run by ``make
eco``), the routed base variant reads setup -1.104 ns (TNS -180.8 ns) and hold
-0.107 ns, against run 27's -0.648 ns and -0.019 ns on the RTL of f67cb02.

The ECO stage (``flow/eco_repair.tcl``, as in runs 30 to 36) read that
extraction and made 379, 72, 28 and 22 swaps in its first four sizing rounds.
In all it made 522 cell swaps and 51 hold delay cells (422 cells new,
resized or moved, wires cleared on 887 nets). On the read extraction, before
its reroute, setup came to -0.652 ns (TNS -43.5 ns) and hold to +0.031 ns:
the stage recovers about 0.45 ns, as it did on run 27 (0.72 ns), which is not
enough from -1.104 ns.

The stage then stopped. Its incremental detailed route closed at 0
violations, but in its first antenna round the global route of the nets with
22 new diodes, run with Metal4 closed over the nine macros, ended on
congestion:

.. code-block:: text

   ECO: antenna round 1
   ECO: Metal4 closed over 9 macros for the global route
   [INFO GRT-0015] Inserted 22 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco_repair.tcl, 205 GRT-0232

So ``make signoff`` ended without an ECO variant, and ran neither the sign-off
nor the project checks. The same antenna round passed on run 27's database
(runs 34 to 36), where the channels held 4.4% less logic. The base variant,
routed clean with its antennas repaired by the flow, was then given the whole
sign-off on its own (``signoff run signoff/mdu.toml -D variant=base -j 8
--record``, from the checkout of 671dc62), the project checks (``make
project-checks FLOW_VARIANT=base``) and the hand-off (``make handoff
FLOW_VARIANT=base`` from the checkout of a later commit with the same RTL
and flow).
No earlier ECO or metal patch applies to this layout: the ECO stage is the
same script that ran on runs 30 to 36, and it runs inside ``make signoff``.

Sign-off of the base variant
----------------------------

.. code-block:: text

   FAIL  slack        35 of 42 items passed
         setup/func/slow_1p08V_125C: -1.1041 ns, u_inter.u_mv_pred.pending[0] to upnb_write_data[23]; 575 of 41585 endpoints miss
         hold/func/fast_1p32V_m40C: -0.10657 ns, u_uprow_luma.read_data[7] to u_intra.u_ref.uprow_chroma_write_data[7]/SCD; 16 endpoints
   FAIL  antenna      3 nets, worst sram_clock_east_3_out on Metal3 at u_cand1 A_CLK, ratio 613.86 against 200
   OPEN  clocks       14 of 16 items passed
   SIGNOFF FAIL mdu (not signed off): 25 passed; failed: antenna, slack; open: size, clocks

Project checks (``make project-checks FLOW_VARIANT=base``): IR passes (VDD
18.10 mV, VSS 21.10 mV against 32.4 mV), as do pins, scan shift, the luma
turnaround (53 and 61 cycles) and the reset domains. The clock tree check
fails: insertion 2.728 ns against 2.7, and 233 ports with a register more
than 214 ps from the mean (worst ``ent_tdata[59]``, -0.394 ns); the SRAM
lead is 1.036 ns. The four-state reset simulation fails: Icarus cannot
elaborate ``mdu_level_buffer.sv`` with three buffers (variable indexes in
constant expressions), so that check did not run on this RTL. The hand-off
of the base variant was written and ``make check-handoff`` passed on it.

Not done: the ECO stage's antenna round on this layout, the whole sign-off
of an ECO variant, ``make script-cases`` on run 38's database, and the RTL
step for the estimators' mask path.

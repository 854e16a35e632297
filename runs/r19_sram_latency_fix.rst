Run 19: the tree and global route without the SRAM pins' ideal latency
=======================================================================

Run 17 found that the placement's ideal -1.1 ns latency on the nine SRAM
clock pins stayed in every SDC after the tree and overrode the tree's
arrival there (run 17 record). Run 19 repeats only run 17's tree and global
route stages, from run 17's placement (3_place.odb, hard links to its
files), with the flow of e48341d, on 6 threads, from 03:41 to 04:27, beside
run 17's sign-off run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 17 (latency kept)
     - Run 19 (latency taken off)
   * - SRAM clock branch after the tree
     - 1.107 ns (west) and 1.278 ns (east) ahead of the mean register arrival, one delay buffer on the east side
     - the same (the tree is the same)
   * - setup after the tree and its repair
     - -0.596 ns, worst ``u_lvl0.u_macro/A_MEN``
     - -0.319 ns, worst the intra clock-gate enable (``u_intra_gate.u_cell/GATE``)
   * - hold repair after the tree
     - from -1.544 ns on ``u_cand0.read_data[60]``; 3,107 hold cells
     - 1,906 endpoints; 1,678 hold cells
   * - 4_cts.sdc
     - nine ``set_clock_latency -1.1`` lines
     - none
   * - global route, before repair
     - -3.73 ns, TNS -1,099.9 ns
     - -3.52 ns, TNS -850.0 ns; worst the inter clock-gate enable from ``u_inter.u_mv_pred.read_stage_valid[0]``, then the vector predictor's neighbour address and ``u_src1`` read data into the inter unit
   * - global route, after repair
     - -0.78 ns, TNS -234.7 ns, hold +0.08 ns
     - -1.13 ns, TNS -296.0 ns (1,193 endpoints, worst ``u_src1.u_macro/A_DIN[57]``), hold +0.08 ns after 402 hold cells; no overflow

Run 19's figures are the first global-route figures timed with the tree's
SRAM arrivals. Run 17's -0.78 ns hid SRAM reads that sign-off later read at
-2.38 ns; run 19 no longer delays them, and the write data into ``u_src1``,
which now meets the macro's real clock, is its worst endpoint after repair.
Run 19 has not been routed, and its database may not outlast this session's
build folder.

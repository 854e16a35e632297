Run 39: the skip, rate and hand-off mends laid out with their paths pipelined
==========================================================================

Run 39 is ``make signoff NUM_CORES=10`` of f450ff2 from an empty build folder,
in a checkout of its own (``/work/wt_run39``), started at 18:23 on
2026-12-24. It lays out, once, the RTL of run 38 with the mends that run 38's
sign-off asked for, and the flow changes for its antenna and port-register
misses.

Why
---

Run 38 failed sign-off on slack (setup -1.104 ns on 575 endpoints, hold
-0.107 ns) and antennas (3 nets), and the clock tree check found 233 port
registers beyond 214 ps. Its ECO stage stopped in its antenna round
(GRT-0232). The four-state reset simulation could not elaborate the level
buffer, and five intra lanes missed the rate by 5 cycles. The changes:

- Level buffer (``rtl/mdu_level_buffer.sv``): written in a form that Icarus
  elaborates; a registered nonzero flag per level, written with the level,
  so that ``est_mask`` is a select of flip-flops; the issuing buffer, the
  read select and a one-hot word number in flip-flops, so that the levels
  memory word is an AND-OR of flip-flops. Run 38's worst group (the
  nonzero test, the three-buffer select and the priority encoder in one
  cycle, -0.79 ns and 122 endpoints at sign-off) is gone.
- Estimators (``rtl/mdu_vlc_est.sv``): the walk's priority encoder codes
  all eight groups of eight at once and picks the highest group by a one-hot
  flag. The walk keeps its n + 1 cycles.
- Vector prediction (``rtl/mdu_mv_pred.sv``): the pending flags alone select
  and load the upper-neighbour write word (run 38's worst path, -1.104 ns).
- Source-memory arbiter (``rtl/mdu_mb_ctrl.sv``): the intra search and the
  candidate reads take turns, and the reconstruction output reads after
  both. The all-noise row at QP 0 takes 610.4 cycles a macroblock at three
  lanes and 613.1 at five (634.4 and 644.4 before), in
  ``make check-rate-five-lanes``.
- Flow: up to four antenna rounds in detailed routing; the ECO stage's
  antenna rounds allow congestion; the ECO stage delays the clock leaves of
  early port registers, measured on sign-off's extraction.

The bench (12 runs), the five-lane rate run, the turnaround, reset-domain
and four-state reset checks, and sign-off's function group (lock, design,
bench, coverage, mutants, with the four known survivors) pass on f450ff2.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 38 (671dc62)
     - Run 39 (f450ff2)
   * - synthesis
     - 326,650 cells with buffers, 4.02 mm2
     - 324,107 cells with buffers, 4.01 mm2 (14 min)
   * - floorplan
     - utilization 54.36%
     - utilization 54.46% on the frozen outline
   * - global placement
     - 37 min
     - 41 min
   * - tree and its repair
     - -0.575 ns, 476 endpoints before repair
     - -0.517 ns, 487 endpoints before repair and 219 after; worst ``u_loop_gate`` enable
   * - global route
     - 0 overflow; -2.51 ns before repair, -0.824 ns after (1,342 endpoints)
     - 0 overflow; -3.28 ns before repair, -0.563 ns after (873 endpoints), -0.65 ns and hold +0.07 ns after the reroute
   * - detailed route
     - 0 violations, two antenna rounds (631 + 20 diodes), 1 h 11 min
     - 0 violations, two antenna rounds (513 + 16 diodes), no antenna net left, 1 h 07 min
   * - routed base on sign-off's extraction
     - setup -1.104 ns (TNS -180.8 ns), hold -0.107 ns
     - setup -0.749 ns (TNS -23.3 ns), hold -0.120 ns
   * - ECO stage on the read extraction, before its reroute
     - -0.652 ns (TNS -43.5 ns), hold +0.031 ns; stopped in its antenna round (GRT-0232)
     - -0.393 ns (TNS -2.71 ns), hold +0.030 ns; 8 port-leaf buffers (worst port register -0.263 to -0.129 ns), 301 swaps, 57 hold cells

The tree stage's setup repair strung 45 ``rebuffer`` cells on one side path
(``u_est_inter.block_done`` to ``u_loop.u_level_buffer.issue_select[0]``),
which the platform's RC read at -2.40 ns on the tree's database (probe, not
a project check) and which global route read as the -3.28 ns before its
repair. The repair there took most of it out.

ECO antenna round
-----------------

On run 38's database the same ECO stage (``make eco`` in a checkout of
671dc62 with the stage of c7be844, 4 threads) passed its first antenna round
with ``-allow_congestion`` (15 diodes, no antenna net after it), but the
round's detailed route left ``net98656`` with 4 Metal4 shorts to the
supplies beside a macro. A reroute of that net with Metal4 closed, tried
twice as a probe, left the same shorts, so it was not kept.

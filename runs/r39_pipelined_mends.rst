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

Sign-off of the ECO variant
---------------------------

The whole sign-off (``signoff run signoff/mdu.toml -D variant=eco -j 6
--record``, inside ``make signoff``, from the checkout of f450ff2; it wrote
``runs/signoff.csv``):

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -0.37852 ns, u_inter.feed_stage[19] to u_inter.u_satd4.row_stage[14][9]; 18 of 42051 endpoints miss, by 3.063 ns in all
   FAIL  electrical   11 of 19 items passed
         slew: 4 pins over, worst u_uprow_luma.u_macro/A_CLK 1.078 ns (at most 0.5952) at the slow corner
         capacitance: hold102114/X 304.7 fF (at most 300)
   FAIL  rtl          3 of 6 items passed
         957 of 20887 registers' next states differ from the RTL (u_loop.block_start, u_loop.entry_allowed, ...), 5 reg_rdata outputs, 35 macro inputs
   OPEN  size         151,888 cells against 99,000
   OPEN  clocks       74 of 20,733 clock pins over 150 ps at the typical corner, worst 362.2 ps
   SIGNOFF FAIL mdu (not signed off): 24 passed; failed: rtl, slack, electrical; open: size, clocks

Passed are antenna, routing, drc, lvs, equiv, gatesim (24 of 24), ir, power
(261.5 mW), crossings, mutants, coverage and the rate goal (611), with hold
+0.030 ns at the fast corner.

Setup: 13 of the 18 endpoints are in ``u_inter.u_satd4``, whose paths from
``u_inter.feed_stage`` carry up to seven ``sg13g2_dlygate4sd3_1`` hold cells
(about 0.7 to 1.0 ns each) that the tree stage's hold repair put there. The
others are the loop clock gate's enable from ``u_est_inter.block_done``
(-0.212 ns), the levels-memory word from ``issue_select`` (-0.133 ns), one
source-memory enable (-0.107 ns) and ``est_level`` (-0.004 ns). A probe on
the ECO variant with sign-off's extraction (not a project check) found 38
hold cells on the failing paths, each with 0.07 to 0.98 ns of hold slack at
its output with a faster cell in its place. With all of them replaced, the
worst setup path read -2.70 ns, which was not explained, so no such step
was added.

Electrical: the west SRAM clock branch (five macros on one buffer)
drives the upper-row SRAM clock pins at 1.078 ns of slew. Run 38 passed
this group. The cause was not read out. Antenna diodes count as
capacitance there, and this run's four antenna rounds may have put diodes
on the branch.

Netlist against RTL: the differing next states centre on the level buffer
(``word_hot``, ``lvl_write_data``, ``issue_select``, ``occupied``) and the
loop's entry that reads it. ``equiv`` (synthesized to final netlist)
passes, and the bench passes on both netlists in ``gatesim``. Registers
that the new level buffer holds twice (the word number binary and one-hot,
the issuing buffer as an index and one-hot) may have been merged in
synthesis, which would leave RTL registers without a partner. That is not
confirmed, and the check fails.

Project checks on the ECO variant
---------------------------------

The clock tree check fails: insertion 2.872 ns against 2.7, and 132 ports
with a register more than 214 ps from the mean (worst ``ent_tdata[21]``,
-0.311 ns; ``rec_tdata`` 109 ports, ``ent_tdata`` 11, ``src_tdata`` 10).
The ECO stage had read the worst port register at -0.129 ns on sign-off's
extraction. The check reads the final report's own extraction, and its
register mean came out 0.094 ns lower. Sign-off's clocks group fails only
on clock slew. The other project checks pass on the ECO variant: IR (VDD
21.80 mV, VSS 32.10 mV against 32.4 mV; run 38's base variant read 18.10
and 21.10 mV), pins, scan shift, the four-state reset simulation, the luma
turnaround, the five-lane rate run and the reset domains.

Not done: an ECO step for the hold cells on setup paths, the west SRAM
branch's slew, the cause of the ``rtl`` misses, ``make script-cases`` on
this database, and the hand-off of run 39.

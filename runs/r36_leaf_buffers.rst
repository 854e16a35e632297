Run 36: leaf buffers brought back to their registers
====================================================

Run 36 is the flow of 6c9d6f9 from run 25's placement (the same placement
database, byte for byte, as runs 25, 27 and 32), in a second checkout's
build folder: the tree stage on 8 threads and global route on 8, from 11:26
to 12:16 on 2026-12-23, then detailed route to the GDS on 12 threads, the
ECO stage (``make eco``) and the whole sign-off. It is the third attempt at
the clock slew and insertion misses, after run 26's leaf split and run 29's
repeaters on long clock wires.

Why
---

Run 30's clock path to the worst sink, ``u_uprow_chroma.read_data[38]``, on
sign-off's slow extraction: the tree's last branch buffer
``clkbuf_7_57__f_clk_regs`` at (582, 1465) um drove 0.576 pF, and its load
pin saw 0.654 ns of slew and 0.336 ns of wire. The tree database of run 32
(the same tree as run 27's) showed why. Of the clock nets whose driver
stands more than 150 um from its loads' centroid, many were leaf nets whose
registers all sit in one channel while their leaf buffer stands at a
macro's edge:

- registers in the channel above ``u_src1`` (y = 1,824 to 1,831 um),
  driven from below ``u_src0`` (y = 1,461 to 1,472 um), 170 to 350 um away,
  at the same x: the buffer had been moved straight off the macro stack to
  its nearer edge, not to the side of its registers;
- registers east of x = 2,300 um between the east SRAMs, driven from the
  east column's west edge (x = 2,159 to 2,171 um);
- registers alone on the tree's last branch nets, up to 700 um from the
  branch buffer, beside leaf buffers of the same net.

The free row space at those registers' centroids was 23 to 81% in most
cases (20 um bins), so a buffer put there can be legalized near it.

Change
------

In the tree stage (``flow/post_cts.tcl``), after the builder and the fanout
split and before the SRAM lead and the port-register delays are measured:

1. each buffer that drives registers and stands more than 100 um from its
   loads' centroid moves to the centroid, or to its load nearest the
   centroid where the centroid falls on a macro or a hard blockage; the
   stage's legalization then places it;
2. each register more than 200 um from the driver of its branch net moves to
   the nearest leaf buffer on that same net with fewer than eight loads and
   within 150 um of it, so that it keeps its clock and its gate.

Results up to global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32 (as runs 27 and 25)
     - Run 36
   * - Leaf buffers moved, registers moved to a leaf
     - none
     - 382 (237 um on average), 6
   * - Register clock pins over 0.15 ns of slew, slow corner, placement estimate of the tree
     - 61 (53 over 0.18 ns)
     - 18 (16 over 0.18 ns)
   * - Register clock arrival on that estimate, mean and latest
     - 2.684, 3.369 ns
     - 2.686, 3.366 ns
   * - Leaves with a port register delayed
     - 52
     - 50
   * - Setup after the tree's repair; hold cells
     - -0.291 ns; 1,669
     - -0.234 ns; 1,717
   * - Global route: overflow; setup before and after repair (TNS)
     - 0; -2.34 (-607.5) and -0.55 ns (-119.1)
     - 0; -2.24 (-655.4) and -0.46 ns (-105.5)
   * - Global route: hold cells; wire length
     - 332; 14,566,572 um
     - 503; 14,601,326 um

The slew figures come from a scratch probe on each tree database (the
placement estimate at the slow corner; not part of the project), and the
rest from the stage logs. Judged at global route (no overflow, setup better
than run 32's), detailed routing went ahead.

Routed results
--------------

Detailed route to the GDS on 12 threads, 12:42 to 13:31 (0 violations
after the antenna rounds); ``make eco FLOW_VARIANT=base NUM_CORES=12`` from
13:31 to 14:12 (sign-off's parasitics of the base variant, then the ECO
stage of the head, 73abb14's); the whole sign-off of the eco variant
(``signoff run signoff/mdu.toml -D variant=eco -j 6 --record``) from 14:12
to 15:00, and ``make project-checks FLOW_VARIANT=eco`` to 15:05. The
checkout was 6c9d6f9. Its ``runs/signoff.csv`` was not kept, since the
change was switched off afterwards (below); the figures are quoted here.

- Base variant before the ECO stage, on sign-off's extraction: setup
  -0.805 ns, TNS -6.76 ns (run 27: -0.648 ns). The ECO stage made 159 swaps
  and 1 delay cell and reached +0.007 ns on that extraction; one antenna
  round (2 diodes), 0 routing violations.

.. code-block:: text

   FAIL  slack       41 of 42: setup -0.042611 ns (at least 0), u_loop.client_request[0]$_DFF_PN0_/Q
                     to u_src1.u_macro/A_ADDR[4]; 1 of 39719 endpoints; hold +0.033288 ns
   FAIL  electrical  13 of 19: slew at the west SRAM branch's clock pins, u_uprow_luma.u_macro/A_CLK
                     0.4985 ns (at most 0.476) at typical, 0.4224 ns (at most 0.38) at fast,
                     u_uprow_chroma, u_src1 and u_upnb likewise; u_src1.u_macro/A_ADDR[5]
                     0.5954 ns (at most 0.5952) at slow
   OPEN  clocks      14 of 16: 263.83 ps (at most 150), u_cand1.read_data[19]$_DFF_P_/CLK; 11 of 19567 pins over
   PASS  routing, drc, lvs, antenna, ir, power, rtl and the rest (25 groups)
   SIGNOFF FAIL mdu (not signed off): 25 passed; failed: slack, electrical; open: size, clocks

   check_clock_tree: clk insertion over 19509 registers: mean 2.290 ns, max 2.964 ns (late)
   check_clock_tree: SRAM clock pins ... 1.057 ns early (band 0.9 to 1.3 ns)
   check_clock_tree: FAIL port register more than 0.214 ns from the mean: ent_tdata[42], -0.216 ns
   check_ir (VDD 26.10 mV, VSS 19.20 mV), check_pins, sim_x_reset, sim_scan_shift: pass

Latest register clock arrivals at the slow corner in sign-off's timing
(the ``sink`` rows of its table): run 35 ``u_uprow_chroma.read_data[39]``
2.785 ns; run 36 ``u_inter.u_mv_pred.pending[3]`` 2.966 ns, then
``u_uprow_chroma.read_data[22]`` to ``[26]`` at 2.876 ns.

Reading
-------

- The slew misses at the register clock pins fell from 92 to 11 (worst
  263.8 ps against 540.7): the leaf nets that reached from a macro's edge
  into a channel were the cause of most of them.
- Insertion rose by 0.175 ns. A moved leaf buffer's input wire now makes
  the reach that its output wire made, and the branch nets above it carry
  several such reaches each. The upper-row SRAM read registers, the latest
  before, came 0.09 ns later, and a register of ``u_inter.u_mv_pred`` 0.18
  ns later than any before.
- The west SRAM branch (its last buffer drives five SRAMs over 861 um)
  went over the macros' clock slew limit on this routing; in run 35 it
  passed. Its net is untouched by the change, and its extracted load came
  out higher on the new routing.
- Setup -0.043 ns on one SRAM address path: the ECO stage reached only
  +0.007 ns on the read extraction from a worse start (-0.805 ns).

This is the third attempt at clock slew and insertion that lost elsewhere
(run 26's leaf split, run 29's repeaters, and this one). The change stays in
``flow/post_cts.tcl`` behind ``CTS_LEAF_MOVE``, which is 0 from the commit
after 6c9d6f9 on, so that the head flow repeats run 35. What limits it is
that the reach between the tree's last branch buffers and the registers in
the channels is left as one unbuffered wire, whichever end the leaf buffer
stands at; a later run can move the leaves and buffer their input nets, and
split the west SRAM branch's last net.

Check of the switch
-------------------

The tree stage of 0ecb1ea (``CTS_LEAF_MOVE`` unset, so 0) was run again on
12 threads from the same placement, on 2026-12-23 from 15:16 to 15:20 in
the second checkout: its ``4_cts.odb`` has the same MD5 sum as run 32's
(f507c222...), so with the switch off the head flow's tree repeats runs 27
and 32, from which run 35 was made.

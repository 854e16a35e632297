Run 41: the layout of a12325e, and the west SRAM branch's last pin
====================================================================

Run 41 is ``make signoff NUM_CORES=10`` of a12325e from an empty build
folder, in a checkout of its own. It lays out the level buffer change of
a12325e (the issuing index decoded from the one-hot select, and the busy
flag that reaches the loop clock gate taken from flip-flops), the tree
stage's SRAM branch ending beside the middle of each column's clock pins
(bc51865, 7d353a3), and the ECO stage of run 40. The session that started it
ended while the ECO stage was routing. The checkout was laid anew in the
next session and its build folder had survived, so the ECO stage was run
again from its first step on the kept routed base and extraction (the same
commands as ``make eco`` after its extraction step), and the sign-off and
project checks followed as ``make signoff`` runs them. The ECO stage gave
the same steps as before (the same cells, swaps and hold cells).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 41
     - Run 39
   * - synthesis
     - 325,170 cells with buffers; ``make rtl-synth`` 7 of 7
     - 324,107 cells; ``rtl-synth`` 3 of 6
   * - after the tree and its repair
     - -0.257 ns, TNS -341.5 ns, 4 endpoints
     - -0.517 ns, TNS -350.0 ns, 219 endpoints
   * - global route, after repair
     - 0 overflow, -0.421 ns (-3.13 ns before repair), hold +0.08 ns
     - 0 overflow, -0.65 ns (-3.28 ns before)
   * - detailed route
     - 0 violations, two antenna rounds, no antenna net left
     - 0 violations, no antenna net left
   * - routed base on sign-off's extraction
     - setup -0.584 ns (TNS -4.48 ns), hold -0.049 ns
     - setup -0.749 ns (TNS -23.3 ns), hold -0.120 ns
   * - ECO stage
     - 2 port-leaf buffers, 9 faster steps of hold delay cells, 151 swaps,
       5 hold delay cells; 115 cells new, resized or moved; detailed route
       2,177 violations at the first pass, 0 at the fourth; one antenna
       round (7 nets, 11 diodes), then none
     - 8 port-leaf buffers, 227 swaps, 57 hold delay cells (run 40)

From the faster-cell step on, the stage's ``report_worst_slack -max`` read
-5.890 ns (TNS -107.5 ns) while ``report_checks`` found no endpoint under
0.08 ns. Sign-off reads +0.081 ns on the final database, so the figure is
not borne out; its cause was not found. The sizing step's own round lines
printed the timer's worst and total slack in seconds (-0.0000), and its
guard against a swap that lowers either compared them against 1e-4, which
let any change through. Both were fixed in 3acacf0 (after this run's stage).

Sign-off
--------

``signoff run signoff/mdu.toml -D variant=eco -j 6 --record`` from the
checkout of f9f5e6e (RTL and flow files of a12325e)::

   FAIL  electrical   13 of 19 items passed
         slew/func/slow_1p08V_125C: 1 pins over; worst u_src0.u_macro/A_CLK 0.7678 ns (at most 0.5952)
   PASS  slack        42 of 42 items passed
   OPEN  size         1 of 2 items passed
         cells: 1.5242e+05 cells (at most 99000), buffers and ties aside
   OPEN  clocks       14 of 16 items passed
         slew/func/typ_1p20V_25C: 728.68 ps (at most 150), u_uprow_chroma.read_data[38]$_DFF_P_/CLK; 99 of 20732 pins over
   PASS  rtl          7 of 7 items passed
         not a full proof: 32 of 65054 compare points rest on 20000 random cycles
   SIGNOFF FAIL mdu (not signed off): 26 passed; failed: electrical; open: size, clocks

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Run 41
     - Run 40
   * - setup, slow corner
     - +0.081 ns
     - -0.173 ns (6 endpoints)
   * - hold, fast corner
     - +0.029 ns
     - +0.030 ns
   * - ``rtl``
     - 7 of 7
     - 3 of 6 (RTL f450ff2)
   * - SRAM clock pins over their slew limit
     - 1 (``u_src0``, 0.768 ns)
     - 4 (west column, 1.078 ns)
   * - register clock pins over 150 ps (typical corner)
     - 99, worst 728.7 ps
     - 74, worst 362.0 ps
   * - power (workload)
     - 259.95 mW
     - 261.49 mW

Every other group passes: lock, design, bench, coverage, mutants (the four
known survivors), gatesim (24 of 24), equiv, structure, crossings,
placement, macros, grid, routing, antenna, drc, lvs, parasitics, corners,
ir, power, sdc, constrained and exceptions, and the rate goal (611). The
loop clock gate's enable, the ``u_inter.u_satd4.satd`` bits and the
levels-memory word that failed in run 40 pass.

The one SRAM pin: the west branch's last buffer (``sram_clock_west_4``,
``sg13g2_buf_16`` at (466.6, 1829.5) um) drives the five clock pins of the
column from y = 1496.8 to 2324.8 um. ``u_src0`` is placed R0 with its pins
on its south edge, so its wire runs round the east end of ``u_src1`` and
``u_src0`` and back under them, and it is the only pin over the limit. Run
42 gives such a pin a buffer of its own in the ECO stage.

Project checks
--------------

``make project-checks FLOW_VARIANT=eco``: 2 of 8 fail.

- Clock tree: insertion 2.788 ns against 2.7 (run 40: 2.872 ns), and two
  port registers beyond 214 ps of the mean, ``cand_tdata[34]`` at -0.312 ns
  and ``cand_tuser[48]`` at -0.216 ns (run 40: 132 ports, worst -0.315 ns).
  The SRAM clock pins are 0.919 ns ahead of the register mean (band 0.9 to
  1.3 ns), ``u_src0`` 0.648 ns.
- IR: VDD 17.80 mV passes. VSS 65.60 mV fails against 32.4 mV (run 40:
  32.10 mV). The 44 nodes over the limit all lie on one Metal1 rail, y =
  1527.12 um, from x = 885 to 906 um, at the west end of a rail that starts
  at the halo east of ``u_src0`` (x = 884.64 um) and meets its first via
  stack to the TopMetal1 strap at x = 941 um. Two ``sg13g2_buf_16`` clock
  cells stand on it, ``clkload383`` (a load cell of the tree builder) at
  its very end and ``clkbuf_7_49__f_intra_clk`` at x = 915.8 um, with a
  third on the row below. The check takes the timer's default activity
  (0.725 W against the workload's 0.260 W); sign-off's ``ir``, with the
  workload's activity, passes.
- Pins, scan shift (8 chains, 0 of 64 bits wrong each), the four-state
  reset simulation (1,106 samples, none unknown), the luma turnaround, the
  five-lane rate run and the reset domains pass.

Run 42: a buffer for the one SRAM pin, stopped in its route
-----------------------------------------------------------

Run 42 is the ECO stage of 5fa76d9 on run 41's routed base, as the flow
variant ``eco2`` (the steps of ``make eco`` after its extraction step, at 8
threads), to mend the one pin over its slew limit. The stage now gives each
SRAM clock pin over its limit a ``sg13g2_buf_8`` against the macro's pin
edge, whose input takes the old net (``eco_macro_clock_0`` on
``sram_clock_west_4_out``, at (466.7, 1493.0) um before legalization, below
``u_src0``). Its other steps repeated run 41's (2 port-leaf buffers, 151
swaps, 5 hold delay cells); the faster-cell step took 33 steps instead of 9,
since the new buffer set the u_src0 paths back on the read extraction, where
the new net has no parasitics.

Its detailed route did not close on the clock net::

   ECO: reroute 1 of 1 nets left in violation: sram_clock_west_4_out
   ECO: reroute 2 of 1 nets left in violation: sram_clock_west_4_out
   ECO: 1 nets left in violation after the detailed route

The 44 violations left are Metal4 shorts of ``sram_clock_west_4_out``,
22 of them with VDD, at x = 459 to 475 um and y = 1497, 1528, 1607, 1857
and 2020 um: the net, cleared and routed again because a pin of it moved
to the new buffer, runs straight up the column at x = 466 um, where the
SRAMs' clock pins stand, across the macros' Metal4 supply pins. The
column's clock pins alternate between the south edge (``u_src0``,
``u_upnb``, ``u_uprow_luma``, placed R0) and the north edge (``u_src1``,
``u_uprow_chroma``, placed MX) of macros stacked over 830 um, so one net
joins them across or round the macros. The run was stopped there, before
its fill and sign-off.

This is the third attempt at the west SRAM clock slew (run 40's first ECO
version, one buffer at the middle of four pins, whose route did not
converge; the tree stage's last buffer at the middle of the column's pins,
run 41, which took the misses from four pins at 1.078 ns to one at
0.768 ns; and this one). The miss stays listed, with run 41's figure. The
step stays in the stage but is off unless ``ECO_SRAM_CLOCK_BUFFERS`` is 1,
so that the stage runs as in run 41.

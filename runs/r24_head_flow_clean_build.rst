Run 24: the head flow from a clean build folder to the GDS, and sign-off
=======================================================================

Run 24 is ``make finish NUM_CORES=12 FLOW_VARIANT=base`` of 0a11cb4 (RTL
f67cb02) in a fresh checkout with an empty build folder, on 12 threads, from
11:24 to 15:18 on 2026-12-22. It is the first routed run with the SRAM clock
latency fix (e48341d), the 1.0 ns transition bound of the flow's constraints
(a1ca352, run 21), the tree changes of run 23 (SRAM lead target, channel
middles opened, port leaf delays) and two antenna rounds (95c2de5). Then
``signoff run signoff/mdu.toml -D variant=base -j 12 --record``, and the
project's clock tree check on the final database. The ECO stage was not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end time)
     - Result
   * - synthesis (11:40)
     - register-naming synthesis, as run 17
   * - floorplan and placement (12:49)
     - global placement took 57 minutes (run 17: about 20)
   * - clock tree and its repair (12:58)
     - four channel middles opened; SRAM branch west 1.147 ns and east
       1.318 ns ahead of the register mean on the estimate, no delay
       buffers; 90 port-register leaves over 0.15 ns early, 91 delay
       buffers; after repair -0.291 ns (worst the loop clock gate's enable);
       1,674 hold cells
   * - global route (13:30)
     - no overflow; before repair -1.78 ns, TNS -501.4 ns (run 19: -3.52,
       run 21: -2.45); design repair 245 buffers in 273 nets; after setup
       repair -0.56 ns, TNS -121.2 ns; hold +0.08 ns after 380 hold cells
   * - detailed route (about 14:34)
     - 45,228, 12,713, 10,810, 216 and 0 violations in passes 0 to 4
   * - antenna repair (about 15:05)
     - round 1: 336 violations, rerouted 6,714, 390, 219, 1, 0; round 2: 8
       violations, rerouted 300, 18, 5, 0
   * - fill, final report, GDS (15:18)
     - 532 antenna diodes; GDS 225 MB

Own clock tree check (``make check-clock-tree``)
------------------------------------------------

.. code-block:: text

   clk insertion over 19509 registers: mean 2.276 ns, max 2.662 ns (late), spread 1.830 to 2.536 ns (midpoint)
   SRAM clock pins: mean 1.167 ns against the register mean 2.168 ns, so 1.000 ns early (band 0.9 to 1.3 ns)
   clk ports: 457, with 525 port registers, worst +0.316 ns from the mean at u_inter.u_cand_in.in_data[50]$_DFFE_PP_/CLK (cand_tdata[50])
   FAIL 21 ports in all have a register more than 0.214 ns from the mean

Insertion (2.662 ns against 2.7) and the SRAM branch's lead (1.000 ns, by
macro 0.859 to 1.199 ns) now pass; run 17 read 2.777 ns and 0.870 ns. Port
registers beyond 214 ps fell from 180 to 21, but the 21 are now late, not
early: all are candidate data registers (``u_inter.u_cand_in.in_data``),
0.311 to 0.316 ns after the mean. Their leaves got delay buffers on the
placement estimate, whose register mean (2.554 ns) lies 0.28 ns above the
extraction's (2.276 ns); the estimate's excess is in the wires, and the
buffers' own delay does not shrink once extracted, so these leaves came
out late. This reading is from the two figures, not from a study of each
leaf.

Sign-off (``r24_signoff.log``, not committed)
----------------------------------------------

Groups that had ended when this record was written (16:45):

.. code-block:: text

   OPEN  size         1 of 2 items passed   1.4539e+05 cells (at most 99000), buffers and ties aside
   FAIL  antenna      1 of 2 items passed   nothing fails under the pending row mdu:antenna: remove the row
   OPEN  electrical   15 of 19 items passed slew u_uprow_luma.u_macro/A_CLK 0.4933 ns (at most 0.476) at typical, 0.4157 (0.38) at fast
   OPEN  slack        41 of 42 items passed setup -0.84617 ns, u_loop.recon_fresh$_DFF_PN0_/Q to
                                            u_intra.u_ref.uprow_chroma_write_data[10]$_DFFE_PP_/D; 49 of 39719 endpoints, 10.6 ns in all
   OPEN  clocks       14 of 16 items passed 542.78 ps (at most 150), u_uprow_chroma.read_data[38]$_DFF_P_/CLK; 118 of 19567 pins over
   PASS  lock, design, bench, structure, coverage, equiv, mutants, grid, placement, gatesim,
         parasitics, corners, crossings, power, macros, exceptions, constrained, sdc

So against run 17: setup from -2.382 ns (628 endpoints) to -0.846 ns (49
endpoints), hold from -0.113 ns to a pass, antenna from 15 nets to none,
and no capacitance miss (22 in run 17). The antenna group fails only on its
stale pending row, which is now removed. The slew misses left are the
clock pins of the two upper-row SRAMs; the clock slew misses rose from 109
to 118 pins. The groups drc, lvs, ir, rtl and routing were still running
when this record was written; see the README for what was landed of them.

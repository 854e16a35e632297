Run 16: layer capacitance fitted to the extraction
==================================================

Run 13's routed database lost 2.8 ns between global route (-0.56 ns after
repair) and the final report's extraction (-3.33 ns), and sign-off, which
scales the nominal extraction by 1.12 at the slow corner, read -4.27 ns. The
comparison in run 13's record found the cause in the platform's layer table:
Metal5 is given 0.0857 fF/um where the extraction has about 0.18, so the long
nets that the router puts on Metal5 were estimated at about half their
capacitance, and every repair before the final report sized them for that.

Run 16 (81c78f7) repeats only run 13's global route stage, from run 13's
tree database, with ``flow/layer_rc.tcl`` sourced after the database is
loaded. It sets Metal2 to Metal5 to the capacitance fitted on run 13
(0.1542, 0.1679, 0.1603 and 0.1805 fF/um), scaled by 1.12 at the slow corner
and by 0.88 at the fast one as sign-off scales them. Resistance stays the
platform's. The ECO stage reads the same table. The stage ran on 6 threads
from 20:14 to 20:47.

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 13 (platform table)
     - Run 16 (fitted table)
   * - overflow, wire length
     - 0, 14,572,353 um
     - 0, 14,587,977 um
   * - before repair
     - -3.84 ns, TNS -1,134.8 ns
     - -5.66 ns, TNS -2,558.2 ns
   * - repair_design
     - not compared
     - 94 slew and 116 capacitance misses: 24 cells resized, 192 buffers in 194 nets
   * - after 200 rounds of setup repair and hold repair
     - -0.56 ns, TNS -158.0 ns, hold +0.08 ns
     - -1.18 ns, TNS -680.8 ns, hold +0.08 ns (2,420 endpoints)
   * - routed, final report's extraction
     - -3.33 ns
     - not routed

The figures of the two runs are on different estimates, so run 16's worse
numbers at global route are the nearer ones to what routing will give. Before
repair the worst paths are those that run 13's routed database showed: the
inter unit's clock-gate enable (-5.66 ns, from ``gate_wake[3]``), the vector
predictor's neighbour address (-5.47 ns) and the write select into
``u_src1`` (-4.49 ns). After repair the worst endpoint is the scan enable of
a ``u_src1`` read register, and 2,420 endpoints are still failing; the repair
stopped at its bound of 200 rounds, not at its end.

Run 16 has not been routed. Its database of global route (5_1_grt.odb) was
left in this session's build folder, which a later session may not find.
Routing it takes about two hours here, and whether the fitted table brings
the routed slack nearer to the global route's is the next thing to measure,
with ``make rc-correlation`` on its final database.

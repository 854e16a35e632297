Run 18: the ECO stage of ad628b0 on run 13's routed database
=============================================================

Run 13's ECO stage stopped: its resizer had no parasitics for the nets it
changed (EST-0027, then RSZ-0075 on 391 nets), its incremental route left 44
shorts, and its antenna repair stopped on GRT-0232. The stage now repairs on
the global routes' estimate with the fitted layer table (7917036). Run 18
ran ``make eco`` of ad628b0 on 4 threads (3 in the third try) on a copy of
run 13's base results, with one line added to that copy's 6_final.sdc: the
flow constraints' bound on ``scan_en`` and ``test_mode`` (ad628b0), which run
13's final SDC predates. Without it, the first try spent its setup repair on
scan enable pins and was stopped.

First try (the stage as committed)
----------------------------------

- Read at both corners from run 13's extraction: setup -3.33 ns, TNS
  -118.5 ns, hold -0.02 ns. On the global routes' estimate: -3.25 ns, TNS
  -720.6 ns.
- repair_design: 122 capacitance, 82 slew and 27 fanout misses; 222
  buffers in 220 nets, 26 cells resized. No RSZ-0075: the estimate gives the
  resizer its parasitics.
- Setup repair (200 rounds): the log's last row reads -1.372 ns, TNS
  -417.1 ns, 381 endpoints, on the estimate; 188 buffers, 419 cells resized,
  22 buffers removed. Hold repair: one buffer.
- 829 cells new, resized or moved; wires cleared on 1,691 nets. The
  incremental global route ended with congestion (GRT-0115).
- Detailed route (8 passes): 10,852, 1,455, 1,223, 269, 238, 230, 223, 216
  and 207 violations. The 207 left are 176 shorts and 31 spacing misses on
  Metal4 (and a few on Metal5), over ``u_src0`` and ``u_src1`` (x 300 to
  600 um, y 1,500 to 1,650 um) and ``u_cand0`` and ``u_cand1`` (about
  x 2,550, y 1,150): new and rerouted nets, SRAM read data among them,
  crossing the macros on Metal4 beside their VDD and VSS pins and
  obstruction bars. The SRAMs' Metal4 obstruction is a set of upright bars
  2.29 um wide every 5.62 um, so Metal4 tracks run between them.
- The antenna check found 63 nets; repair_antennas inserted 118 diodes
  without GRT-0232. The try was stopped in the second detailed route, since
  the shorts were already known.

Second try: Metal4 closed to new routes over the macros
-------------------------------------------------------

A region adjustment of 1.0 on Metal4 over each macro, set before the
incremental global route starts, changed nothing: the repair was identical
and the first detailed route pass again had 10,852 violations. Either the
incremental global route does not read region adjustments or the new nets'
guides did not use those regions. The try was stopped, and the change was
not kept.

Third try: pin access before the incremental global route
---------------------------------------------------------

The flow's global route stage runs ``pin_access`` before it routes, and the
ECO stage does not. A try with it on 3 threads was stopped in its setup
repair after 75 minutes, to give the sign-off run of run 17 the cores. It is
untested.

What it decided
---------------

The ECO stage now buffers and repairs (no EST-0027 stop, no RSZ-0075), and
its antenna repair runs, but its incremental route does not close over the
SRAMs on this database. Run 17 runs the same stage on its own routed
database.

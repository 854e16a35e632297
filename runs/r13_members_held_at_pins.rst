Run 13: fence members held at their pins
========================================

Run 12 left about 1,400 other cells in the rows that the fence members share
with them, and the worst global-route paths still crossed ``u_cand1`` and
``u_cand0`` from there. Run 13 (ec9b779) keeps nothing but members in the
bands during global placement. Before it, ``flow/pre_global_place.tcl`` puts
the read registers beside their pins (rows 1 and 2 beyond the halo), puts
every other member at its first macro pin in rows 3 to 8, moves each
member's tie cells with it, holds all of them (FIRM), and blocks every band
for the placer. After global placement the fences and the blockages are
removed, the read registers are put at their pins again (with any buffers
the placer added), and the detailed placer legalizes everything. Run 12's
synthesis was copied, and the stages ran on 6 threads.

.. code-block:: text

   SRAM read registers: 493 placed beside their pins, 19 outputs unread
   Pin band members: 2332 placed at their pins, 3474 held and 9 bands blocked for global placement
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6100.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 13
   * - cells in the four channels (3,069 members)
     - 4,465
     - 3,092
   * - nets more than 100 um round a macro row, after global placement
     - 540, 217 mm
     - 471, 188 mm
   * - placed WNS, TNS (no timing repair yet)
     - -0.642 ns, -14.5 ns
     - -1.967 ns, -91.9 ns
   * - after the tree, before and after 400 rounds of repair
     - -3.383, -1.027 ns
     - -5.821, -1.851 ns (4,121 endpoints)
   * - hold buffers after the tree
     - 4,132
     - 2,804
   * - global route overflow, wire length
     - 0, 14,501,296 um
     - 0, 14,572,353 um
   * - global route before repair
     - -4.28 ns, TNS -860.3 ns
     - -3.84 ns, TNS -1,134.8 ns
   * - global route after repair
     - -1.94 ns, TNS -440.3 ns, hold +0.05 ns
     - **-0.56 ns, TNS -158.0 ns, hold +0.08 ns**

Run 13 places worse but ends much better. The placed report times the
design before any repair: its worst paths are now the write-side members'
fanin, which the hold at the pins stretched (``u_mv_pred.pending[0]`` to
``upnb_address[7]``, -1.967 ns; the level buffer's request to the entropy
output's read control, -1.70 ns), and repair mends them. After the tree the
worst endpoints were scan enables of registers held in the bands. On the
global routes before repair the worst path is a write-data select, from
``u_loop.client_request[0]`` through a chain of eight placement buffers with
nets of 0.19 to 0.29 pF, to ``u_src1``'s ``A_DIN[3]`` (-3.84 ns against the
SRAM's clock, 1.1 ns early). After repair the worst endpoint is an SATD
piece fed by a source read (``u_inter.piece[0][7]``), with 736 endpoints
failing.

.. image:: ../doc/placed_run13.png
   :width: 640

Run 13 is the first run since run 8 that reaches global route close enough
to start detailed routing (no overflow, -0.56 ns). It has not been routed
yet: routing, antenna repair and the final stages take about two and a half
hours here, and the whole sign-off run about one and a half more. Run 14
holds only the read registers at their pins (``PIN_BAND_HOLD = read``) and
frees the write-side members, to see whether their fanin costs less there.

Detailed route
--------------

The database of global route was routed in the next session (worktree at
ec9b779, whose route stages are those of the present flow), on 8 threads:

.. code-block:: text

   detailed route   45,891 -> 12,463 -> 10,901 -> 226 -> 0 violations (passes 0 to 4)
   antenna repair   415 antenna violations, 694 diodes; the router again
                    9,336 -> 641 -> 442 -> 1 -> 0; 13 nets still over the ratio (drt_antennas.log)
   GDS              6_final.gds, 221 MB; 693,001 instances with 493,619 fill cells
   time             16:59 to 19:07 for routing, fill, the final report and the GDS

On the extraction of the final report, at the slow corner in functional mode,
the routed design misses by 3.334 ns (TNS -120.1 ns). The worst path is the
enable of the inter unit's clock gate, whose cone runs from
``u_inter.u_cand_in.pipe_valid`` at (698, 1251) through a ``nor4_2`` at
(477, 1818) and a ``nand3_1`` at (508, 990) to the gate at (1486, 1055), by
the clock root, with nets of 0.267 and 0.227 pF and slews of 3.5 and 3.1 ns.
The next endpoints lie at -1.50 ns (an upper-row write register fed from the
reconstruction's valid flag) and -1.38 ns (level buffer addresses of
``u_lvl1``).

.. image:: ../doc/routed_run13.png
   :width: 640

Sign-off
--------

A whole sign-off run judged the base variant while the ECO stage ran
(``signoff run signoff/mdu.toml -D variant=base -j 4 --record``, sign-off
configuration and pending list of ec9b779, 19:07 to 21:11):

.. code-block:: text

   SIGNOFF FAIL mdu (not signed off): 22 passed; failed: crossings, antenna, record;
   open: size, rtl, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=3.1007e+05 cell_area_um2=3.0271e+06 wire_length_um=1.1207e+07 power_mw=239.81
   period_ns=7.142 setup_slack_ns=-4.2686 hold_slack_ns=-0.07121 timed_endpoints=81139 exceptions=14

.. list-table::
   :header-rows: 1

   * - Check
     - Run 8 with the ECO stage
     - Run 13 (base variant)
   * - slack, setup at slow (func)
     - -3.161 ns, 1,083 endpoints (an SRAM read)
     - -4.269 ns, 1,103 endpoints (the inter clock-gate enable)
   * - slack, hold
     - +0.011 ns at fast
     - -0.071 ns at fast, 15 endpoints; -0.037 ns at typical, 7 (``u_uprow_luma`` address)
   * - electrical, slow
     - 154 slew, 62 capacitance
     - 123 slew, 101 capacitance; 8 scan_out ports behind a gate without a buffer
   * - clocks, slew at typical
     - 99 pins, worst 493.2 ps
     - 109 pins, worst 452.0 ps
   * - antenna
     - pass
     - 13 nets, worst ratio 363.52 (``net75139`` on Metal3)
   * - crossings
     - pass
     - 8 of 9: chain 0 passes from ``u_reg_cdc.u_acknowledge_sync.stage1`` to the lockup latch
   * - rtl
     - 3 of 6
     - 3 of 6 (4,734 registers, 169 macro inputs, 5 outputs)
   * - ir, power
     - pass; 243.76 mW
     - pass; drop 0.21% on VSS, 0.13% on VDD; 239.81 mW
   * - drc, lvs, gatesim, routing, equiv and the rest
     - pass
     - pass (drc: main deck, extra rules left out)

The record check wrote runs/signoff.csv from this run (15 figures) and
failed only because the pending row for the missing file had to go. The
crossing failure comes from the scan stitch: the reg_clk part of chain 0
ended on a synchronizer's first stage, which then fed the lockup latch. The
stitch kept first stages off the clk chains' ends but not off that one;
32295f0 mends it, buffers the gated scan outputs, and makes the floorplan
check fail such a chain (it fails on this run's placed database).

The project's own checks then ran on the same database (``make
project-checks FLOW_VARIANT=base``): the pin check, the IR check (VDD
25.90 mV and VSS 22.80 mV of 32.4 mV at 0.799 W), the reset simulation and
the scan shift simulation (eight chains of 2,446 flops) pass, and the clock
tree check fails:

.. code-block:: text

   check_clock_tree: clk insertion over 19511 registers: mean 2.298 ns, max 2.704 ns (late)
   check_clock_tree: SRAM clock pins: mean 1.288 ns against the register mean 2.189 ns, so 0.901 ns early (band 0.9 to 1.3 ns)
   check_clock_tree: clk ports: 457, with 525 port registers, worst -0.264 ns from the mean at u_ent_out.skid_valid$_DFF_PN0_/CLK (ent_tready)
   check_clock_tree: FAIL 69 ports in all have a register more than 0.214 ns from the mean

Global-route estimate against extraction
----------------------------------------

Global route had ended at -0.56 ns, so the routed design lost 2.8 ns on the
way. The same database gives -0.66 ns when its stored global routes are
estimated (``estimate_parasitics -global_routing``) and -3.33 ns on the
final report's extraction. ``make rc-correlation`` (scripts/rc_correlation.py)
pairs each net's wire capacitance from the two and its routed length on each
layer from the DEF:

.. code-block:: text

   nets routed 197273, paired 197231, of 100 um or more 25030
   layer   routed mm  extracted fF/um (fit)
   Metal2       763.6    0.1542
   Metal3      2068.9    0.1679
   Metal4      2151.8    0.1603
   Metal5      2594.3    0.1805
   total wire capacitance: extracted 1874.0 pF, estimate 2081.3 pF, ratio 0.900
   per-net ratio on nets of 100 um or more: median 0.918, 10% 0.720, 90% 1.637

.. list-table::
   :header-rows: 1

   * - Share of the net on Metal5
     - Nets of 100 um or more
     - Median ratio, extracted to estimate
   * - under 20%
     - 17,655
     - 0.851
   * - 20 to 40%
     - 1,468
     - 1.120
   * - 40 to 60%
     - 1,458
     - 1.286
   * - 60 to 80%
     - 1,634
     - 1.497
   * - 80% and more
     - 2,815
     - 1.846

The platform's layer table gives Metal5 0.0857 fF/um, half of what the
extraction finds (about 0.18 fF/um, like the lower layers), and Metal2 to
Metal4 about 10% more than extracted. The long nets, which the router puts
on Metal5, are therefore estimated at about half their capacitance at
placement, the tree and global route, and every repair before the final
report sizes and buffers them for that. The worst routed nets bear this out:
the reconstruction flag's buffered net reads 0.211 pF estimated and 0.310 pF
extracted, the level buffer select 0.144 and 0.291 pF. The figures come from
one run of the script on run 13's base variant, with the estimate written by
the commands of scripts/write_grt_estimate.tcl in a session of its own. The
script was seen to fail on an empty estimate file. Resistance was not
compared.

ECO stage
---------

``make eco NUM_CORES=6`` (flow/eco_repair.tcl of ec9b779) was run on the
routed database with the final report's extraction read for both corners.
It did not reach its GDS:

.. code-block:: text

   before repair   -3.33 ns, TNS -133.68 ns, hold -0.02 ns (flow's extraction)
   repair_design   51 slew, 27 fanout and 91 capacitance misses: 19 cells resized, 59 buffers in 161 nets
   repair_timing   459 endpoints; -3.125 -> -2.783 ns after 583 rounds, 65 left; 175 cells resized,
                   40 pin swaps, no buffer (391 times RSZ-0075, makeBufferedNet failed)
   hold            28 endpoints, 28 buffers, +0.030 ns
   global route    [WARNING GRT-0115] Global routing finished with congestion.
   detailed route  4,109 -> ... -> 44 violations after 8 passes, all shorts to VSS on Metal4
   antennas        26 nets; repair_antennas inserted 54 diodes and stopped in its own
                   incremental route: [ERROR GRT-0232] Routing congestion too high.

Two faults of the stage show here. The resizer warns ``EST-0027 no
estimated parasitics. Using wire load models.``: after ``read_spef`` it has
no source of parasitics for the nets that it changes, so it cannot build a
buffered net (RSZ-0075) and times every changed net without wire. Reading
the estimate of the global routes first and the extraction after it stops
the repair with ``EST-0104 inconsistent parasitics state`` (a scratch session
on the same database). Second, the incremental global route with the
congestion allowed left guides across the blocked Metal4 of ``u_src0`` and
``u_src1`` (x about 373 um) and of ``u_cand0`` and ``u_cand1`` (x about
2,450 um), where the detailed router could only short to the macros' supply
pins (44 shorts on eight nets, all on Metal4), and the
antenna repair, which routes again without the allowance, then stopped. Run
8's ECO stage ran the same script to a clean GDS with 359 changed cells.

The ECO stage now repairs on the global routes' estimate with the fitted
layer table (see below and run 16) instead of on the extraction. A scratch
session on run 13's routed database tried that repair without routing it
(4 threads): the estimate read -3.25 ns (TNS -915.7 ns, the slow corner at
1.12 times nominal) against -3.33 ns on the extraction, and repair_design
and 200 rounds of setup repair then placed 222 and 106 buffers with no
RSZ-0075, but ended at -3.41 ns with 2,280 endpoints failing, the worst a
scan enable (``u_intra.u_ref.uprow_chroma_write_data[25]``/SCE), which the
flow's constraints time and sign-off's modes hold constant. The changed
stage has not been routed.

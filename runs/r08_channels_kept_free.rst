Run 8: facing channels kept free of cells, scan outputs gated
=============================================================

Run 8 is the first run built by ``make signoff`` from a clean checkout, in
a separate worktree with an empty build folder, on 8 threads. Its flow is
that of commit 5d21196 (RTL f67cb02, unchanged since run 7), with three
changes against run 7:

* The middle of each channel between facing macros is a placement blockage,
  leaving a band of 40 um beside each pin edge (flow/floorplan.tcl). In run 7
  the placer had spread unrelated logic into the channels, and about 105
  nets from there crossed ``u_uprow_chroma`` on the blocked layers.
* Each scan chain reaches its ``scan_out`` pin through an AND gate on
  ``test_mode`` (flow/scan_stitch.tcl), so that the pin is low in functional
  use as the interface specifies. Run 6's final netlist failed the
  testbench there.
* Global routing may take 20 passes to clear its overflow, not 10.

The flow stages ran from the checkout of 5d21196. The sign-off that
followed read the configuration of a later commit, as the Sign-off section
below says.

Placement
---------

.. code-block:: text

   synthesis      310,083 cells, netlist identical to run 7's (same checksum)
   floorplan      52.85% over the frozen L core; channels blocked from
                  (20.16, 2199.20) to (884.64, 2264.80) um and three more
   placement      188,926 instances; worst setup slack -0.644 ns, TNS -15.7 ns
                  (ideal clocks, slow corner, functional mode)
   floorplan check  52.56% (55.80% with the 191,925 um2 of repair buffers);
                  eight chains of 2,446 flops

The worst placed paths are the loop's inverse row pass (``out_value``,
-0.644 ns), the second transpose (-0.57 ns) and the entry flag
``entry_allowed`` (-0.55 ns). Run 7's inter carry chain along the west edge
is gone. The placed picture is ``doc/placed.png``.

Clock tree
----------

.. code-block:: text

   SRAM branches     west 1.178 ns and east 1.350 ns ahead of the register mean (2.722 ns)
   setup             -2.219 ns before repair (u_loop_gate SCE), -0.484 ns after 400 rounds,
                     607 endpoints failing
   hold              1,942 endpoints, repaired with 3,180 buffers to +0.030 ns

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          470285        309358           65.78%             0 /  0 /  0
   Metal3          866652        508097           58.63%             0 /  0 /  0
   Metal4         1155339        344614           29.83%             0 /  0 /  0
   Metal5         1472018        344425           23.40%             0 /  0 /  0
   Total          3964294       1506494           38.00%             0 /  0 /  0
   Total wirelength: 14376679 um (run 7: 17344281 um)
   tns max -334.88, wns max -2.93, worst slack min -0.35

The overflow cleared after 14 of the 20 passes. No net crosses a macro on
the layers that the SRAMs block. The setup figure at this stage is from the
router's estimate and was not broken down by path in the flow; a separate
session that read the written guides back found -0.73 ns (the inverse row
pass again) but clock arrivals about 1.1 ns lower than the tree's, so its
figures were not used.

Detailed route, antennas and the GDS
------------------------------------

.. code-block:: text

   detailed route   44,810 -> 12,090 -> 10,768 -> 195 -> 7 -> 0 violations (passes 0 to 5), 1 h 16 min
   antenna repair   382 antenna violations, 672 diodes; the router's second run
                    8,154 -> 615 -> 367 -> 0; 12 nets still over the ratio (drt_antennas.log)
   GDS              6_final.gds, 221 MB
   final report     static drop on VDD 2.81% at the typical 1.20 V (the flow's own estimate)

The detailed router ended clean for the first time. The 12 nets left over the
antenna ratio include ``u_src1.macro_data[15]`` and
``u_loop.dequant_value[15]``. The routed picture is ``doc/routed.png``.

Sign-off
--------

``make signoff`` started ``signoff run signoff/mdu.toml -j 8`` on the GDS at
02:32. Because the kit's deck takes hours on this die, a second run was
started beside it with every check but ``drc`` and the function group
(``--only gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,
routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions -j 5``). Both read the sign-off configuration and
pending list of commit 342e93b, which the worktree was moved to while the
detailed router ran (only ``signoff/``, the interface document, the own
scripts and the Makefile's ECO target differ from 5d21196). During sign-off
the worktree moved once more, to f8f629c for the ECO stage; its sign-off files
are those of 342e93b.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 6
     - Run 8
   * - routing
     - 1,755 router violations
     - pass (6 of 6 items; 1 h 23 min)
   * - antenna
     - 12 nets, worst 240.7
     - 12 nets, worst 315.43
   * - slack, setup at slow (func)
     - -7.949 ns, 1,624 endpoints
     - -7.152 ns, 1,508 endpoints
   * - slack, hold
     - -1.118 ns
     - -0.048 ns at fast, 23 endpoints
   * - electrical, slow
     - 513 slew, 194 capacitance
     - 249 slew, 91 capacitance
   * - clocks
     - 5 port registers beyond skew, 15 clock pins over slew
     - port-register skew passes; 102 clock pins over the typical corner's 150 ps
   * - gatesim, power, ir
     - fail (``scan_out`` in functional use)
     - pass; 243.81 mW, drop 0.24% on VDD, 0.18% on VSS
   * - lvs
     - 1 short
     - pass
   * - structure, crossings
     - not listed
     - pass (9 constant outputs, 18 unread inputs, 613 crossings listed)
   * - rtl
     - 3 of 6 items
     - 3 of 6 items (4,737 registers differing behind renamed ones)
   * - equiv, placement, macros, grid, parasitics, corners, sdc, constrained, exceptions
     - pass
     - pass

The worst setup path runs from ``u_loop.recon_fresh`` to the enable of the
intra clock gate, which the tree builder placed by the clock root:

.. code-block:: text

   1  425.9442  7.5100  5.9308  13.2618 v _359789_/Y (sg13g2_nand4_1)
   1   62.4863  0.2871  1.4599  14.7217 v wire92627/X (sg13g2_buf_8)
                                14.7342 v u_intra_gate.u_cell/GATE (sg13g2_slgcp_1)
                                -7.1523   slack (VIOLATED)

The typical corner misses by 1.049 ns at 4 endpoints only, so most of the
slow corner's 1,508 endpoints lie within the derate and the slow cells. The
project's own checks on the routed database: ``check_ir`` passes (VDD
24.40 mV of 32.4 mV at 0.759 W), ``check_pins`` and the reset simulation
pass, the scan shift simulation passes with the tracer of 20788e5 (it failed
with the tracer of 5d21196, which stopped at the new AND gates), and
``check_clock_tree`` fails: insertion 2.935 ns at the latest register, SRAM
branch 0.854 ns ahead, 22 ports with a register beyond 214 ps.

The kit's DRC deck was still running in ``make signoff`` at the end of the
session, so that run has no verdict and ``make signoff`` did not reach its
own checks.

In the next session the deck was run alone on the same GDS
(``signoff run signoff/mdu.toml --only drc -j 4``, configuration of commit
93b3b20), with the kit's extra rules left out as a release leaves them out
for a block of over 10,000 cells. The main deck's three parts (front end,
back end, wells) found nothing in 41 minutes, and the check failed only on
its pending row, which was then removed. Density was not checked, since the
block carries no metal fill.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2490 s
           fail pending/*: nothing fails under the pending row mdu:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

The run beside ``make signoff``'s ended with ``SIGNOFF FAIL``: 11 checks
passed, and gatesim, routing, power, ir and lvs failed only because their
pending rows had to go (removed in the commit after), with size, rtl,
antenna, slack, clocks and electrical open.

.. code-block:: text

   figures: synth_cells=3.1007e+05 die_area_um2=7.4935e+06 core_area_um2=7.2581e+06
   cell_area_um2=3.0283e+06 wire_length_um=1.0993e+07 power_mw=243.81 period_ns=7.142
   setup_slack_ns=-7.1523 hold_slack_ns=-0.048358 timed_endpoints=81140 exceptions=14

ECO stage on the routed database
--------------------------------

``make eco`` (flow/eco_repair.tcl) was tried on run 8's final database
with the final report's extraction read for both corners, while the sign-off
runs went on. On that extraction the database started at -5.98 ns setup,
-0.03 ns hold and -414.7 ns TNS.

.. code-block:: text

   repair_design   157 slew, 77 capacitance and 32 fanout misses: 22 cells resized, 62 buffers in 249 nets
   repair_timing   608 endpoints; after 770 rounds -3.663 ns with 89 left (231 resized, 53 pin swaps),
                   the intra clock gate's enable still worst; buffering it failed (RSZ-0075)
   hold            91 endpoints, 91 buffers, +0.030 ns
   legalization    359 cells new, resized or moved; wires cleared on 793 nets

The first try stopped at ``detailed_route``, whose layer options are
deprecated (DRT-0509); f8f629c takes the layers from ``set_routing_layers``.
In the second try the detailed router's first pass over the whole design
left 4,707 violations, and the session ended during its later passes. The
repair figures above are on the flow's extraction, not sign-off's.

The third try (``make eco NUM_CORES=4`` at 93b3b20, the next session) ran to
the GDS in about 2 h 15 min. Its repair repeated the figures above. The detailed
router went from 1,064 violations in its first pass to 0 after 8 passes; the
antenna check then found 38 nets, one repair round put in diodes, and the
router ended at 0 again, with no antenna violation left in the flow's own
check. The final report's static drop was 2.81% (33.8 mV at the flow's
assumed power).

A whole sign-off run then judged the ECO variant (``signoff run
signoff/mdu.toml -D variant=eco -j 6``, configuration of 99013d1), the kit's
DRC deck included:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 8
     - Run 8 with the ECO stage
   * - slack, setup at slow (func)
     - -7.152 ns, 1,508 endpoints
     - -3.161 ns, 1,083 endpoints (worst ``u_src1`` read, A_DOUT[46])
   * - slack, typical setup and fast hold
     - -1.049 ns at typical (4), -0.048 ns hold at fast (23)
     - pass (41 of 42 items)
   * - antenna
     - 12 nets, worst 315.43
     - pass
   * - electrical, slow
     - 249 slew, 91 capacitance
     - 154 slew (worst 7.644 ns at ``_293215_/B1``), 62 capacitance (SRAM outputs, worst ``u_src1`` A_DOUT[31] 270.5 fF against 64)
   * - clocks
     - 102 clock pins over 150 ps at typical
     - 99 clock pins over 150 ps at typical (worst 493.2 ps)
   * - drc
     - not run with the flow's GDS in that run
     - pass (main rules; extra rules left out, density not checked)
   * - rtl
     - 3 of 6
     - 3 of 6
   * - lock, design, bench, coverage, mutants, structure, equiv, placement, grid, crossings, parasitics, corners, power, lvs, gatesim, exceptions, constrained, sdc, macros, ir
     - pass
     - pass

The worst setup path is now an SRAM read: the read register of
``u_src1``'s bit 46 stands far from its pin, as all of them do in this
placement (run 9 record). Slew and capacitance are left where buffering
failed on the extraction (RSZ-0075), on the loop's output-transpose nets
that leave the channel between ``u_upnb`` and ``u_src1``, and on the SRAM
outputs. The project's own checks on the ECO database (``make project-checks
FLOW_VARIANT=eco``): ``check_ir`` passes (VDD 24.40 mV, VSS 18.00 mV of
32.4 mV at 0.760 W), ``check_pins``, the reset simulation and the scan shift
simulation pass (eight chains of 2,446 flops, no bit wrong), and
``check_clock_tree`` fails as on run 8: 2.928 ns of insertion, SRAM branch
0.852 ns ahead, 13 ports with a register beyond 214 ps.

The own checks' bad cases (``make script-cases`` from the checkout of
f8f629c, on run 8's final database) each failed as they must, 0 wrong:

.. code-block:: text

   check_clock_tree  FAIL SRAM clock offset 0.096 ns is outside 0.9 to 1.3 ns
   check_ir          FAIL VDD drops 109000.00 mV, more than 32.4 mV
   check_pins        FAIL cand_tdata[6] is not beyond cand_tdata[5] (step -0.96 um)
   check_floorplan   FAIL: chain 0 from scan_in[0] ends in a branch or a dead end after 0 ways
   sim_x_reset       X RESET FAIL
   sim_scan_shift    SCAN SHIFT FAIL in 1 chains

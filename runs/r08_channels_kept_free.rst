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

The sign-off configuration used at the end of the run is that of the
checkout at the time (allow and crossing entries of f844986 and ef10a3c,
pending list of the same commit).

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

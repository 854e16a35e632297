Run 9: pin band fences, read registers at their pins
=====================================================

Run 9 is the first layout of the register-naming synthesis (a7e3cdf, now
the option ``SYNTH_REGISTER_NAMES=1``) and tries four flow changes against
run 8, all taken from run 8's sign-off reports:

* The pin bands of the facing channels, and the band under ``u_src0``, are
  exclusive fences for the cells on each macro's signal pins
  (flow/channel_fences.tcl). In run 8 the bands held unrelated logic whose
  wires left by the channel's open end and came back: the intra clock gate's
  enable (426 fF on a ``nand4_1``) and the loop's output transpose
  (409 fF on an ``a221oi_1``) were the worst paths at sign-off.
* Each SRAM read register is put beside its output pin after global
  placement (flow/sram_read_registers.tcl). In run 8 they stood 100 to 400 um
  from their pins, and all 493 read registers missed setup at sign-off
  (worst -3.99 ns on ``u_upnb``).
* Global route is followed by repair of slew, capacitance, setup and hold on
  its parasitics, as in the stock stage.
* The hold margin is 0.08 ns, not 0.03.

It was stopped in global route, since that ended with overflow. The stages
ran in their own worktree: synthesis with the settings of a7e3cdf (the
commits up to 88bce89 do not touch it), the floorplan at 88bce89, and global
placement, the tree and global route at 0b3a25d, which only changes how the
read registers find their rows.

Placement
---------

.. code-block:: text

   synthesis      309,973 cells (register-naming synthesis), 52.24% over the L core
   fences         708, 723, 682, 372 and 341 cells in the five bands
   read registers 493 placed beside their pins, 19 outputs unread
   placement      worst setup slack -2.030 ns, TNS -1075.0 ns
   after the tree -2.371 ns before repair, -0.662 ns after 400 rounds (464 endpoints);
                  4,094 hold buffers

Placed timing was far worse than run 8's -0.644 ns, on new paths in the
loop: ``skid_source``, ``taken_prediction`` and ``taken_source`` (64, 63 and
59 failing endpoints), the row and column passes' difference stages and the
entry flag. The same synthesized netlist was then placed by the same flow
without the fences and without moving the read registers: -1.942 ns and TNS
-995.6 ns. The synthesis, not the fences, costs the 1.3 ns, so it became an
option that is off by default.

Global route
------------

.. code-block:: text

   Metal2          470285        305306           64.92%             1 /  5 / 1290
   Metal3          866652        554324           63.96%            10 /  2 / 489
   Metal4         1155339        400689           34.68%             1 /  6 / 2562
   Metal5         1472018        444346           30.19%            10 /  1 / 284
   Total          3964294       1704665           43.00%            22 / 14 / 4625
   [INFO GRT-0018] Total wirelength: 16018848 um
   worst slack max -14.10, tns max -2633.95 (global-route parasitics, before repair)

Run 8 ended without overflow at 14.38 m of wire. Most of the overflow lies
on the blocked layers over ``u_upnb`` (y 1,845 to 1,965 um) and ``u_src1``
(y 1,605 to 1,665 um), vertical. The nets there run straight across the
macro row from a band to cells that the fence had kept out:

.. code-block:: text

   net19845: u_src1.read_data[52]$_DFF_P_ (729,1699)  tie cell (730,1207)
   net72728: u_src1.u_macro (704,1671)                place72734 (699,1427)
   net19803: u_src1.read_data[14]$_DFF_P_ (247,1695)  tie cell (721,1056)

Every flop has its own tie cell on the reset pin. The ties were not fence
members, so global placement kept them out of the bands, and the moved read
registers left theirs behind. Buffers that repair put on SRAM inputs belong
to no region either, and the legalizer placed them below the row. The fix
(d58b07c) adds each member's tie cells to its fence, moves the ties with the
read registers, and releases the fences after global placement, so that
later repair and legalization may use the bands.

Clock-tree trials
-----------------

Two ideas for the intra clock gate's enable and the insertion delay were
tried on run 8's placed database, through the tree and its SRAM branch:

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean register arrival, slow corner
     - Outcome
   * - run 8 (the tree builder moves each clock gate to its branch point)
     - 2.722 ns
     - kept
   * - clock gates set FIRM at their placed spots
     - 4.298 ns
     - rejected: each gated tree then starts at a leaf of the root tree
   * - ``-sink_clustering_levels 2``
     - 2.775 ns, about 800 more clock buffers
     - rejected

Not checked
-----------

No detailed route, sign-off or own check ran on this run.

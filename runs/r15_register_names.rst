Run 15: register names through synthesis
=========================================

The sign-off ``rtl`` check compares the final netlist with the RTL register
by register, and on the default synthesis it fails 3 of its 6 items. The
register-naming synthesis (``SYNTH_REGISTER_NAMES=1``) passes it, but run 9
put it about 1.3 ns behind run 8 at placement, so it stayed off. Run 15
builds each of its three parts on its own (commit 07d3be4, RTL f67cb02),
judges every synthesized netlist with ``make rtl-synth`` (sign-off ``rtl``
and ``size``, the synthesized database standing in for the final one), and
places the default, the full option and each single part with the default
flow (run 13's) on 3 threads. Placed timing is read with
``make place-report`` and with ``scripts/report_failing_registers.tcl``
(bf91d39), which groups the failing endpoints by register and gives the
worst path into each register that run 9 named.

.. list-table::
   :header-rows: 1

   * - Variant
     - ``SYNTH_REGISTER_NAMES``
     - What it changes
   * - ``base``
     - 0
     - nothing (the default)
   * - ``names_mem``
     - ``memory``
     - register arrays mapped word by word at the read
   * - ``names_init``
     - ``init``
     - flip-flops without reset start at zero
   * - ``names_fsm``
     - ``fsm``
     - ``-nofsm``
   * - ``names_mem_init``
     - ``memory init``
     - both read hooks, state machines recoded
   * - ``names_mem_fsm``
     - ``memory fsm``
     - word-by-word map and ``-nofsm``
   * - ``names_all``
     - 1
     - all three

Netlist against RTL
-------------------

.. list-table::
   :header-rows: 1

   * - Variant
     - Items passed (of 6)
     - Outputs differing
     - Registers differing
     - Macro inputs differing
     - Registers without a partner (RTL, netlist)
     - Check time
   * - ``base``
     - 3
     - 5 of 231
     - 4,734 of 17,887
     - 169 of 2,266
     - 2,009, 1,807
     - 1,578 s
   * - ``names_init``
     - 3
     - 5 of 231
     - 4,583 of 17,890
     - 169 of 2,266
     - 2,006, 1,806
     - 1,264 s
   * - ``names_fsm``
     - 5
     - 0 of 231
     - 2,322 of 19,696
     - 0 of 2,266
     - 87, 618
     - 1,325 s
   * - ``names_mem_init``
     - 3
     - 5 of 231
     - 2,121 of 19,709
     - 169 of 2,266
     - 90, 4
     - 1,153 s
   * - ``names_mem_fsm``
     - 5
     - 0 of 231
     - 211 of 19,770
     - 0 of 2,266
     - 12, 0
     - 1,482 s
   * - ``names_all``
     - 6
     - 0 of 231
     - 0 of 19,773 (27 left to the random runs)
     - 0 of 2,266
     - none
     - 2,527 s


Ports, clocks and resets pass in every variant, so the three failing items
are outputs, registers and macro inputs. Each part mends a different share:

* ``init`` alone mends 151 registers (4,734 to 4,583) and no item. It keeps
  the three flip-flops without reset that only ever load a one
  (``u_loop.u_quant_factor.scale[15]``, ``u_intra.loop_cmd[13]`` and
  ``u_ent_out.half[31]`` are in its netlist and not in the default one).
* ``memory`` pairs the register arrays' words: with ``init`` as well, the
  registers without a partner fall from 2,009 and 1,807 to 90 and 4, and
  2,121 registers still differ.
* ``fsm`` is needed by all three items. In ``names_mem_init`` the comparison
  lists ``u_src_in.state`` as differing, and what still differs lies behind
  it: the source input's slot registers, the candidate input, the
  macroblock header, the 144 address and data inputs of ``u_src0`` and
  ``u_src1`` that the source input writes, and the five ``reg_rdata`` bits.
  The other 25 macro inputs (on ``u_cand0``, ``u_cand1``, ``u_lvl0``,
  ``u_lvl1`` and the upper-row memories) are listed as unmatched until
  ``fsm`` is in. ``u_ent_out.phase``, the other state machine that the pass
  recodes, is proved in every variant.
* ``init`` is still needed by the registers item once the other two are
  in. ``names_mem_fsm`` passes the outputs and the macro inputs but leaves
  211 registers differing (as a7e3cdf found), and the check adds that every
  difference comes through its 12 RTL registers without a partner, among
  them ``u_loop.dequant_scale[15]``.
* ``fsm`` alone mends the outputs and the macro inputs (``names_fsm``
  passes both) and leaves 2,322 registers differing.

So outputs and macro inputs need only ``fsm``, and registers need all three.
Every combination judged that lacks ``fsm`` or ``init`` fails. A combination
without ``memory`` (``fsm`` and ``init``) was not built, but without it
hundreds of flip-flops keep wide-word names that the check cannot pair
(1,807 in ``base``, 1,806 in ``names_init``, 618 in ``names_fsm``). ``SYNTH_REGISTER_NAMES=1`` is
therefore the cheapest setting that passes ``rtl``. The check's own
alternative for the tied flip-flops, listing them as ``[[retimed]]`` in the
sign-off configuration, was not tried, since the ``init`` part costs
nothing measurable at placement.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Flip-flops
     - Cells without buffers and ties
     - Placed WNS, TNS (ns)
     - Failing endpoints
     - Loop: failing, worst, TNS (ns)
     - Run 9's loop paths, worst (ns)
   * - ``base``
     - 310,083
     - 19,568
     - 145,456
     - -1.967, -91.9
     - 316
     - 182, -1.133, -30.8
     - +0.191
   * - ``names_mem``
     - 310,506
     - 19,565
     - not run
     - -1.295, -30.8
     - 185
     - 16, -0.691, -1.6
     - +0.334
   * - ``names_init``
     - 309,891
     - 19,570
     - 145,358
     - -2.013, -101.7
     - 175
     - 9, -0.953, -2.3
     - +0.219
   * - ``names_fsm``
     - 309,811
     - 19,566
     - 145,320
     - -2.572, -129.5
     - 258
     - 25, -2.403, -14.1
     - +0.524
   * - ``names_mem_init``
     - 311,044
     - 19,568
     - 145,906
     - not placed
     -
     -
     -
   * - ``names_mem_fsm``
     - 310,018
     - 19,563
     - 145,425
     - not placed
     -
     -
     -
   * - ``names_all``
     - 309,973
     - 19,566
     - 145,388
     - -1.413, -101.8
     - 420
     - 46, -0.688, -7.6
     - +0.853


Cells and flip-flops are the synthesis report's counts, with ABC's buffers
that the floorplan removes; cells without buffers and ties are the ``size``
check's figure. The loop columns take every endpoint in ``u_loop``, and
run 9's loop paths are the worst of ``skid_source``, ``skid_prediction``,
``taken_source``, ``taken_prediction``, both difference stages and
``entry_valid``.

The default synthesis placed exactly as in run 13 (-1.967 ns, TNS
-91.9 ns), so the flow is the same. The full option placed at -1.413 ns,
0.55 ns better, with TNS 10 ns worse: 193 of its 420 failing endpoints are
edge registers of the intra reference unit, none of which fail in
``base``. Run 9's loop paths pass in every variant, by +0.19 ns
(``taken_prediction`` in ``base``) to +0.85 ns (``names_all``, where
``skid_source`` and ``taken_source`` have +1.16 to +1.29 ns). In every
variant the worst endpoints are the write side of the SRAMs and the
entropy output's level reads, which run 13's held pin band members set:

.. code-block:: text

   base       u_inter.u_mv_pred.upnb_address         -1.967  from u_inter.u_mv_pred.pending[0]
   names_fsm  u_inter.u_mv_pred.upnb_write_data      -2.572  from u_inter.u_mv_pred.pending[0]
              u_loop.u_level_buffer.lvl_write_data   -2.403  from u_loop.u_level_buffer.occupied[1]
   names_mem  u_ctrl.lvl_read_stage                  -1.295  from u_loop.u_level_buffer.lvl_req
   names_all  u_inter.u_mv_pred.upnb_write_data      -1.413  from u_inter.u_mv_pred.pending[0]

``base``, ``names_init`` and ``names_fsm`` have nearly the same loop logic.
``init`` keeps one more flip-flop in the loop
(``u_loop.u_quant_factor.scale[15]``) and two outside it, ``fsm`` recodes
two state machines outside the loop, and otherwise their flip-flop lists
differ only in the names that register merging kept. Yet their
WNS spans -1.967 to -2.572 ns, their TNS -91.9 to -129.5 ns, and the loop's
own worst -0.953 to -2.403 ns. Over all five placements WNS spans 1.28 ns
and TNS a factor of four. A difference of up to about 1.3 ns at WNS
between two such netlists can therefore be placement noise, and run 9's
1.3 ns lies within it. No part shows a cost above that. The ``memory``
part, which renames 4,021 flip-flops (mostly in the loop's four transposes
and its write data), placed best.

State machines
--------------

The FSM pass recodes two state machines, and ``-nofsm`` keeps both in the
RTL's binary code:

.. list-table::
   :header-rows: 1

   * - Register
     - Recoded (``base``, ``names_mem``, ``names_init``)
     - RTL code (``names_fsm``, ``names_all``)
     - Proved by ``rtl`` when recoded
   * - ``u_src_in.state`` (5 states)
     - one-hot, the reset state's bit dropped (4 flip-flops); +2.392, +1.763, +2.187 ns
     - binary (3 flip-flops); +2.256, +2.209 ns
     - no, it differs
   * - ``u_ent_out.phase`` (3 states)
     - one-hot (3 flip-flops); +0.195, -0.048, +0.570 ns
     - binary (2 flip-flops); -0.087, +0.583 ns
     - yes

The slacks are the placed worst paths into each register, and they differ
by no more than the noise above. Neither machine is in the loop, and
neither loses speed in its binary code, so an RTL encoding has nothing to
win back. A one-hot code written out in the RTL was not tried. The FSM pass
finds a state register by its structure, not by its code, so it would
still recode such a register unless the register is kept from the pass.
Only ``u_src_in.state`` needs that, either by ``-nofsm`` or by the
register's ``fsm_encoding = "none"`` attribute, which Yosys's
``fsm_detect`` honours. The RTL was not changed.

Not run
-------

* The first ``rtl`` runs of ``names_fsm`` and ``names_mem_fsm`` were
  stopped when the machine's free memory fell below 2 GB beside another
  sign-off run (each check holds about 9 GB). Their second runs are the
  ones in the table.
* ``names_mem`` was not judged by ``rtl`` or ``size``.
* ``names_mem_init`` and ``names_mem_fsm`` were not placed.
* Each netlist was placed once. Placement gives the same result from the
  same inputs, so the noise was judged across netlists with the same loop
  logic, not by repeating a run.
* Nothing ran after placement (tree, routing, ECO), and ``rtl`` judged the
  synthesized netlists, not final ones.
* A timing estimate at synthesis was tried and dropped. Without wires it is
  set by the slews of ABC's buffer trees (``base`` -43.3 ns, ``names_mem``
  -17.5 ns), and after ``remove_buffers`` and ``repair_design`` without
  placement by the wire-load models (``base`` -54.0 ns).

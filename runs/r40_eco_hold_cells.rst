Run 40: the ECO stage with faster hold cells, on run 39's routed database
========================================================================

Run 40 is the ECO stage of commit 975a68c (``flow/eco_repair.tcl`` and
``flow/eco_sizing.tcl``) on run 39's routed base variant (``make signoff``
of f450ff2), run by hand in run 39's checkout (``/work/wt_run39``) with the
same steps as ``make eco`` but without its first step, since run 39's
extraction of the base variant (``build/signoff/base_parasitics``) was
still in place: the copy of the base results into the ECO variant, the
stage at 10 threads, then ``do-6_report do-gds``. The whole sign-off ran
from that checkout at 4 jobs (``signoff run signoff/mdu.toml -D
variant=eco -j 4 --record``), whose RTL is that of f450ff2, so the ``rtl``
group judges run 39's RTL. The project checks ran there too.

What the stage adds
-------------------

Run 39's sign-off failed setup on 18 endpoints, 13 of them in
``u_inter.u_satd4`` behind up to seven ``sg13g2_dlygate4sd3_1`` hold cells
that the tree stage's hold repair had inserted, and electrical on one such
cell (``hold102114``, 304.7 fF against 300 fF). The stage now takes every
hold delay cell on a path under the setup margin (0.08 ns), and every delay
cell over its capacitance limit, and steps it to a faster cell (``sd3``,
``sd2``, ``sd1``, ``buf_2``, ``buf_4``) while the hold slack through its
output keeps ``ECO_RELAX_HOLD_MARGIN`` (0.05 ns), the setup slack through
it does not fall, and no path through a driver of its input falls under the
setup margin. The old sizing and hold steps follow unchanged.

A first version (commit 33c109e) also gave the west SRAM clock pins over
their slew limit a buffer of their own (``u_src1``, ``u_upnb``,
``u_uprow_chroma`` and ``u_uprow_luma`` moved to a new ``sg13g2_buf_16``
at (470.7, 1998.0) um). Its detailed route left 48 violations after the
first pass, on the two split clock nets and one hold net, and the stage's
reroute with Metal4 closed over the macros raised them to 136 and then 455.
That run was stopped, and the split was taken out (975a68c). The tree
stage now puts the branch's last buffer beside the middle of its macros'
clock pins instead (bc51865, 7d353a3), which takes effect at the next
layout.

.. list-table:: The stage on run 39's database (read extraction, slow corner)
   :header-rows: 1

   * - Step
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
   * - Before the stage (sign-off's extraction of the base variant)
     - -0.749
     - -23.27
     - -0.120
   * - After the 8 port-leaf buffers and the faster hold cells (75 cells on
       setup paths under 0.08 ns, 31 of them stepped; ``hold102114`` to
       ``sg13g2_buf_2``; 46 steps in all)
     - -0.597
     -
     - -0.120
   * - After sizing (227 swaps in 8 rounds) and 57 hold delay cells
     - -0.287
     - -0.599
     - +0.030

Run 39's stage, without the faster hold cells, had ended at -0.393 ns (TNS
-2.71 ns). Four endpoints stayed under zero on the read extraction: the loop
clock gate's enable (-0.29 ns), and ``u_inter.u_satd4.satd`` bits 11, 12
and 9 (-0.15, -0.09 and -0.08 ns). The detailed route closed at 0
violations in five passes (4,198 at the first), and the antenna round left
no net in violation.

Sign-off of the ECO variant
---------------------------

``signoff run signoff/mdu.toml -D variant=eco -j 4 --record`` from run 39's
checkout at 975a68c, which wrote ``runs/signoff.csv``::

   FAIL  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -0.17298 ns, u_est_inter.block_done to u_loop_gate.u_cell/GATE; 6 of 42051 endpoints miss, by 0.6163 ns in all
   FAIL  electrical   13 of 19 items passed
         slew: 4 pins over, worst u_uprow_luma.u_macro/A_CLK 1.078 ns (at most 0.5952) at the slow corner
   FAIL  rtl          3 of 6 items passed
         954 of 20887 registers' next states differ from the RTL, 5 reg_rdata outputs, 35 macro inputs
   OPEN  size         1 of 2 items passed
   OPEN  clocks       14 of 16 items passed
         74 of 20733 clock pins over 150 ps at the typical corner, worst 362.0 ps
   SIGNOFF FAIL mdu (not signed off): 24 passed; failed: rtl, slack, electrical; open: size, clocks

Passed are lock, design, bench, coverage, mutants (the four known
survivors), gatesim (24 of 24), equiv, structure, crossings, placement,
macros, grid, routing, antenna, drc, lvs, parasitics, corners, ir, power
(261.49 mW), sdc, constrained, exceptions and the rate goal (611). Hold is
+0.030 ns at the fast corner.

Setup: the six failing endpoints are the loop clock gate's enable from
``u_est_inter.block_done`` (-0.173 ns, through the level buffer's take
logic into its busy flag), ``u_inter.u_satd4.satd`` bits 11, 12 and 9
(-0.162, -0.075 and -0.073 ns; launch at 2.515 ns, capture at 2.132 ns, a
chain of three ``sg13g2_buf_16`` in front of the capture register), and the
levels-memory word ``lvl_write_data[8]`` from ``issue_select[0]``
(-0.106 ns). The SATD rows that failed in run 39 pass.

Electrical: the capacitance miss is gone. The four west SRAM clock pins
(``u_src1``, ``u_upnb``, ``u_uprow_chroma``, ``u_uprow_luma``) still read
up to 1.078 ns of slew against 0.595 ns: ``sram_clock_west_4``
(``sg13g2_buf_16`` at (471, 1468) um) drives five SRAM clock pins from
y = 1497 to 2325 um, 0.482 pF of wire.

Netlist against RTL: the check judges f450ff2's RTL. Its cause was found in
this session by synthesizing the RTL commits since run 38 and judging each
with ``make rtl-synth`` (sign-off ``rtl`` and ``size`` on the synthesized
netlist):

.. list-table:: ``rtl`` on the synthesized netlist
   :header-rows: 1

   * - RTL
     - Items passed
     - Registers differing
   * - ca06655 (the level buffer in the form that Icarus elaborates)
     - 7 of 7
     - none (28 of 64,934 points on random cycles)
   * - 09a4a2e (issuing buffer and read select from flip-flops)
     - 3 of 6
     - 1,913 of 20,861
   * - 7f5faae (one-hot word number)
     - 3 of 6
     - 1,006 of 20,893
   * - f450ff2 (run 39's RTL)
     - 3 of 6
     - 956 of 20,887
   * - f450ff2 with ``issue_buffer`` decoded from ``issue_select``
     - 7 of 7
     - none (30 of 65,054 points on random cycles)
   * - a12325e (that change, and the busy flag from flip-flops; run 41's synthesis)
     - 7 of 7
     - none (33 of 65,054 points on random cycles)

09a4a2e registered the issuing buffer's index beside its one-hot select,
and the index's low bit has the same next state as ``issue_select[1]``:
synthesis merged the two flip-flops (the netlist keeps ``issue_buffer[1]``
alone), the check paired neither, and the differences spread from there
through the loop. a12325e decodes the index from the select, and also feeds
the level buffer's busy flag from flip-flops, for the clock gate path
above. That RTL is not laid out in run 40.

Project checks on the ECO variant
---------------------------------

``make project-checks FLOW_VARIANT=eco`` in run 39's checkout: the clock
tree check fails, as in run 39: insertion 2.872 ns against 2.7, and 132
ports with a register more than 214 ps from the mean (worst
``ent_tdata[21]``, -0.315 ns). The SRAM clock pins are 0.982 ns ahead of
the register mean (band 0.9 to 1.3 ns). IR (VDD 21.80 mV, VSS 32.10 mV
against 32.4 mV), pins, scan shift (8 chains, 0 of 64 bits wrong each), the
four-state reset simulation, the luma turnaround (61 cycles at three
lanes), the five-lane rate run and the reset domains pass.

The ECO stage's port-register step had read the worst port register at
-0.129 ns after its third round, and found no leaf more than 0.15 ns early.
A probe in the ECO's own set-up (flow SDC, both corners, sign-off's
extraction of the ECO variant; not a project check) reads
``ent_tdata[21]`` at 2.137 ns late against a register mean of 2.473 ns,
-0.320 ns after the stage's derate of 1.05, close to the check's -0.315 ns.
So the step's estimate, made before its buffers are routed and on the
pre-stage extraction, is not borne out once the variant is routed and
extracted again; it does not re-measure after routing.

``make script-cases FLOW_VARIANT=eco``: each of the 13 cases fails its check
as it must, with the miss that it plants (0 wrong). ``make handoff
FLOW_VARIANT=eco``: GDS, LEF, netlist, SPEF, each mode's SDC and the slow and
fast Liberty models, each model written in a session of its own, and
``check-handoff`` passes (both modes stand alone with no ideal latency;
815 arcs in each model, none on test pins, the three reset arcs as in the
functional mode).

Run 41
------

Run 41, the layout of a12325e, has its own record (``r41_level_buffer_layout.rst``).

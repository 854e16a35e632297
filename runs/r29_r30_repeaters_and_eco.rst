Runs 29 and 30: clock wire repeaters, and the ECO stage on sign-off's extraction
===============================================================================

Run 29: repeaters on long clock wires
-------------------------------------

Run 29 is the flow of c5ca8bd (run 27's tree stage plus a buffer every
400 um on each clock wire that reached a load farther than that from its
driver) from run 25's placement, on 8 threads, from 01:17 to 02:58 on
2026-12-23, in a second checkout's build folder. Then the project's clock
tree check and ``signoff run signoff/mdu.toml -D variant=base -j 4 --only
slack,clocks,electrical``. The other groups were not run on it.

The cause it aimed at: on run 27's final database, read with sign-off's
slow-corner extraction, 48 clock nets reached a load over 300 um from their
driver and 25 over 800 um (up to 1,093 um), most from the tree's last
branching level to a leaf buffer; the worst clock slews (0.55 to 0.72 ns at
the slow corner) sat behind them (scratch probe of the clock nets, not kept
in the project).

- Tree stage: 313 repeaters on 181 clock nets; register mean 2.762 ns on
  the estimate (run 25: 2.681); 65 port leaves with delay buffers (run 25:
  90); -0.253 ns after repair; 1,564 hold cells.
- Global route: -2.41 ns and TNS -728.2 ns before repair (run 25: -1.78 and
  -501.4), -0.59 ns and TNS -126.71 ns after it; hold -0.92 ns on the
  estimate at the upper-row SRAMs' inputs after repair; no overflow.
- Detailed route: 44,871, 12,395, 10,433, 166 and 0 violations; antenna
  rounds of 325 and 4 violations (474 diodes); 0 violations.

Own clock tree check (extraction, slow corner):

.. code-block:: text

   clk insertion over 19509 registers: mean 2.494 ns, max 3.341 ns (late)
   FAIL clk insertion 3.341 ns is over 2.7 ns
   SRAM clock pins: mean 1.178 ns against the register mean 2.375 ns, so 1.197 ns early (band 0.9 to 1.3 ns)
   clk ports: 457, with 525 port registers, worst -0.261 ns from the mean at u_inter.u_cand_in.in_data[53]$_DFFE_PP_/CLK (cand_tdata[53])
   FAIL port register more than 0.214 ns from the mean: 4 ports (cand_tdata[53], cand_tuser[59], [63], [8])

Sign-off groups:

.. code-block:: text

   FAIL  electrical  17 of 19: u_uprow_luma.u_macro/A_CLK 0.3944 ns, u_uprow_chroma.u_macro/A_CLK 0.386 ns
                     (at most 0.38) at the fast corner, both modes
   OPEN  slack       setup -1.2214 ns, u_intra.u_ref.uprow_chroma_write$_DFF_PN0_/Q to
                     u_uprow_chroma.u_macro/A_WEN; 82 of 39719 endpoints, 17.95 ns in all; hold +0.050 ns
   OPEN  clocks      309.88 ps (at most 150), u_src1.read_data[38]$_DFF_P_/CLK; 74 of 19567 pins over

Reading: the repeaters lowered the worst clock slew (310 ps against 551)
and the count over the limit (74 against 92), but they were added after the
tree builder had balanced the tree, so the branches that got them moved by
a buffer's delay less the wire that they saved: the latest register went
from 2.789 to 3.341 ns and four port registers left the 214 ps window. The
worst setup path is not in the tree itself: the write enable of
u_uprow_chroma carries ten delay cells (about 6.2 ns), put there by hold
repair, most of them at global route, where the estimate showed hold misses
of up to 1.73 ns at the upper-row SRAMs' address and enable pins that the
extraction does not show (hold passes at sign-off). Why the estimate read
those SRAM inputs so differently from run 27 was not found. The repeaters
were taken out again (b11f5e4). A repair of the clock slews has to go into
the tree's own balancing, or be limited to the few nets whose loads break
the limit.

Run 30: the ECO stage on run 27, on sign-off's extraction
---------------------------------------------------------

Run 30 is the ECO stage of 3c5f12d on run 27's routed database, on 4
threads, from 01:25 to 02:45, with sign-off's slow and fast extraction of
run 27 read by corner (from run 27's sign-off folder, in place of the
stage's own parasitics run), then ``signoff run signoff/mdu.toml -D
variant=eco -j 4 --only slack,clocks,electrical``.

- On the read extraction: setup -0.648 ns (32 endpoints) and hold -0.019
  ns before; 103 cell swaps in six rounds and 4 delay cells after, setup
  +0.054 ns and hold +0.031 ns.
- 64 cells new, resized or moved; wires cleared on 142 nets.
- Incremental detailed route: 1,591, 114, 75 and 0 violations; one antenna
  round of 2 nets (3 diodes), then 65, 2, 2 and 0 violations; 0 antenna
  violations.

Sign-off groups:

.. code-block:: text

   PASS  electrical  19 of 19
   OPEN  slack       setup -0.003784 ns, u_intra.chosen_operation[2]$_SDFFCE_PP0P_/Q to
                     u_intra.output_difference[42]$_DFFE_PP_/D; 1 of 39719 endpoints; hold +0.026 ns
   OPEN  clocks      551.01 ps (at most 150), u_uprow_chroma.read_data[38]$_DFF_P_/CLK; 92 of 19567 pins over

Reading: sizing on sign-off's own extraction closed 31 of the 32 setup
endpoints and both hold misses, and the incremental route closed clean for
the first time since run 8. The one endpoint left runs through _377656_,
swapped from inv_2 to inv_16 for another path, which loaded its own driver
(place92337, 196 fF). The sizing now keeps every path through a swapped
cell's input drivers above the margin, and the setup margin is 0.08 ns
(79aa8a7); on run 27's extraction that gives +0.086 ns with 131 swaps,
before rerouting. The clock slews are as in run 27: the stage does not
touch the tree.

Run 31: the ECO stage of 79aa8a7 on run 27, by make eco
--------------------------------------------------------

``make eco NUM_CORES=8`` of 79aa8a7 on run 27's routed database, from 03:25
to 04:09, in the second checkout. Its first step, sign-off's parasitics
group alone, took 17 minutes, and the extraction that it wrote gave the
same slack before repair as run 27's sign-off folder had (-0.6479 ns,
TNS -7.3859 ns, hold -0.0192 ns).

- On the read extraction: 131 swaps and 4 delay cells; setup +0.086 ns and
  hold +0.031 ns after repair; 79 cells new, resized or moved, wires
  cleared on 175 nets.
- Incremental detailed route: 1,845, 184, 123, 14, 10, 10 and 10
  violations, the last ten Metal4 shorts of two rerouted nets (net83263,
  net83264) against the supply pins of u_cand1, inside the macro's outline.
- Antenna round: 4 nets, 16 diodes; its detailed route then stopped with
  DRT-0352 (input route guides are congested). No database was written.

Reading: the Metal4 obstructions over the macros hold only during the
stage's own global route; the detailed route may still leave the guides,
and run 30 had simply not met it. The stage now reroutes the nets that the
detailed route leaves in violation, with the macros closed again for their
global route, up to two rounds, and closes them for the antenna repair's
global route as well (15273d0). That change has not yet been run on its
own; the clean build of run 32 runs it.

Run 30: the whole sign-off in one invocation
--------------------------------------------

``signoff run signoff/mdu.toml -D variant=eco -j 6 --record --out
build/signoff/r30_full``, in the second checkout at 79aa8a7 (the
configuration, constraints and limits are those of 3c5f12d), from 04:18 to
05:16 on 2026-12-23, beside run 32's flow. It is the first single
invocation since run 17 in which every group judged the design; it wrote
``runs/signoff.csv``. Its verdict and the lines that are not plain passes:

.. code-block:: text

   PASS  lock, design, bench, structure, antenna, crossings, coverage, equiv, grid, power,
         placement, drc, gatesim, ir, parasitics, electrical, corners, macros, mutants,
         exceptions, constrained, sdc, lvs, rtl, routing, goals
   OPEN  size     1.4539e+05 cells (at most 99000), buffers and ties aside; 66000 planned
   OPEN  slack    setup -0.003784 ns at slow in func, u_intra.chosen_operation[2]$_SDFFCE_PP0P_/Q to
                  u_intra.output_difference[42]$_DFFE_PP_/D; 1 of 39719 endpoints; hold +0.026 ns
   OPEN  clocks   551.01 ps (at most 150), u_uprow_chroma.read_data[38]$_DFF_P_/CLK; 92 of 19567 pins over
   N/A   frozen, rebuilt, levels, faults, record
   figures: power_mw=240.79 setup_slack_ns=-0.003784 hold_slack_ns=0.025976 wire_length_um=1.1205e+07
   SIGNOFF OPEN mdu (not signed off): 26 passed; open: size, slack, clocks

The rtl group again rests 28 of 61,552 compare points on 20,000 random
cycles (``u_inter.u_satd4.satd`` bits), as in run 25, and mutants leaves the
four known survivors.

Project checks on run 30 (``make project-checks FLOW_VARIANT=eco``, 79aa8a7):

.. code-block:: text

   check_clock_tree: clk insertion over 19509 registers: mean 2.269 ns, max 2.788 ns (late)
   check_clock_tree: FAIL clk insertion 2.788 ns is over 2.7 ns
   check_clock_tree: SRAM clock pins: mean 1.157 ns against the register mean 2.161 ns, so 1.004 ns early (band 0.9 to 1.3 ns)
   check_clock_tree: clk ports: 457, with 525 port registers, worst -0.169 ns from the mean at u_src_in.entry_data[1][2]$_DFFE_PP_/CLK (src_tdata[2])
   check_ir: VDD worst drop 26.10 mV of 32.4 mV (2.42% of 1.08 V), power 7.09e-01 W
   check_ir: VSS worst drop 19.20 mV of 32.4 mV (1.78% of 1.08 V), power 7.09e-01 W
   check_ir: PASS
   check_pins: PASS
   X RESET PASS
   SCAN SHIFT PASS
   project checks: 1 failed

Run 32: make signoff from an empty build folder
------------------------------------------------

``make signoff NUM_CORES=12`` in a third checkout whose build folder began
empty. Its first invocation (3c5f12d, from 01:24) built synthesis and
placement; the placed database is byte for byte run 25's (same MD5), so
placement repeats at 12 threads. It was stopped in detailed routing at
03:21, since it carried run 29's repeaters. The second invocation (b0da1af
for the flow, 15273d0 for the ECO stage, from 03:36 to about 07:35) rebuilt
from the tree stage to the GDS, ran ``make eco`` (sign-off's parasitics
group, then the ECO stage), the whole sign-off at 6 jobs with ``--record``
(its own checkout's ``runs/signoff.csv``, not copied here) and the project
checks. It is the first run of ``make signoff`` through all of its steps.

- Base variant: the same figures as run 27 at every stage that was
  compared (global route -2.34 ns before repair and -0.55 ns after; detailed
  route 45,224, 12,573, 10,423, 178, 2 and 0 violations; -0.6479 ns on
  sign-off's extraction before the ECO stage).
- ECO stage: 131 swaps and 4 delay cells, as run 31; the detailed route
  left run 31's 10 Metal4 shorts, the two reroutes of 15273d0 made them 20
  and 28, and after the antenna round (4 nets, 16 diodes) 36 violations on
  the same two nets remained.

.. code-block:: text

   FAIL  routing   4 of 6: rules/Short/Metal4: 4 (VDD and net83264 at 2556.960 955.020 um,
                   VSS and net83263 at 2614.320 975.290 um, ...); shorts: 2
   FAIL  lvs       11 of 12: 2 shorts, VDD with net83264, VSS with net83263
   FAIL  slack     nothing fails under the pending row mdu:slack: remove the row
   OPEN  size      1.4539e+05 cells (at most 99000)
   OPEN  clocks    540.78 ps (at most 150), u_uprow_chroma.read_data[38]$_DFF_P_/CLK; 92 of 19567 pins over
   PASS  the other 24 groups, drc among them
   figures: setup_slack_ns=0.088927 hold_slack_ns=0.027036 power_mw=240.79
   SIGNOFF FAIL mdu (not signed off): 24 passed; failed: routing, lvs, slack; open: size, clocks

Reading: ``make signoff`` runs through; setup and hold both close on this
database (+0.089 and +0.027 ns), and what fails is the two shorted nets
across u_cand1 that the ECO stage's route could not mend. The project
checks: the clock tree check reads insertion 2.790 ns (fails, as in run
30); IR, pins, the reset simulation and the scan shift pass ("project
checks: 1 failed").

Run 33
------

A second round of the ECO stage on run 30 with sign-off's extraction of
run 30, started at 05:36 and stopped at 05:50 before its route, to make
room for run 34. It decided nothing.

Run 34: the ECO stage of db21881 on run 27
-------------------------------------------

The ECO stage of db21881 (sizing leaves out cells whose nets reach across
an SRAM) on run 27's routed database, with run 27's sign-off extraction,
on 6 threads, from 05:51 to 06:58, then ``signoff run signoff/mdu.toml -D
variant=eco -j 3 --only slack,electrical,clocks,antenna,routing``.

- Sizing: 125 swaps and 4 delay cells; +0.086 ns and hold +0.031 ns on the
  read extraction; 80 cells new, resized or moved, wires cleared on 179
  nets.
- Detailed route: 1,774, 178, 111 and 0 violations; antenna round of 3
  nets (8 diodes), then 103, 13, 8 and 0 violations; the stage's own
  antenna check then still found 1 net.

.. code-block:: text

   PASS  slack       (its only miss: nothing fails under the pending row mdu:slack)
   PASS  electrical  19 of 19
   FAIL  antenna     1 net: u_uprow_luma.read_data[17] on Metal3 at _401789_/A1 (ratio 249.10, at most 200.00)
   OPEN  clocks      540.7 ps (at most 150), u_uprow_chroma.read_data[38]$_DFF_P_/CLK; 92 of 19567 pins over
   PASS  routing     6 of 6
   figures: setup_slack_ns=0.071826 hold_slack_ns=0.031276 wire_length_um=1.1206e+07
   SIGNOFF FAIL mdu (not signed off): 2 passed; failed: antenna, slack (the pending row); open: clocks

Reading: leaving the nets across SRAMs alone let the route close at 0
violations, and setup and hold pass at sign-off. The stage ran one antenna
round, which left one net over the ratio; it now runs up to three while
its check finds one (73abb14), which has not yet been run.

Run 35: the ECO stage of 73abb14 on run 27
-------------------------------------------

As run 34, with up to three antenna rounds, on 6 threads, from 07:14 to
08:28. Sizing and the first route repeat run 34 (125 swaps; 1,774, 178,
111 and 0 violations). Antenna round 1: 3 nets, then 103, 13, 8 and 0
violations; round 2: 1 net, then 68, 2, 1 and 0 violations; the stage's
check then found none. ``signoff run signoff/mdu.toml -D variant=eco
--only antenna``: PASS, 1 of 1. The other groups were not run on it, for
lack of time in the session; its routing and slack are expected near run
34's but were not judged.

Run 35's whole sign-off
~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-23, from 10:37 to 11:20, every group judged run 35's eco
variant in one invocation, from a checkout of 0780a4e (whose flow files are
those of 73abb14): ``signoff run signoff/mdu.toml -D variant=eco -j 6
--record --out build/signoff/mdu``, 43 minutes, which wrote
``runs/signoff.csv``. Then ``make project-checks FLOW_VARIANT=eco``, 9
minutes.

.. code-block:: text

   OPEN  size         1 of 2 items passed (1.4539e+05 cells, at most 99000)
   PASS  antenna      1 of 1
   PASS  lvs          12 of 12
   PASS  electrical   19 of 19
   PASS  slack        42 of 42 (setup +0.071826 ns, hold +0.031276 ns at the fast corner)
   OPEN  clocks       14 of 16: 540.67 ps (at most 150), u_uprow_chroma.read_data[38]$_DFF_P_/CLK; 92 of 19567 pins over
   PASS  ir           2 of 2 (VDD 0.14167 %, VSS 0.13808 %)
   PASS  drc          3 of 3
   PASS  routing      6 of 6
   SIGNOFF OPEN mdu (not signed off): 27 passed; open: size, clocks;
     not applicable: frozen, rebuilt, levels, faults, record

   check_clock_tree: clk insertion over 19509 registers: mean 2.267 ns, max 2.789 ns (late)
   check_clock_tree: FAIL clk insertion 2.789 ns is over 2.7 ns
   check_clock_tree: SRAM clock pins ... 1.001 ns early (band 0.9 to 1.3 ns)
   check_clock_tree: clk ports: 457, with 525 port registers, worst -0.167 ns from the mean
   check_ir: VDD worst drop 26.10 mV of 32.4 mV; VSS worst drop 19.20 mV of 32.4 mV
   check_pins, sim_x_reset, sim_scan_shift (8 chains, 0 of 64 bits wrong each): pass
   project checks: 1 failed

Reading: this is the first whole sign-off in which setup, hold, routing,
lvs, drc and antenna all pass together. What stays open is the cell count
and the clock tree (92 register clock pins over the slew limit, and
insertion 2.789 ns against 2.7 in the project's check).

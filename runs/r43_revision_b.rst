Run 43: revision B on run 41's final database
==============================================

Run 43 is the first run of revision B's script: ``make revb-pins`` and then
``make eco FLOW_VARIANT=revb_pins ECO_VARIANT=revb ECO_CLOCK_BUFFERS=0``
(what ``make revb`` runs), on run 41's ECO variant, revision A's final
database in this session. The pin stage ran at 8 threads from a checkout
of 7ff28f8, the ECO stage at 12 threads from 6e609c6 (the same revision B
files).

Pin stage
---------

The stage moves the 194 candidate pins, in revision A's order, to the
notch's vertical inner edge, from y = 1370.88 to 1533.00 um at x = 1818.72
um (Metal3, 0.84 um apart), clears the wires of their nets, routes them
again, and repairs antennas.

Its first two versions failed in the detailed route:

.. list-table::
   :header-rows: 1

   * - Version
     - Detailed route
     - Cause
   * - 0a3b1db (fillers kept, incremental global route)
     - 21,731 violations after the first pass (14,528 Metal4 shorts) on run
       40's database; stopped
     - see below
   * - 2fa4cd2 (fillers out, the notch closed on Metal1 to Metal5)
     - 25,366 after the first pass, 14,735, 6,109 and 5,883 after the next
       three; stopped
     - the candidate nets kept their old guides
   * - 7ff28f8 (a global route of the unrouted nets)
     - 1,162 violations after the first pass, 0 after the fourth
     - the version that stands

A control run of the same stage that cleared and rerouted the candidate
nets to their old pins had 27 violations at the point of the first pass
where the moved pins had 8,838, and almost every violation of the moved
version lay between candidate nets, most of them within 15 um of the inside
corner. A global-route
probe on the same database showed the cause: the incremental global route
reported ``rerouting 0 nets``, since the pins moved before it started and
the wires were cleared after it, so the detailed route took the candidate
nets' old guides, which end at the horizontal edge. A plain global route
routes only the nets without wires (192 here, 97,747 um) and keeps every
other net's guides. The notch obstructions did not change the count
(25,366 with and without them); they stay, since the routers take the die's
bounding box.

With it, the detailed route closed at 0 violations after four passes.
Check_antennas then found 102 candidate nets over the ratio, the long new
wires into the input cells' gates, and two antenna rounds inserted 126 and
1 diodes, each round's detailed route closing at 0 (1,666 and 110
violations after their first passes). The stage changed 127 cells (the
diodes) and moved none. The candidate nets now take 97,747 um of global
route, and the block's wire 11,950,889 um against run 41's 11,896,655.

The routed revision B, with the candidate pins on the vertical edge just
above the inside corner, is in ``doc/routed_run43_revb.png`` (``make
final-picture FLOW_VARIANT=revb``).

Repair stage
------------

The first ``make eco`` stopped before the stage, since the pin stage's
variant had no ``6_final.sdc`` (the stock target copies it from a
``5_route.sdc`` that a variant starting from a routed database lacks;
f656680 copies the stage's own SDC). The stage was then run with the same
steps by hand on the extraction that the first attempt had made.

On sign-off's extraction of the pin stage's database, with revision B's
budgets, the stage read setup +0.066 ns and hold +0.029 ns before any
repair, so the candidate pins' move and the tighter candidate and entropy
budgets cost no endpoint its slack. It stepped one hold delay cell on a
path under the 0.08 ns margin to a faster cell, made 9 swaps and put one
hold delay cell, and added no clock buffer::

   ECO: clock tree kept, no clock buffer added
   ECO: 9 cell swaps, 1 hold delay cells
   ECO: after repair, on the read extraction
   worst slack max 0.0802
   worst slack min 0.0337
   ECO: 6 cells new, resized or moved; wires cleared on 10 nets
   ECO: no net left in violation after the detailed route

Its detailed route closed at 0 after three passes (21 and 12 before), with
no antenna violation. With the pin stage's 127 diodes, revision B adds,
resizes or moves 133 cells of revision A's final database by the stages'
own counts, against at most 500.

Sign-off
--------

The whole sign-off of revision B could not end before this record was
committed, so the groups that take longest to start were run alone first:
``signoff run signoff/mdu_revb.toml --only
timing,layout,decks,equiv,structure,crossings,frozen -j 8`` from the
checkout of 6e609c6. The lock, design, bench, coverage, mutants, gatesim
and rtl checks were not run on revision B; revision B's netlist differs
from run 41's, on which they passed, by its diodes and its 6 ECO cells::

   PASS  frozen       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   OPEN  electrical   13 of 19 items passed
         slew/func/slow_1p08V_125C: 1 pins over; worst u_src0.u_macro/A_CLK 0.7678 ns (at most 0.5952)
   OPEN  clocks       14 of 16 items passed
   PASS  equiv, structure, crossings, placement, antenna, parasitics,
         corners, grid, power, exceptions, constrained, sdc, macros, lvs,
         drc, ir

   PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL mdu_revb (not signed off): 19 passed; open: clocks, electrical

.. list-table:: Sign-off figures of revision B
   :header-rows: 1

   * - Figure
     - Run 43 (revision B)
     - Run 41 (revision A)
   * - setup, slow corner
     - +0.081 ns
     - +0.081 ns
   * - hold, fast corner
     - +0.034 ns
     - +0.029 ns
   * - cells added, resized, moved (``frozen``)
     - 1, 5, 3
     -
   * - nets rerouted (``frozen``)
     - 616
     -
   * - power (workload)
     - 259.99 mW
     - 259.95 mW
   * - wire
     - 11,950,954 um
     - 11,896,744 um

The ``frozen`` figures leave out the 127 antenna diodes, which the stages'
own counts include (133 cells). The goal that bounds the changed cells to
500 was not evaluated, since goals were not in the groups run; by either
count revision B is well inside it.

So revision B meets setup and hold with its tighter budgets at every
corner in both modes, keeps revision A's ports, logic, clock tree and
outline (``frozen``), and fails only where revision A fails: the one SRAM
clock pin and the register clock slew, both on revision A's tree, which
revision B may not change. The project's own checks on the variant
``revb``: ``check-pins`` passes with the candidates on the vertical edge
(194 pins, ``cand_tdata[0]`` 10.08 um from the corner, no reversal, widest
step 0.84 um), and ``check-clock-tree`` fails as on revision A (insertion
2.787 ns, ``cand_tdata[34]`` at -0.313 ns and ``cand_tuser[48]`` at
-0.218 ns). IR and scan shift were not run on revision B.

``make handoff FLOW_VARIANT=revb`` (checkout of 6e609c6) wrote revision B's
GDS, LEF, netlist, SPEF, both modes' SDC and the slow and fast models, and
``check-handoff`` passes: the functional SDC stands alone with candidates at
3.71 ns and entropy at 3.57 ns, and each model has 815 arcs, none on test
pins.

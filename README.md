# Trombonex-MD: AVS+ macroblock mode-decision unit

Trombonex-MD is the mode-decision unit of a single-channel 1080i25 AVS+
broadcast encoder (broadcast profile, 4:2:0, 8-bit). For each macroblock it
weighs the best of five luma and four chroma 8x8 intra modes against up to
eight inter candidates from motion estimation, by SATD plus λ times estimated
2D-VLC bits, and sends the chosen mode, vectors and run-level pairs to the
entropy coder and the chosen reconstruction to deblocking. It is one flat block
on IHP SG13G2 at 140 MHz, with nine single-port SRAMs, in an L-shaped outline
whose northeast corner belongs to motion estimation.

![Routed layout of run 41 (eco variant, made by make final-picture FLOW_VARIANT=eco)](doc/routed_run41.png)

**Latest layout (run 41, `runs/r41_level_buffer_layout.rst`).** Run 41 is
`make signoff NUM_CORES=10` of a12325e, whose ECO stage was run again from
its first step on the kept routed base after a session change. It lays out
the level buffer change that mends the rtl miss of runs 39 and 40, and the
tree stage's SRAM branch ending at the middle of each column. The whole
sign-off of its ECO variant (from the checkout of f9f5e6e, which wrote
`runs/signoff.csv`): **SIGNOFF FAIL, 26 groups pass; failed is electrical
on one pin; size and clocks are open.** Setup (+0.081 ns), hold (+0.029 ns
at the fast corner), rtl (7 of 7, 32 of 65,054 points on random cycles),
routing, antenna, drc, lvs, ir and power (259.95 mW) pass. Electrical fails
on `u_src0.u_macro/A_CLK` alone (0.768 ns of slew against 0.595 ns), the
last of the west SRAM column's clock pins. The project's checks fail the
clock tree (insertion 2.788 ns against 2.7, two candidate port registers
beyond 214 ps, worst -0.312 ns) and IR (VSS 65.60 mV against 32.4 mV on one
rail end east of `u_src0`, under two `sg13g2_buf_16` clock cells, at the
timer's default activity); pins, scan shift, the four-state reset
simulation, turnaround, the five-lane rate run and the reset domains pass.
Revision A is therefore not signed off. With the pending rows of this
commit, where the electrical miss is now listed after three attempts, the
same results would read SIGNOFF OPEN. Its hand-off views were written from
this variant (`make handoff FLOW_VARIANT=eco`).

**Run 42 (stopped).** The ECO stage with a buffer beside the one SRAM pin
over its slew limit (5fa76d9, variant `eco2`) routed that clock net across
the SRAMs' Metal4 supply pins and left 44 shorts. It was the third missed
attempt at the west SRAM clock slew, so the miss is listed in
`signoff/pending` with run 41's figure, and the step is off by default
(`ECO_SRAM_CLOCK_BUFFERS`).

**Revision B (run 43, `runs/r43_revision_b.rst`).** Its script ran on
run 41's ECO variant. `make revb-pins` moved the 194 candidate pins to the
notch's vertical inner edge in revision A's order and routed their nets
again (0 violations, two antenna rounds, 127 diodes, no cell moved), and
the ECO stage on it, with the clock tree kept, read setup +0.066 ns and hold
+0.029 ns with revision B's budgets before repair and changed 6 cells. Sign-off
groups run on it (`--only timing,layout,decks,equiv,structure,crossings,frozen`,
checkout of 6e609c6): frozen (ports, logic, clock tree, outline), slack
(42 of 42), drc, lvs, antenna, ir and the rest pass; electrical and clocks
are open on revision A's tree, as in revision A. Routing passes (6 of 6); the verdict of these groups is SIGNOFF PARTIAL, 19 passed. Setup reads +0.081 ns and hold +0.034 ns, and sign-off's `frozen` figures count 1 cell added, 5 resized and 3 moved against revision A's final database (the 127 antenna diodes are not counted), with 616 nets rerouted. The function
group, rtl and gatesim were not run on revision B. Its hand-off views
(`make handoff FLOW_VARIANT=revb`) pass `check-handoff`.

**Runs 39 and 40 (f450ff2), the layouts before.** Run 40, the ECO stage of
975a68c on run 39's database: SIGNOFF FAIL, 24 groups pass; slack (setup
-0.173 ns on 6 endpoints), electrical (four west SRAM clock pins at
1.078 ns) and rtl (954 registers) failed. The rtl miss came from 09a4a2e,
whose registered issuing index synthesis merged with `issue_select[1]`
(found by `make rtl-synth` on each RTL commit since run 38; a12325e mends
it).

**Run 38 (671dc62), the previous layout.** SIGNOFF FAIL, 25 groups pass;
slack (setup -1.104 ns on 575 endpoints, hold -0.107 ns) and antenna (3 nets)
failed, and its ECO stage stopped in its antenna round on GRT-0232.

**The previous layout, run 35 (RTL f67cb02, before the mends).** Run 35 is
the ECO stage of 73abb14 on run 27's routed database. Every sign-off group
judged it from a checkout of 0780a4e: SIGNOFF OPEN, 27 groups pass, open
size (145,390 cells) and clocks (92 register clock pins over the 150 ps slew
limit, worst 540.7 ps). Setup (+0.072 ns), hold (+0.031 ns), routing, drc,
lvs, antenna, electrical and IR passed, and the project's checks failed only
insertion (2.789 ns against 2.7).

**Earlier runs of the same flow.** Run 32 is the first `make signoff`
through all of its steps, from a build folder that began empty; its base
variant repeats run 27 at every stage compared, and its placement repeats
run 25's byte for byte. Its ECO variant (the stage of 15273d0) shorted two
rerouted nets to `u_cand1`'s Metal4 supply pins (SIGNOFF FAIL on routing
and lvs); the stage has since left out cells whose nets reach across an
SRAM (run 34) and runs up to three antenna rounds (run 35). Run 30 (the
stage of 3c5f12d) left setup -0.0038 ns on one endpoint. Two attempts at
the clock slew lost elsewhere: run 26's leaf split (18 pins over, but
insertion 2.913 ns and setup -1.335 ns) and run 29's repeaters on long
clock wires (74 pins over, insertion 3.341 ns, setup -1.221 ns). The third,
run 36 (`runs/r36_leaf_buffers.rst`, picture in `doc/routed_run36.png`),
moved the leaf buffers that the tree builder had pushed to a macro's edge
back to their registers: 11 pins over (worst 263.8 ps), but insertion
2.964 ns, one port register 0.216 ns early, the west SRAM branch's clock
pins over their slew limit and setup -0.043 ns (SIGNOFF FAIL, 25 groups
pass). That change is kept behind `CTS_LEAF_MOVE`, off by default, so the
head flow repeats run 35.

**State: not signed off.** The RTL was frozen at commit a31a67e, and eight
changes have been made since: four for placed path groups that runs
reported, the skip rule and the dense-residual rate for failing bench
runs, the pipelining of run 39 and the level buffer change of a12325e (listed in `doc/plan.rst` under RTL freeze). Figures below name
their run, and simulation figures their commit; the run table
(`runs/runs.rst`) gives each run's RTL and flow commits. Runs 24 and 25 are
the first routed runs with the SRAM clock latency fix of run 17 (e48341d)
(setup -0.846 ns, against run 17's -2.382 ns); run 27's -0.648 ns is the
best routed setup without the ECO stage, and runs 32, 34 and 35 meet setup
and hold on their ECO variants.
`runs/signoff.csv` and the sign-off figures of run 41 come from the
checkout of f9f5e6e (RTL and flow files of a12325e), those of run 40 from run 39's
checkout at 975a68c (RTL f450ff2), those of run 39 from the checkout of f450ff2, those of run 38 from 671dc62, those of run 35 from the
checkout of 0780a4e (flow files of 73abb14), those of run 36 from 6c9d6f9,
those of run 32 from 15273d0,
those of run 34 from db21881, and those of run 30 from
the checkout of 79aa8a7 (run 30's database was made by the ECO stage of
3c5f12d), those of run 29 from c5ca8bd, those of run 25 from 7f4f896,
those of run 26 from 4d11ac1, those of run 27 from 655464e, and those of
run 17 from ad628b0; the documents and
pending rows are those of the commit that adds them. The design is about
4.4 times its planned size.

## Targets and measured results

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Clock, slow corner with 5% OCV | 140 MHz (7.142 ns), setup uncertainty 214 ps | run 25: -0.291 ns after the tree and its repair, -1.78 ns at global route before repair and -0.56 ns after it; routed: see the sign-off rows | runs 24 and 25 records | open |
| Placed timing of the present RTL | within about 5% of the period (-0.36 ns) | -1.199 ns in run 17 (register-naming synthesis); -0.644 ns in run 8 and -0.642 ns in run 12 (both f67cb02); best -0.567 ns at 61c24de (trial placement) | runs 7, 8, 12 and 17 records | open |
| Rate with eight candidates | one macroblock per 640 cycles at any QP and content | 611 cycles a macroblock in the workload's slowest picture (P, source and candidates all noise at QP 0), worst interval between reconstruction packets 679 (picture 3); the other pictures 521 (P, QP 22 to 36), 542 (B, QP 0 to 63), 606 and 587 (P and B, noise at QP 0 to 12) and 509 (candidates that each beat the last). All-noise rows at QP 0, P and symmetric B: 610.4 at three lanes, 613.1 at five. With five lanes the workload gives 614. All-noise rows of 60 macroblocks at QP 43 to 56: 580.8 to 583.7. Single macroblocks take up to 679 cycles at three lanes (657 in random P and B rows) and 652 at five; only the average is specified | bench `+test=workload` and `+test=dense` on `noise_p` and `noise_b_symmetric`, RTL of f450ff2 (the specification's Rate section has every row; at a12325e the workload gives 611 and 679 again, and five lanes 613.1); five lanes in `make check-rate-five-lanes`, in CI and the project checks; the QP 43 to 56 rows were written by hand with the generator's dense-picture function and are not in the bench | met in RTL simulation at three and five lanes |
| Luma turnaround | 56 cycles (5 lanes), 66 (3 lanes) | 53 at 5 lanes, 61 at 3, every luma block of the intra search's unit testbench, its loop stand-in set to the 37 cycles that the loop's testbench measures | `make check-turnaround`, in CI and `make signoff`, RTL of 671dc62 | met in RTL simulation |
| Size | about 33,000 cells; sign-off ceiling 99,000 synthesized | 151,888 cells without buffers and ties in run 39 (f450ff2); 145,390 cells without buffers and ties (3 lanes, register-naming synthesis) | sign-off `size`, run 17 | open, above the ceiling |
| Starting utilization | 52% | 54.46% in run 39 (f450ff2); 54.36% of the frozen L core without buffers in run 38 (RTL 671dc62), whose skip and rate changes added 4.4% of synthesized area; 52.25% in run 17, 52.01% when the outline was frozen (run 5) | `make check-floorplan`, run 38 | open (pending row `floorplan_utilization`), outline kept frozen |
| Outline | L, northeast notch of about 40% of the width and 45% of the height | 3031.20 x 2472.12 um, notch 1212.48 x 1111.32 um (40.0%, 45.0%) | runs 5 to 8 | shape met, size open |
| Routing | Metal1 to Metal5, no violation | run 41: sign-off `routing` 6 of 6, `drc` 3 of 3 and `lvs` 12 of 12 on the ECO variant (its route 0 violations at the fourth pass, one antenna round); run 35: 0 violations after the ECO stage's two antenna rounds, sign-off `routing` 6 of 6, `drc` 3 of 3 and `lvs` 12 of 12; run 30: the ECO stage's incremental route closed at 0 violations after one antenna round (3 diodes); run 34 likewise (0 violations after one antenna round; sign-off `routing` 6 of 6); run 32 (ECO stage of 15273d0): 4 Metal4 shorts of two nets across `u_cand1` with its supply pins, so sign-off `routing` and `lvs` fail; run 31 stopped on the same shorts. The base flow: global route 0 overflow, detailed route 0 violations after two antenna rounds in runs 24 to 29 and 32 | sign-off, run 41; sign-off `routing` 6 of 6, runs 25, 30, 34 and 35; 4 of 6, run 32 | met in runs 30, 34, 35 and 41 |
| Antennas | no violation | run 41: none (sign-off `antenna` passes). run 39: none (sign-off `antenna` passes, no net left after four detailed-route rounds and the ECO round). Run 35: none after the ECO stage's two antenna rounds; run 34: 1 net over the ratio after one round (`u_uprow_luma.read_data[17]`, 249 against 200); runs 30 and 32: none (532 diodes after two rounds in run 27, 3 and 16 more in the ECO stages) | sign-off `antenna`, runs 25, 30, 32, 34 and 35 | met in runs 35, 39 and 41 |
| Setup and hold, both modes, slow, typical and fast corners | no negative slack | run 41 (make signoff of a12325e, ECO variant): setup +0.081 ns, hold +0.029 ns at the fast corner, sign-off `slack` 42 of 42; run 40 (ECO stage of 975a68c on run 39's database, RTL f450ff2): setup -0.173 ns on 6 endpoints (loop clock gate enable, three `u_inter.u_satd4.satd` bits, one levels-memory word), hold met; run 39 (f450ff2, ECO variant): setup -0.379 ns on 18 endpoints, hold +0.030 ns. Met in run 35 (ECO stage of 73abb14 on run 27; sign-off `slack` 42 of 42, setup +0.072 ns, hold +0.031 ns), run 34 (ECO stage of db21881 on run 27; sign-off `slack` passes, setup +0.072 ns, hold +0.031 ns) and in run 32 (make signoff, setup +0.089 ns, hold +0.027 ns). Run 30: setup -0.0038 ns on 1 of 39,719 endpoints, hold +0.026 ns. Run 27 without the ECO stage: setup -0.648 ns (32 endpoints), hold -0.019 ns (2 scan-input endpoints). Run 29: -1.221 ns. Run 25: -0.846 ns | sign-off `slack`, run 41; sign-off `slack`, runs 25, 27, 29, 30, 32, 34 and 35 | met in run 41; failed in runs 39 and 40 |
| Slew, capacitance, fanout | Liberty and SDC limits | run 41: one SRAM clock pin, `u_src0.u_macro/A_CLK`, at 0.768 ns against 0.595 ns (the west branch ending at the middle of the column; run 42 gave the pin its own buffer and its route failed); run 40: the same 4 west SRAM clock pins at 1.078 ns, and no capacitance miss. Run 39: 4 SRAM clock pins of the west branch over their slew limit (1.078 ns against 0.595 at the slow corner) and one hold cell at 304.7 fF against 300, so sign-off `electrical` fails. Runs 27 and 30: none over. Run 29: the upper-row SRAM clock pins at 0.394 and 0.386 ns against 0.38 at the fast corner. Run 25: the same pins at 0.493 and 0.489 ns against 0.476 at the typical corner. Run 26: 0.749 ns there and five clock drivers over the fanout of 8 | sign-off `electrical`, run 41; sign-off `electrical`, runs 25 to 30 | failed in run 41 (one pin; listed in `signoff/pending` after three attempts); met in runs 27 and 30 |
| Clock slew and port-register skew | sign-off's clock limits | run 41: 99 register clock pins over 150 ps, worst 728.7 ps (`u_uprow_chroma.read_data[38]`), port-register skew passes; port-register skew passes; register clock pins over the 150 ps slew limit at the typical corner: 92 in runs 27, 30, 32 and 35 (worst 540.7 ps in runs 32 and 35, 551.0 ps in runs 27 and 30, `u_uprow_chroma.read_data[38]`); 11 in run 36 (worst 263.8 ps, with the flow's `CTS_LEAF_MOVE` = 1, which lost insertion, SRAM clock slew and setup), 74 in run 29 (worst 309.9 ps), 118 in run 25, 18 in run 26 | sign-off `clocks`, run 41; sign-off `clocks`, runs 25 to 36 | open |
| Static IR drop | 3% per rail (32.4 mV at 1.08 V) | run 41: sign-off `ir` passes; own check VDD 17.80 mV, VSS 65.60 mV on one rail end east of `u_src0` (x 885 to 906 um, y 1527.12 um, two `sg13g2_buf_16` clock cells on it, fed from its east end only). run 39: sign-off `ir` passes; VDD 21.80 mV and VSS 32.10 mV at 0.660 W (own check, 0.3 mV inside the limit on VSS). Runs 30 and 35: sign-off `ir` passes (ideal supplies on the TopMetal1 pins); VDD 26.10 mV and VSS 19.20 mV at 0.709 W (own check), as in run 25 | sign-off `ir` and `scripts/check_ir.tcl`, runs 25, 30 and 35 | failed in run 41 by the own check (pending row `ir_drop`); sign-off `ir` passes |
| Gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 runs pass | sign-off `gatesim`, runs 25, 30 and 41 | met |
| Power | the workload on the final netlist with its parasitics | 259.95 mW in run 41; 240.79 mW (sign-off `power` 4 of 4, run 30); 242.20 mW in run 17 | runs 41, 30 and 17 | met |
| LVS | every pin and port on its net | 12 of 12 items | sign-off `lvs`, runs 25 and 30 | met |
| DRC | the kit's deck, clean | 0 markers in the main deck (3 of 3 items); the extra rules are left out, as at a release of over 10,000 cells, and density is not checked (no metal fill) | sign-off `drc`, runs 25 and 30 | met |
| Netlist against RTL | final netlist equal to the RTL | passes on run 41's final netlist (RTL a12325e, 7 of 7 items, 32 of 65,054 compare points on 20,000 random cycles, not a proof); fails on the final netlists of runs 39 and 40 (957 and 954 register next states differ; `equiv` and `gatesim` pass); cause found in this RTL: synthesis merged the level buffer's registered issuing index bit with `issue_select[1]` (09a4a2e); f450ff2 with the index decoded passes on its synthesized netlist (`make rtl-synth`, 7 of 7), and a12325e has the change (its synthesized netlist in run 41 passes too, 7 of 7), not yet laid out; passes on run 30's final netlist (7 of 7 items), 28 of 61,552 compare points resting on 20,000 random cycles, not a proof (`u_inter.u_satd4.satd` bits), as in run 25 | sign-off `rtl`, run 41; sign-off `rtl`, runs 25 and 30 | met in run 41, 32 points by simulation; failed in runs 39 and 40 |
| Equivalence, synthesized to final netlist | proved | 6 of 6 items | sign-off `equiv`, runs 25 and 30 | met |
| Structure and crossings | every latch, constant, unread input and crossing listed with its scheme | structure 7 of 7, crossings 9 of 9 (no chain end on a synchronizer's first stage) | sign-off `structure`, `crossings`, runs 25 and 30 | met |
| Constraints | budgets, exceptions with reasons, nothing unconstrained | `sdc` 21 of 21, `constrained` 19 of 19, `exceptions` 3 of 3 | sign-off, runs 25 and 30 | met |
| Placement, macros, grid, parasitics, corners, routing | sign-off's layout and timing set-up checks | all pass (placement 3 of 3, macros 15 of 15, grid 7 of 7, parasitics 3 of 3, corners 12 of 12, routing 6 of 6) | sign-off, runs 25 and 30 | met |
| Pins, scan chains | by interface on their edges; eight chains | all pins on their edges in order; a pattern passes through every chain of the final netlist | `scripts/check_pins.tcl`, `scripts/sim_scan_shift.sh`, run 25 | met |
| Clock insertion | at most 2.7 ns | at the slow corner on the extraction: 2.788 ns in run 41, 2.872 ns in runs 39 and 40; max 2.789 ns in runs 27 and 35, 2.788 ns in run 30, 2.964 ns in run 36, at upper-row SRAM read registers behind a leaf buffer about 840 um from its driver; 2.662 ns in runs 24 and 25; 2.913 ns in run 26, 3.341 ns in run 29 | `scripts/check_clock_tree.tcl`, runs 25 to 36 | open (met in run 25) |
| SRAM clock branch | about 1.1 ns ahead of the mean register arrival (R8) | on the extraction, against the script's band of 0.9 to 1.3 ns: 1.001 ns in run 35, 1.004 ns in run 30, 1.003 ns in run 27, 1.000 ns in runs 24 and 25, 1.197 ns in run 29; run 26 0.854 ns | `scripts/check_clock_tree.tcl`, runs 25 to 30 | met |
| Port registers | within 214 ps of the mean arrival (R9) | run 41: two beyond, `cand_tdata[34]` at -0.312 ns and `cand_tuser[48]` at -0.216 ns; run 40: 132 ports beyond (worst `ent_tdata[21]`, -0.315 ns); the ECO stage's estimate before its buffers were routed read -0.129 ns, and a probe of the routed variant in the stage's own set-up reads -0.320 ns; run 39: 132 ports beyond on the final report's extraction (worst `ent_tdata[21]`, -0.311 ns); run 35: all within, worst -0.167 ns (`src_tdata[2]`); run 30 -0.169 ns; run 27 -0.168 ns; run 29: four beyond (worst +0.247 ns); run 25: 21 candidate data ports 0.311 to 0.316 ns late | `scripts/check_clock_tree.tcl`, runs 25 to 35 | failed in runs 39 to 41 (project check; two ports in run 41); met in runs 26, 27, 30 and 35 |
| No unknown control output after reset | four-state simulation | none unknown in 1,106 samples | `scripts/sim_x_reset.sh` in Icarus, RTL of f450ff2 and again of a12325e (it could not elaborate the level buffer from 671dc62 to 59a0302) | met |
| Hand-off views | GDS, abstract and timing model of each revision | revision A: GDS, abstract LEF, Liberty models for the slow and fast corners, each written in a session of its own, netlist, SPEF, each mode's SDC; `make check-handoff` passes on run 41, as on run 40 (both modes stand alone with propagated clocks and no ideal latency, models in the functional mode: 815 arcs, none on test pins); not checked against a top level; revision B (run 43): the same views, its functional SDC with candidates at 3.71 ns and entropy at 3.57 ns, `make check-handoff` passes (815 arcs in each model, none on test pins) | `make handoff FLOW_VARIANT=eco`, runs 40 and 41 (the latter from the checkout of 7ff28f8); `make handoff FLOW_VARIANT=revb`, run 43 (checkout of 6e609c6) | made and checked by the project's own check for both revisions; neither revision signed off |
| Revision B | candidates 3.71 ns on the notch's vertical edge, entropy 3.57 ns, at most 500 cells changed | run 43 on run 41's ECO variant: pins moved in order; sign-off `frozen` 4 of 4 with 1 cell added, 5 resized and 3 moved (127 antenna diodes besides); setup +0.081 ns and hold +0.034 ns with its budgets (`slack` 42 of 42); routing, drc and lvs pass; electrical and clocks open as in revision A | `make revb` and sign-off groups, run 43 | not signed off (whole sign-off not run) |
| Sign-off function group | lock, design, bench, coverage, mutants, faults | all pass: coverage 98.3% of lines and 96.1% of branches, mutants 28 of 30 and 18 of 20 with the four known survivors (see Open items), faults 1 of 1 | `.ci/run` of eaf4177 from a clean clone (its function step, 662 s; lock is not applicable outside the project's folder) and `signoff run --only lock,design,bench,coverage,mutants` in the project's folder on the files that eaf4177 commits (lock 2 of 2, the same figures); RTL a12325e | met |

## Open items

- **Size.** The transform loop maps to about 77,000 cells and 10,300
  flip-flops after the column feed, which added an input and an output
  transpose, and the intra search to about 23,700. `INTRA_LANES` moves the
  total by about 1,200 cells. The die that this needs (3 mm wide) sets the
  clock insertion and the wire lengths that the timing misses come from.
- **Setup at the slow corner.** Met on the ECO variant in runs 32, 34 and 35
  (run 36: -0.043 ns, from a base 0.16 ns worse).
  Run 30 (the first version of the stage, on run 27): -0.0038 ns on one
  endpoint, `u_intra.output_difference[42]`, whose path runs through a cell
  that the stage swapped for another path; run 27 without the stage:
  -0.648 ns on 32 endpoints. The ECO stage now times on
  sign-off's own extraction and sizes cells of the same function, with hold
  delay cells (`flow/eco_sizing.tcl`): OpenROAD's repair_timing crashed on
  the read extraction, and on the global routes' estimate it had 727
  failing endpoints to work on against sign-off's 49 (run 28). Since run 30
  it keeps every path through a swapped cell's input drivers above a 0.08 ns
  margin; that version (run 31) reached +0.086 ns before rerouting, but its
  route left 10 Metal4 shorts over `u_cand1` and stopped in the antenna
  round. Rerouting those nets did not mend them (run 32); leaving out cells
  whose nets reach across an SRAM did (run 34), and a second antenna
  round cleared its one antenna net (run 35). The history that led there: in run 8, after the ECO stage the worst paths are SRAM
  reads, whose registers the placer left 100 to 400 um from the macros'
  outputs, and loop nets that leave the channel between `u_upnb` and
  `u_src1` by its open end, on which the ECO stage's buffering failed
  (RSZ-0075). Runs 9 to 14 attack both: each read register is put beside its
  pin, and the pin bands beside facing macros are fences for the macros' own
  cells during global placement. Run 11 showed that the fences hold their
  members but keep no other cell out (5,735 others in the bands), and that
  loop logic there, with its fanin across `u_cand1`, gave nets of over 300 fF
  round the macro row and -11.19 ns on the global routes, which repair there
  did not mend (-14.43 ns on a fresh route of the repaired database). Run 12
  packs the members at the pin edge and blocks the rest of each band during
  global placement: placed -0.642 ns, and on the global routes -4.28 ns
  before repair and -1.94 ns after it, with no overflow, the best global
  route then. Run 13 places every member at its pin, holds it there and blocks
  the whole band for the placer: the placed report reads worse (-1.967 ns,
  before any repair, on the write-side members' fanin), but global route
  ends at -0.56 ns, TNS -158 ns and hold +0.08 ns after repair, with no
  overflow, the first run since run 8 near enough to route. Run 14
  (`PIN_BAND_HOLD=read`) holds only the read registers: -0.426 ns after the
  tree, but 29 overflow and -4.07 ns on the global routes before repair, and
  -1.043 ns after setup repair there (run 13: -0.556 ns), so run 13's flow
  stays the default. Run 13 was then routed clean, but its routed setup
  (-3.33 ns on the final report's extraction, -4.27 ns at sign-off) fell far
  below its global route's -0.56 ns. On the same routes the flow's estimate
  reads -0.66 ns: the platform's layer table gives Metal5 0.0857 fF/um,
  where the extraction has about 0.18, and nets mostly on Metal5 were
  estimated at about half their capacitance (`make rc-correlation`, run 13
  record). The worst routed paths are the inter unit's clock-gate enable,
  whose cone spans about 1,000 um to the gate by the clock root, and long
  nets on single-drive cells. `flow/layer_rc.tcl` now sets the fitted
  capacitance, scaled by corner as sign-off scales it, for global route and
  the ECO stage: run 16 redid run 13's global route with it and ended at
  -1.18 ns after 200 rounds of repair (not routed). Run 13's ECO stage did not
  finish: its resizer had no source of parasitics for the nets it changed
  (EST-0027), so it could not buffer (RSZ-0075), and its incremental route
  left 44 shorts over SRAMs and stopped in the antenna repair (GRT-0232).
  The placed target (-0.36 ns) has now been missed by more than three
  well-founded attempts; the best is -0.567 ns (61c24de), and the limit is
  the loop's long arithmetic paths, the read registers' outputs, which the
  placed report counts before any repair, and since run 12 the loop clock
  gate's enable against the gate's early clock.
- **Clock tree.** Runs 24 and 25 pass insertion (2.662 ns) and the SRAM
  lead (1.000 ns) on the extraction. The tree builder leaves branch and
  leaf nets of 400 to 1,100 um: on run 27, 48 clock nets reach a load over
  300 um from their driver, most from the tree's last branching level to a
  leaf buffer, and the worst clock slews sit behind them.
  Two attempts at the slew limit have missed it, each losing elsewhere: run
  26 split far registers off such nets (18 pins over, but five drivers over
  the fanout of 8, insertion 2.913 ns, setup -1.335 ns); run 29 put a buffer every 400 um on
  each long clock wire after the tree was built (74 pins over, worst 310
  ps, but insertion 3.341 ns, setup -1.221 ns and four port registers
  beyond 214 ps, since the tree was no longer balanced). Run 27, which kept
  only run 26's candidate data correction, passes the ports and the SRAM
  lead with 92 pins over and insertion 2.789 ns, at upper-row SRAM read
  registers whose leaf buffer hangs about 840 um from its driver. The best
  slew figure is
  run 26's 18 pins; what limits it is that the long wires come from the
  tree builder's own topology, so a repair has to go into its balancing
  (its buffer distance, now 600 um for insertion's sake, or a tree of the
  project's own), not after it (runs 26, 27 and 29 records). The third
  attempt, run 36, found where most slew misses came from: the builder
  moves a leaf buffer that lands on a macro to the macro's nearer edge, so
  leaves of registers in the channels above `u_src1` stood below `u_src0`,
  170 to 350 um away. Moving them back (`CTS_LEAF_MOVE` = 1) left 11 pins
  over (worst 263.8 ps), but the reach moved to the leaves' input wires:
  insertion 2.964 ns, one port register 0.216 ns early, the west SRAM
  branch's clock pins over their slew limit, setup -0.043 ns. Three
  attempts have missed, so slew and insertion stay pending with run 35's
  figures; the next step is to move the leaves and buffer their input
  nets, and to split the west SRAM branch's last net (five SRAMs over
  861 um on one buffer), judged on the tree and the routed extraction
  together (run 36 record).
- **Netlist against RTL.** The register-naming synthesis
  (`SYNTH_REGISTER_NAMES=1`, `flow/synth_registers.tcl`) lets the
  comparison pair every register; on run 25's final netlist 28 compare
  points rest on random cycles rather than a proof (`u_inter.u_satd4.satd`
  bits).
- **`make signoff` end to end.** It builds the base variant, runs the ECO
  stage (first sign-off's parasitics group, for its extraction), signs off
  the ECO variant with `--record` at 6 jobs and runs the own checks. It has
  run through once. Run 32 is `make signoff NUM_CORES=12` in a
  build folder that began empty: its first invocation (3c5f12d) built
  synthesis and placement, the same placement as run 25 to the byte, and
  was stopped in detailed routing once run 29 showed the repeaters worse;
  its second (b0da1af, ECO stage of 15273d0) rebuilt from the tree stage
  to the GDS, repeating run 27, ran the ECO stage, which met run 31's
  Metal4 shorts, the whole sign-off (SIGNOFF FAIL on routing and lvs from
  those shorts, with setup and hold met) and the project checks. So the
  target runs through; its result is not yet clean. A whole sign-off at -j 12 needs more
  than the machine's 47 GB (run 25); at -j 6 beside a 12-thread flow it
  held (run 30, 58 minutes). Run 35's whole sign-off at -j 6 took 43
  minutes on an otherwise idle machine.
- **Antennas under a stricter deck.** The closing manual's stricter copy
  of the kit's antenna deck, which counts no diode, was run once as a
  probe on run 35's GDS (38 minutes, not a project check): it flags seven
  gate areas on three nets (the inputs of `place93672` and `_299487_`, and
  `u_lvl1`'s data inputs 15 and 16 inside the macro), each on every metal
  from Metal3 or Metal4 up. The deck's ratio figures were not read out, so
  whether they stay under the manual's 220 is not known; sign-off's
  `antenna` group passes on the same GDS.

- **DRC extra rules.** The kit's extra rules are left out, as a release
  leaves them out for a block of over 10,000 cells; two of their seven parts
  had not ended after 3 h 34 min on run 6's GDS. Density is not checked,
  since the block carries no metal fill.
- **Entropy holds outside the release bench.** `+test=entropy_hold` holds
  `ent_tready` low alone for 1,500 to 4,000 cycles, starting 1 to 8 beats
  before the end of every third packet of `noise_p`, so that a decided
  macroblock waits behind the packet on the port while the next one writes
  its levels. It is the only run that fails when the queued packet's held
  flag marks the wrong levels memory (`tests/cases/faults/ent_busy_queued_memory.patch`,
  a `[[fault]]` of `signoff/mdu.toml`, which the faults group plants and which
  the run catches at its third hold); the twelve runs of `design.json` pass
  with that fault (`tb/run_bench.sh` on a patched copy of eaf4177). Sign-off takes at most twelve runs from `design.json`, so
  this one is an `[[extra_bench]]`: it counts for coverage and mutants, and not
  at a release.
- **Surviving mutants.** The draw on the present RTL (a12325e, in the
  `.ci/run` of eaf4177, 492 s at `-j 8`) catches 28 of 30 over all modules
  and 18 of 20 in control logic, and leaves four survivors, the same four
  as on f67cb02.
  `make formal` now passes, its nine checks giving their expected verdicts in
  898 s, and three of the survivors have a proof there, each with a variant
  that fails:
  - The input transpose's early shift register without its reset
    (`tests/formal/input_transpose_reset`) is proved to change nothing that
    the loop reads, but only one bit wide and only in the cycles where a
    column is valid, with the step to the ports argued from the loop's code.
  - The inverted test enable of the inter unit's clock gate
    (`tests/formal/inter_clock_gate`) is proved to change no output of the
    unit in any cycle. The gates are turned into clock enables (`formalff
    -declockgate`), and k-induction over one cycle with Yices proves the
    output comparisons together with helper invariants that hold the two
    copies' registers equal, or equal while their data is valid (353 to 432 s
    in three runs). The source read data is taken to return two cycles after
    its grant, as the macroblock control gives it. The former PDR proof with
    the gates as clocks did not end within 1,200 s, and PDR on the declocked
    miter without the invariants did not end within 1,500 s.
  - The intra search's wait for the upper modes, set early
    (`tests/formal/intra_upper_wait`), is proved to change no start of the
    first luma block. For the vector predictor and the intra search behind
    their gates, with the macroblock control's start and the decision unit's
    rule as the only constraints, PDR shows that the upper modes are known
    whenever the upper references are ready (145 to 416 s in five runs). They
    become known at least one cycle before the references can be ready.

  The spare-column plane flag held at 0 has neither a test that kills it nor a
  proof. It matters only when the spare holds Cr column 7, which needs the
  loop's entry to close just as Cr column 5 is offered. The entry closes only
  before a block's first column, at a block's first quantizer row when no
  level buffer is free, and when the write queue is full. A copy of the
  testbench with probes (not committed) traced the `workload` and `intra_few`
  runs: in all 291 macroblocks, Cr column 0 enters 2 cycles after Cb's first
  quantizer row, and no row is stored while Cr's columns enter. The same copy
  was run 800 times, each run stopped by cycle 7,000, with random low windows
  of 3 to 3,000 cycles on `rec_tready` and `ent_tready` over six tests: the
  spare took 301 columns, each of them luma block 1 column 2. A proof would
  need the transform loop (about 77,000 cells) in its cone.
- **Tool behaviour.** Icarus 13's `$isunknown` of a concatenation of nets
  reports known values as unknown, so the reset simulation tests a reduction
  XOR instead. Yosys's reading of a variable-offset part-select write, written
  back as Verilog, simulated differently from the source in Verilator, so the
  RTL avoids the form. Verilator 5.046 miscounts a counter incremented inside
  nested loops with delays in an initial block, so the 2D-VLC ROM check is a
  clocked process.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mdu.sv` is the top |
| `tb/` | the self-checking testbench (`mdu_tb.sv`) and its run script |
| `model/` | the Python reference model, the standard's tables, and the generators of the test vectors and the 2D-VLC ROM |
| `tests/cases/` | test vectors written by `model/gen_cases.py` |
| `tests/unit/` | unit testbenches of each RTL unit |
| `tests/formal/` | formal proofs about surviving mutants, each with a wrong variant that must fail |
| `constraints/` | SDC by mode: `mdu_func.sdc`, `mdu_shift.sdc`, and `mdu_flow.sdc` for the flow |
| `flow/` | ORFS configuration and the floorplan, scan, grid and stage hooks |
| `scripts/` | the floorplan and scan target check, flow checks, reports, CI steps |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification (`plan.rst`), interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs, on the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS signs a revision off), OpenROAD-flow-scripts
with the ihp-sg13g2 platform in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog
13 (for the reset and scan simulations), KLayout, SymbiYosys with Yices (for
`make formal`), and Python 3.11.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the model's
self-checks, the luma turnaround check (`make check-turnaround`), the reset
domain check (`make check-reset-domains`), the rate at five intra lanes
(`make check-rate-five-lanes`), `signoff run signoff/mdu.toml
--only lock,design,bench,coverage,mutants,faults`, the flow through global placement
with its checks, detailed placement, the floorplan and scan target check, and
`signoff run --early` on the placed database, and ends with a line of passed
and failed steps. A miss that `signoff/pending` lists stands as open in the
floorplan check, as in sign-off. The last run of `.ci/run` reported here,
from a clean clone of eaf4177 with an empty `HOME`, passed all 10 steps in
5,553 s: 662 s for the sign-off function step (faults included) and 4,351 s
for the flow through global placement, against about 40 minutes for that
step in the run of f9f5e6e (4,198 s in all); the cause of the difference was
not looked into. CI thus takes well over the 20 minutes aimed at, because
of the flow through placement at the design's present size. `make script-cases` runs each own check on its
bad case, which it must fail (run 40's results are in its record: 13 of 13).

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs the twelve runs of `design.json` (sign-off allows at most twelve) and the extra run `+test=entropy_hold` of `signoff/mdu.toml` |
| `make model` | the reference model's self-checks |
| `make cases` | writes the test vectors again from the model |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/mdu` |
| `make place-report` | placed timing at the slow corner and the layout picture |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff-function` | sign-off's function group on the RTL |
| `make early` | sign-off's early checks on the placed database |
| `make rtl-synth` | sign-off's `rtl` and `size` checks on the synthesized netlist of `FLOW_VARIANT`, in `build/signoff/rtl_VARIANT` |
| `make cts`, `make route`, `make finish` | clock tree, routing, fill and the GDS |
| `make project-checks` | the project's own checks: clock tree, IR drop against 32.4 mV, pins and scan shift on the routed database, four-state reset simulation, luma turnaround, five-lane rate and reset domains on the RTL |
| `make check-turnaround` | the loop's latency from its testbench, then the intra search's unit testbench at five and three lanes with that latency, which fails on a luma turnaround above 56 or 66 cycles (about 1 minute) |
| `make check-rate-five-lanes` | the bench built with `INTRA_LANES` = 5 on the all-noise P and symmetric-B rows at QP 0, which fails above 640 cycles a macroblock |
| `make check-reset-domains` | `scripts/check_reset_domains.py` on the RTL of `design.json`, which fails on a flip-flop cleared asynchronously by the other clock domain's reset |
| `make final-picture` | the routed layout picture |
| `make rc-correlation` | wire capacitance of the routed database, extracted against the flow's global-route estimate, with a fit for each layer (`scripts/rc_correlation.py`) |
| `make formal` | the formal proofs of `tests/formal/` and their wrong variants (about 15 minutes; not in CI) |
| `make script-cases` | each own check on its bad case from `tests/cases/`, which it must fail |
| `make eco` | timing repair on the routed database of `FLOW_VARIANT` (default `base`) as the variant `ECO_VARIANT` (default `eco`), timed on sign-off's own extraction, with its final report and GDS |
| `make revb-pins` | revision B's pin stage on revision A's final database (variant `eco`): the candidate pins moved to the notch's vertical inner edge and their nets routed again, as the variant `revb_pins` |
| `make revb` | the pin stage, then the ECO stage on it as the variant `revb` with the clock tree kept (`ECO_CLOCK_BUFFERS=0`) |
| `make signoff-revb` | the whole sign-off of revision B (`signoff/mdu_revb.toml`) and the own checks on the variant `revb` |
| `make handoff FLOW_VARIANT=eco` (or `revb`) | the hand-off views in `build/mdu/handoff/eco` (or `revb`): GDS, abstract LEF, netlist, SPEF, a standalone SDC for each mode with propagated clocks, and Liberty models for the slow and the fast corner written from the functional one, each corner in a session of its own; `make check-handoff` then reads them alone |
| `make signoff` | the flow from a clean checkout to the GDS, the ECO stage and revision B, then the whole sign-off and the own checks of both revisions |

`build/` is not committed. Every result rebuilds from the committed files.

# Trombonex-MD: AVS+ macroblock mode-decision unit

Trombonex-MD is the mode-decision unit of a single-channel 1080i25 AVS+
broadcast encoder (broadcast profile, 4:2:0, 8-bit). For each macroblock it
weighs the best of five luma and four chroma 8x8 intra modes against up to
eight inter candidates from motion estimation, by SATD plus λ times estimated
2D-VLC bits, and sends the chosen mode, vectors and run-level pairs to the
entropy coder and the chosen reconstruction to deblocking. It is one flat block
on IHP SG13G2 at 140 MHz, with nine single-port SRAMs, in an L-shaped outline
whose northeast corner belongs to motion estimation.

![Routed layout of run 13](doc/routed_run13.png)

**State: not signed off.** The RTL was frozen at commit a31a67e, and four
changes have been made since, each for a placed path group that a run
reported (listed in `doc/plan.rst` under RTL freeze). Two routed databases
of revision A have been judged by a whole sign-off run in both modes and all
three corners, the kit's DRC deck included. Run 8 (RTL f67cb02, flow of
5d21196) after the ECO stage (`make eco`, `flow/eco_repair.tcl`) is still
the best for setup, at -3.161 ns at the slow corner; its build folder was
lost with a machine. Run 13 (RTL f67cb02, flow of ec9b779, whose route
stages are the present flow's) routed clean and was judged without the ECO
stage, which stopped in its antenna repair: setup -4.269 ns, hold -0.071 ns
at the fast corner, 13 nets over the antenna ratio and one scan chain end on
a synchronizer's first stage. That run ended SIGNOFF FAIL: 22 checks pass,
crossings and antenna failed (now pending rows), and size, rtl, slack,
clocks and electrical are open. Run 13 also showed why routed
setup lies so far below the global route's: the platform's layer table gives
Metal5 half the capacitance that extraction finds, so every repair before
the final report under-sized the long nets. The flow now uses a table fitted
to the extraction (run 16, judged at global route only). That table, the
scan stitch fix (32295f0) and the register-naming synthesis as the default
(2f54784, run 15) await the next full run. The design is about 4.4 times its
planned size. `make signoff` has not run end to end in one invocation.
Figures below name their run, and simulation figures their commit; the run
table (`runs/runs.rst`) gives each run's RTL and flow commits.

## Targets and measured results

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Clock, slow corner with 5% OCV | 140 MHz (7.142 ns), setup uncertainty 214 ps | placed WNS -0.644 ns, TNS -15.7 ns (ideal clocks); -0.484 ns after the tree and 400 rounds of setup repair; routed: see the sign-off rows | run 8 | open |
| Placed timing of the present RTL | within about 5% of the period (-0.36 ns) | -0.644 ns in run 8 and -0.642 ns in run 12 (both f67cb02); best -0.567 ns at 61c24de (trial placement) | runs 7, 8 and 12 records | open |
| Rate with eight candidates | one macroblock per 640 cycles | 557 cycles on average, worst macroblock 807 | bench `+test=workload`, f67cb02 | met in RTL simulation |
| Luma turnaround | 56 cycles (5 lanes), 66 (3 lanes) | 53 at 5 lanes, 61 at 3 | unit testbenches of the intra search and loop, f67cb02 | met in RTL simulation |
| Size | about 33,000 cells; sign-off ceiling 99,000 synthesized | 145,460 cells without buffers and ties (3 lanes) | sign-off `size`, run 8 | open, above the ceiling |
| Starting utilization | 52% | 52.85% over the frozen L core (runs 7 and 8) | floorplan log | outline frozen at 52.01% (run 5) |
| Outline | L, northeast notch of about 40% of the width and 45% of the height | 3031.20 x 2472.12 um, notch 1212.48 x 1111.32 um (40.0%, 45.0%) | runs 5 to 8 | shape met, size open |
| Routing | Metal1 to Metal5, no violation | global route 0 overflow; detailed route 0 violations, also after run 8's ECO stage and after run 13's antenna repair; run 13's ECO stage left 44 shorts and did not finish | runs 8 and 13 | met on runs 8 and 13 |
| Antennas | no violation | none after run 8's ECO stage, which cleared the 12 nets that run 8 left; 13 nets in run 13 without it (worst ratio 363.52 against 200) | sign-off `antenna`, run 8 with the ECO stage, run 13 | open in run 13 |
| Setup and hold, both modes, slow, typical and fast corners | no negative slack | run 8 with the ECO stage: setup -3.161 ns in func at the slow corner (1,083 endpoints), worst on an SRAM read; typical setup +0.940 ns; hold +0.011 ns at the fast corner. Run 13: setup -4.269 ns (1,103 endpoints), worst the inter clock-gate enable; hold -0.071 ns at the fast corner (15 endpoints) | sign-off `slack`, run 8 with the ECO stage, run 13 | open |
| Slew, capacitance, fanout | Liberty and SDC limits | run 8 with the ECO stage: 154 pins over the slew limit and 62 over the capacitance limit (SRAM outputs) at the slow corner. Run 13: 123 and 101, and 8 gated scan_out ports without a buffer | sign-off `electrical`, run 8 with the ECO stage, run 13 | open |
| Clock slew and port-register skew | sign-off's clock limits | port-register skew passes; 99 clock pins over the 150 ps slew limit at the typical corner (worst 493.2 ps) in run 8 with the ECO stage, 109 (worst 452.0 ps) in run 13 | sign-off `clocks`, run 8 with the ECO stage, run 13 | open |
| Static IR drop | 3% per rail (32.4 mV at 1.08 V) | 0.23% at the workload's power (sign-off); VDD 24.40 mV and VSS 18.00 mV at 0.760 W (own check), run 8 with the ECO stage. Run 13: 0.21% (sign-off); VDD 25.90 mV and VSS 22.80 mV at 0.799 W (own check) | sign-off `ir` and `scripts/check_ir.tcl`, run 8 with the ECO stage, run 13 | met |
| Gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 runs pass | sign-off `gatesim`, run 8 with the ECO stage, run 13 | met |
| Power | the workload on the final netlist with its parasitics | 243.76 mW in run 8 with the ECO stage, 239.81 mW in run 13 (sign-off `power`, 4 of 4 items) | runs 8 (with the ECO stage) and 13 | met |
| LVS | every pin and port on its net | 12 of 12 items | sign-off `lvs`, run 8 with the ECO stage, run 13 | met |
| DRC | the kit's deck, clean | no marker in the main rules (front end, back end, wells); the extra rules are left out, as at a release of over 10,000 cells, and density is not checked (no metal fill) | sign-off `drc`, run 8 with the ECO stage (and run 8 alone), run 13 | met |
| Netlist against RTL | final netlist equal to the RTL | 3 of 6 items, from registers that synthesis renamed; the register-naming synthesis (`SYNTH_REGISTER_NAMES=1`) gives 6 of 6 on its synthesized netlist and placed at -1.413 ns against the default's -1.967 ns with the same flow; it is on by default from 2f54784, and no routed run has used it yet | sign-off `rtl`, runs 8 (with the ECO stage) and 13; `make rtl-synth` and placement, run 15 | open |
| Equivalence, synthesized to final netlist | proved | 6 of 6 items | sign-off `equiv`, run 8 with the ECO stage | met |
| Structure and crossings | every latch, constant, unread input and crossing listed with its scheme | 7 of 7 and 9 of 9 items (613 crossings) in run 8 with the ECO stage; in run 13 crossings 8 of 9, since scan chain 0 passed from the register acknowledge synchronizer's first stage to the lockup latch (the stitch of 32295f0 avoids it, not yet run) | sign-off `structure`, `crossings`, run 8 with the ECO stage, run 13 | open in run 13 |
| Constraints | budgets, exceptions with reasons, nothing unconstrained | `sdc` 21 of 21, `constrained` 19 of 19, `exceptions` 3 of 3 | sign-off, run 8 with the ECO stage, run 13 | met |
| Placement, macros, grid, parasitics, corners, routing | sign-off's layout and timing set-up checks | all pass (routing 6 of 6 items) | sign-off, run 8 with the ECO stage | met |
| Pins, scan chains | by interface on their edges; eight chains | all pins on their edges in order; a pattern passes through every chain (2,446 flops each) | `scripts/check_pins.tcl`, `scripts/sim_scan_shift.sh`, run 8 with the ECO stage, run 13 | met |
| Clock insertion | at most 2.7 ns | at the slow corner on the routed wires: mean 2.351 ns, max 2.928 ns in run 8 with the ECO stage; mean 2.298 ns, max 2.704 ns in run 13 | `scripts/check_clock_tree.tcl`, run 8 with the ECO stage, run 13 | open |
| SRAM clock branch | about 1.1 ns ahead of the mean register arrival (R8) | on the routed wires, against the script's band of 0.9 to 1.3 ns: 0.852 ns in run 8 with the ECO stage, 0.901 ns in run 13 (0.708 to 1.117 ns by macro) | `scripts/check_clock_tree.tcl`, run 8 with the ECO stage, run 13 | met in run 13, at the band's edge |
| Port registers | within 214 ps of the mean arrival (R9) | 13 ports beyond, worst -0.259 ns (`ent_tdata[19]`), in run 8 with the ECO stage; 69 beyond, worst -0.264 ns (`ent_tready`), in run 13, mostly candidate data registers at -0.218 to -0.226 ns | `scripts/check_clock_tree.tcl`, run 8 with the ECO stage, run 13 | open |
| No unknown control output after reset | four-state simulation | none unknown | `scripts/sim_x_reset.sh`, checkouts of 99013d1 and ec9b779 | met |
| Hand-off views | GDS, abstract and timing model of each revision | revision A: GDS, abstract LEF (558 pins), Liberty models for the slow and fast corners, each written in a session of its own, netlist, SPEF, SDC; not yet checked against a top level | `make handoff`, run 8 with the ECO stage | made, not checked |
| Revision B | candidates 3.71 ns on the notch's vertical edge, entropy 3.57 ns, at most 500 cells changed | not started | | open |
| Sign-off function group | lock, design, bench, coverage, mutants | all pass: lines 98.2%, branches 96.0%, mutants 93.3% killed | whole sign-off run of run 8 with the ECO stage, RTL f67cb02 | met |

## Open items

- **Size.** The transform loop maps to about 77,000 cells and 10,300
  flip-flops after the column feed, which added an input and an output
  transpose, and the intra search to about 23,700. `INTRA_LANES` moves the
  total by about 1,200 cells. The die that this needs (3 mm wide) sets the
  clock insertion and the wire lengths that the timing misses come from.
- **Setup at the slow corner.** After the ECO stage the worst paths are SRAM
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
- **Clock tree.** In run 8 with the ECO stage the tree reached 2.928 ns at
  its latest register, the SRAM branch lost about 0.3 ns of its lead on the
  routed wires, and 99 clock pins exceeded the 150 ps slew limit at the
  typical corner. Two tree settings were tried and rejected (run 9 record).
  Run 13's tree reaches 2.704 ns (4 ps over), keeps the SRAM branch 0.901 ns
  ahead, but leaves 69 port registers beyond 214 ps of the mean, most of
  them candidate data registers 218 to 226 ps early, and 109 clock pins over
  the slew limit.
- **Next full run.** Three changes of this session have reached no routed
  database: the fitted layer capacitance (run 16 judged it at global route),
  the scan stitch that keeps synchronizer first stages off the lockup latch
  and buffers the scan outputs (32295f0), and the register-naming synthesis
  as the default (2f54784). The ECO stage's repair on the fitted estimate
  (7917036) has been tried without routing only. The inter unit's
  clock-gate enable, the worst routed path of run 13, has no fix yet: its
  cone spans about 1,000 um to a gate that the tree builder places by the
  clock root.
- **Netlist against RTL.** Synthesis merges adjacent words of register
  arrays into wide words, recodes the source input's state machine and ties
  three flops without reset to one, so the comparison with the RTL cannot
  pair their registers. The synthesis hook of a7e3cdf
  (`flow/synth_registers.tcl`, `SYNTH_ARGS = -nofsm`, now the option
  `SYNTH_REGISTER_NAMES=1`) passes the comparison on its synthesized netlist,
  with 27 points left to the random runs. Run 9 placed it 1.3 ns slower in
  the loop, in an older flow. Run 15 built each of its three parts alone:
  only all three pass, and placed with run 13's flow the option was not
  slower than the default (-1.413 ns against -1.967 ns), while placements
  of netlists with nearly the same logic spread over 1.28 ns. It is on by
  default from 2f54784, and no routed run has used it yet.
- **`make signoff` end to end.** It now builds the base variant, runs the ECO
  stage and signs off the ECO variant, then runs the own checks. Each part
  has run (run 8 by `make signoff` to its sign-off, the ECO stage and its
  whole sign-off run, the own checks), but not in one invocation; that takes
  about six hours here.
- **DRC extra rules.** The kit's extra rules are left out, as a release
  leaves them out for a block of over 10,000 cells; two of their seven parts
  had not ended after 3 h 34 min on run 6's GDS. Density is not checked,
  since the block carries no metal fill.
- **Surviving mutants.** The draw on the present RTL (f67cb02, `signoff run
  signoff/mdu.toml --only mutants`, 845 s on 3 cores) catches 28 of 30 over
  all modules and 18 of 20 in control logic, and leaves four survivors.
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
self-checks, `signoff run signoff/mdu.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks, the floorplan and scan
target check, and `signoff run --early` on the placed database, and ends with a
line of passed and failed steps. It takes about an hour on 8 threads, three
times the 20 minutes aimed at, because the flow through placement alone takes
about 40 minutes at the design's present size. A run of `.ci/run` from a
fresh clone of commit 2f54784 (the register-naming synthesis on by default,
the scan stitch of 32295f0 and the fitted layer table), with an empty HOME
and no environment beyond PATH, passed all six steps in about 57 minutes
beside a sign-off run, the own checks and a repair session (model 11 s, function group 497 s,
flow through global placement 2,421 s, detailed placement 229 s, floorplan
and scan check 21 s, early sign-off 146 s). The commits after it change only
the ECO stage, the records and the documents. The run on 7867a43 before it
passed in 50 min 22 s. An earlier such run on c58a7c5 stopped in the flow step's checks on
the unset FLOW_HOME, which the Makefile now exports. `make script-cases` on run 8's final database:
each of the six own checks failed on its bad case, as it must. The floorplan
check's rule against a chain that passes from a synchronizer's first stage
to the lockup latch failed on run 13's placed database, which has such a
chain.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | the reference model's self-checks |
| `make cases` | writes the test vectors again from the model |
| `make synth`, `make floorplan`, `make place` | the flow up to each stage, in `build/mdu` |
| `make place-report` | placed timing at the slow corner and the layout picture |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make signoff-function` | sign-off's function group on the RTL |
| `make early` | sign-off's early checks on the placed database |
| `make rtl-synth` | sign-off's `rtl` and `size` checks on the synthesized netlist of `FLOW_VARIANT`, in `build/signoff/rtl_VARIANT` |
| `make cts`, `make route`, `make finish` | clock tree, routing, fill and the GDS |
| `make project-checks` | the project's own checks of the routed database: clock tree, IR drop against 32.4 mV, pins, four-state reset simulation, scan shift |
| `make final-picture` | the routed layout picture |
| `make rc-correlation` | wire capacitance of the routed database, extracted against the flow's global-route estimate, with a fit for each layer (`scripts/rc_correlation.py`) |
| `make formal` | the formal proofs of `tests/formal/` and their wrong variants (about 15 minutes; not in CI) |
| `make script-cases` | each own check on its bad case from `tests/cases/`, which it must fail |
| `make eco` | timing repair on the routed database as the flow variant `eco`, with its final report and GDS |
| `make handoff FLOW_VARIANT=eco` | the hand-off views in `build/mdu/handoff/eco`: GDS, abstract LEF, a Liberty timing model for the slow and the fast corner, netlist, SPEF and SDC |
| `make signoff` | the flow from a clean checkout to the GDS, the ECO stage, the whole sign-off run on the ECO variant and the own checks |

`build/` is not committed. Every result rebuilds from the committed files.

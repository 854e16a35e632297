# Trombonex-MD: AVS+ macroblock mode-decision unit

Trombonex-MD is the mode-decision unit of a single-channel 1080i25 AVS+
broadcast encoder (broadcast profile, 4:2:0, 8-bit). For each macroblock it
weighs the best of five luma and four chroma 8x8 intra modes against up to
eight inter candidates from motion estimation, by SATD plus λ times estimated
2D-VLC bits, and sends the chosen mode, vectors and run-level pairs to the
entropy coder and the chosen reconstruction to deblocking. It is one flat block
on IHP SG13G2 at 140 MHz, with nine single-port SRAMs, in an L-shaped outline
whose northeast corner belongs to motion estimation.

![Routed layout of run 8](doc/routed.png)

**State: not signed off.** The RTL was frozen at commit a31a67e, and four
changes have been made since, each for a placed path group that a run
reported (listed in `doc/plan.rst` under RTL freeze). Run 8 (RTL f67cb02,
flow of commit 5d21196) was built by `make signoff` from a clean checkout,
in its own worktree with an empty build folder, and is the first run to route
clean: global routing ended without overflow and the detailed router with no
violation, after the channels between facing macros were kept free of cells.
Sign-off judged it in both modes and all three corners: the layout, logic
and timing checks in a second `signoff run` beside the one that `make signoff`
started, and lock, design, bench and coverage in `make signoff`'s own run.
That run was still in the kit's DRC deck, which takes hours on this die, when
these results landed (see Open items), so it has no verdict yet, and
`make signoff` has not reached the own checks, which were run by hand. Every miss stands
in `signoff/pending` with its figure. The design is about 4.4 times its
planned size, and setup timing misses the period at the slow corner. Figures
below name their run, and simulation figures their commit. The present head
also holds a synthesis change (a7e3cdf) and an ECO stage (`make eco`) that
run 8 did not use.

## Targets and measured results

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Clock, slow corner with 5% OCV | 140 MHz (7.142 ns), setup uncertainty 214 ps | placed WNS -0.644 ns, TNS -15.7 ns (ideal clocks); -0.484 ns after the tree and 400 rounds of setup repair; routed: see the sign-off rows | run 8 | open |
| Placed timing of the present RTL | within about 5% of the period (-0.36 ns) | -0.644 ns in run 8 (f67cb02); best -0.567 ns at 61c24de (trial placement) | runs 7 and 8 records | open |
| Rate with eight candidates | one macroblock per 640 cycles | 557 cycles on average, worst macroblock 807 | bench `+test=workload`, f67cb02 | met in RTL simulation |
| Luma turnaround | 56 cycles (5 lanes), 66 (3 lanes) | 53 at 5 lanes, 61 at 3 | unit testbenches of the intra search and loop, f67cb02 | met in RTL simulation |
| Size | about 33,000 cells; sign-off ceiling 99,000 synthesized | 145,460 cells without buffers and ties (3 lanes) | sign-off `size`, run 8 | open, above the ceiling |
| Starting utilization | 52% | 52.85% over the frozen L core (runs 7 and 8) | floorplan log | outline frozen at 52.01% (run 5) |
| Outline | L, northeast notch of about 40% of the width and 45% of the height | 3031.20 x 2472.12 um, notch 1212.48 x 1111.32 um (40.0%, 45.0%) | runs 5 to 8 | shape met, size open |
| Routing | Metal1 to Metal5, no violation | global route 0 overflow; detailed route 0 violations; sign-off `routing` 6 of 6 items | run 8 | met |
| Antennas | no violation | 12 nets over the ratio after one repair round, worst 315.43 against 200 | sign-off `antenna`, run 8 | open |
| Setup and hold, both modes, slow, typical and fast corners | no negative slack | setup -7.152 ns in func at the slow corner (1,508 endpoints), worst on the intra clock gate's enable; -1.049 ns at typical (4 endpoints); hold -0.048 ns at fast (23 endpoints) | sign-off `slack`, run 8 | open |
| Slew, capacitance, fanout | Liberty and SDC limits | 249 pins over the slew limit and 91 over the capacitance limit at the slow corner | sign-off `electrical`, run 8 | open |
| Clock slew and port-register skew | sign-off's clock limits | port-register skew passes; 102 clock pins over the 150 ps slew limit at the typical corner (worst 494.87 ps) | sign-off `clocks`, run 8 | open |
| Static IR drop | 3% per rail (32.4 mV at 1.08 V) | 0.24% on VDD and 0.18% on VSS at the workload's power (sign-off); VDD 24.4 mV at 0.759 W (own check) | sign-off `ir` and `scripts/check_ir.tcl`, run 8 | met |
| Gate-level simulation | every bench run on the synthesized and final netlists | 24 of 24 runs pass, with `scan_out` gated by `test_mode` | sign-off `gatesim`, run 8 | met |
| Power | the workload on the final netlist with its parasitics | 243.81 mW (sign-off `power`, 4 of 4 items) | run 8 | met |
| LVS | every pin and port on its net | 12 of 12 items | sign-off `lvs`, run 8 | met |
| DRC | the kit's deck, clean | no marker in the main deck (front end, back end, wells; 41 min); the extra rules are left out, as at a release of over 10,000 cells, and density is not checked (no metal fill) | sign-off `drc --only`, run 8's GDS, configuration 93b3b20 | met |
| Netlist against RTL | final netlist equal to the RTL | 3 of 6 items on run 8, from registers that synthesis renamed; 6 of 6 on the synthesized netlist of the synthesis change a7e3cdf, not yet through layout | sign-off `rtl`, run 8 and a7e3cdf | open |
| Equivalence, synthesized to final netlist | proved | 6 of 6 items | sign-off `equiv`, run 8 | met |
| Structure and crossings | every latch, constant, unread input and crossing listed with its scheme | 7 of 7 and 9 of 9 items (613 crossings) | sign-off `structure`, `crossings`, run 8 | met |
| Constraints | budgets, exceptions with reasons, nothing unconstrained | `sdc` 21 of 21, `constrained` 19 of 19, `exceptions` 3 of 3 | sign-off, run 8 | met |
| Placement, macros, grid, parasitics, corners | sign-off's layout and timing set-up checks | all pass | sign-off, run 8 | met |
| Pins, scan chains | by interface on their edges; eight chains | all pins on their edges in order; a pattern passes through every chain (2,446 flops each) | `scripts/check_pins.tcl`, `scripts/sim_scan_shift.sh` (of 20788e5), run 8 | met |
| Clock insertion | at most 2.7 ns | mean 2.354 ns, max 2.935 ns at the slow corner on the routed wires | `scripts/check_clock_tree.tcl`, run 8 | open |
| SRAM clock branch | about 1.1 ns ahead of the mean register arrival (R8) | 1.178 ns (west) and 1.350 ns (east) after the tree; 0.854 ns on the routed wires, against the script's band of 0.9 to 1.3 ns | `scripts/check_clock_tree.tcl`, run 8 | open |
| Port registers | within 214 ps of the mean arrival (R9) | 22 ports beyond, worst -0.261 ns (`ent_tdata[19]`) | `scripts/check_clock_tree.tcl`, run 8 | open |
| No unknown control output after reset | four-state simulation | none unknown | `scripts/sim_x_reset.sh`, run 8's checkout | met |
| Revision B | candidates 3.71 ns on the notch's vertical edge, entropy 3.57 ns, at most 500 cells changed | not started | | open |
| Sign-off function group | lock, design, bench, coverage, mutants | lock, design, bench and coverage pass in `make signoff`'s run of run 8; mutants passed on f67cb02 with four survivors | `signoff run`, f67cb02 | met |

## Open items

- **Size.** The transform loop maps to about 77,000 cells and 10,300
  flip-flops after the column feed, which added an input and an output
  transpose, and the intra search to about 23,700. `INTRA_LANES` moves the
  total by about 1,200 cells. The die that this needs (3 mm wide) sets the
  clock insertion and the wire lengths that the timing misses come from.
- **Setup at the slow corner.** The unit clock gates hang near the root of
  the tree, far from the units whose registers drive their enables, and the
  enable of the intra gate is the worst path (-7.152 ns), through a
  single-drive gate on a 426 fF wire. The ECO stage (`make eco`, tried on
  run 8 while its sign-off ran) repairs slew, capacitance, setup and hold on the routed
  database with the extraction: its repair step took run 8 from -5.98 ns to
  -3.663 ns on the flow's extraction, with 89 endpoints left, but buffering
  the intra gate's enable failed (RSZ-0075). Its detailed route was still in
  its later passes when the session ended, so it has no database or sign-off
  yet.
- **Clock tree.** The tree reaches 2.935 ns at its latest register, the SRAM
  branch lost about 0.3 ns of its lead on the routed wires, and 102 clock pins
  exceed the 150 ps slew limit at the typical corner.
- **DRC run time.** Sign-off runs the kit's deck in seven parts. On run 6's
  GDS (3 mm die, 229 MB), three parts ended after 54 to 83 minutes each with
  nothing found, two had not ended after 3 h 34 min when they were stopped,
  and two had not finished or started. The deck on run 8 was still running
  in `make signoff` at the end of the session.
- **Netlist against RTL.** Synthesis merged adjacent words of register
  arrays into wide words, recoded the source input's state machine and tied
  three flops without reset to one, so the comparison with the RTL could not
  pair their registers. The synthesis hook of a7e3cdf (`flow/synth_registers.tcl`,
  `SYNTH_ARGS = -nofsm`) passes the comparison on its synthesized netlist,
  with 27 points left to the random runs; no layout has been built from it.
- **Antennas.** One repair round in the detailed route left 12 nets over the
  ratio.
- **Surviving mutants.** Four mutants survive in the draw on f67cb02. One is
  proved to change nothing that the loop reads (the input transpose's early
  shift register without its reset, `tests/formal/input_transpose_reset`,
  `make formal`), but only one bit wide and only in the cycles where a column
  is valid, with the step to the ports argued from the loop's code. The proof
  for the inverted test enable of the inter unit's clock gate
  (`tests/formal/inter_clock_gate`) did not end within 1,200 s and stands as a
  miss, so `make formal` fails. The intra search's wait for the upper modes
  set early (at least 2 cycles of margin measured over all 12 runs, no output
  different) and its spare-column plane flag held at 0 (the spare was never
  used at column 7 in about 100 stall patterns) have neither a test that
  kills them nor a proof.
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
fresh clone of commit 89a41d8, with an empty HOME, passed all six steps in
about 55 minutes (model 15 s, function group 524 s, flow through global
placement 2,178 s, detailed placement 326 s, floorplan check 31 s, early
sign-off 200 s). `.ci/run` has not been run on the present head. Run 8
went through the flow of 5d21196, whose placement passed the floorplan and
scan target check once the check followed the chains through their
`test_mode` gates (5dff610). The synthesis change of a7e3cdf has been through
synthesis and the `rtl` comparison only. CI's flow steps were started on the
present head's synthesis at the end of the session; synthesis and the
floorplan passed, and global placement had not ended when the session
stopped. `make script-cases` on run 8's final database: each of the six own
checks failed on its bad case, as it must.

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
| `make cts`, `make route`, `make finish` | clock tree, routing, fill and the GDS |
| `make project-checks` | the project's own checks of the routed database: clock tree, IR drop against 32.4 mV, pins, four-state reset simulation, scan shift |
| `make final-picture` | the routed layout picture |
| `make formal` | the formal proofs of `tests/formal/` and their wrong variants (about 25 minutes; not in CI) |
| `make script-cases` | each own check on its bad case from `tests/cases/`, which it must fail |
| `make eco` | timing repair on the routed database as the flow variant `eco`, with its final report and GDS |
| `make signoff` | the flow from a clean checkout to the GDS, the full sign-off run and the own checks |

`build/` is not committed. Every result rebuilds from the committed files.

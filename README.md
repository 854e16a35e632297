# Trombonex-MD: AVS+ macroblock mode-decision unit

Trombonex-MD is the mode-decision unit of a single-channel 1080i25 AVS+
broadcast encoder (broadcast profile, 4:2:0, 8-bit). For each macroblock it
weighs the best of five luma and four chroma 8x8 intra modes against up to
eight inter candidates from motion estimation, by SATD plus λ times estimated
2D-VLC bits, and sends the chosen mode, vectors and run-level pairs to the
entropy coder and the chosen reconstruction to deblocking. It is one flat block
on IHP SG13G2 at 140 MHz, with nine single-port SRAMs, in an L-shaped outline
whose northeast corner belongs to motion estimation.

![Routed layout of run 6](doc/routed.png)

**State: not signed off.** The RTL was frozen at commit a31a67e, and four
changes have been made since, each for a placed path group that a run
reported (listed in `doc/plan.rst` under RTL freeze). Run 6 (RTL d55cedc,
flow of commit c741c85 with the final-report hook of b26cbf9) is the first to
go through the whole chain: synthesis, the frozen L floorplan, placement, the
clock tree with bounded setup repair and hold repair, global and detailed
routing, antenna repair, fill and the GDS. Its global route left 1,897
overflow, nearly all of it from nets that cross ``u_cand1`` and ``u_src1``,
and its detailed route ended with 1,755 violations, so the layout is not
clean. Run 7 placed the present RTL (f67cb02, with routing corridors beside
the macro rows) and stopped after global routing with 4,943 overflow. The
design is about 3.6 times its planned size, and timing misses the period by
about 1 ns after the tree. Layout figures below name their run, and
simulation figures their commit; the present head holds run 7's RTL.

## Targets and measured results

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Clock, slow corner with 5% OCV | 140 MHz (7.142 ns), setup uncertainty 214 ps | placed WNS -1.647 ns, TNS -531 ns (ideal clocks); after the tree and a bounded setup repair -1.23 ns (stopped) | run 5 | open |
| Rate with eight candidates | one macroblock per 640 cycles | 557 cycles on average, worst macroblock 807 | bench `+test=workload`, d55cedc | met in RTL simulation |
| Luma turnaround | 56 cycles (5 lanes), 66 (3 lanes) | 61 at 3 lanes, 53 at 5 | unit testbenches of the intra search and loop | met in RTL simulation |
| Size | about 33,000 cells; sign-off ceiling 99,000 synthesized | 143,320 cells without buffers and ties (ORFS synthesis, 3 lanes); about 120,000 by a plain Yosys mapping | run 5; doc/plan.rst | open, above the ceiling |
| Starting utilization | 52% | 52.01% over the L core | run 5 | met |
| Outline | L, northeast notch of about 40% of the width and 45% of the height | 3031.20 x 2472.12 um, notch 1212.48 x 1111.32 um (40.0%, 45.0%) | run 5 | shape met, size open |
| Pins, macros, scan | by interface on their edges; macros R0 or MX with 20 um halos; eight chains | all 556 pins on their edges in order, 9 macros legal, 8 chains of 2,389 or 2,390; a pattern passes through every chain | `make check-floorplan`, `scripts/check_pins.tcl`, `scripts/sim_scan_shift.sh`, run 5 | met |
| Port budgets, uncertainty, drivers and loads | source 3.57, candidates 2.86, reconstruction and entropy 3.21, register port 20 ns; 214 and 50 ps | sign-off's early `sdc`, `constrained` and `exceptions` checks pass on the placed database | `signoff run --early`, run 5 | constrained; slack not judged yet |
| Clock insertion | at most 2.7 ns | mean 2.737 ns, max 3.152 ns at the slow corner | `scripts/check_clock_tree.tcl`, run 5 | open |
| SRAM clock branch | about 1.1 ns ahead of the mean register arrival (R8) | 1.079 ns ahead on average | `scripts/check_clock_tree.tcl`, run 5 | met |
| Port registers | within 214 ps of the mean arrival (R9) | 78 ports beyond, worst 0.319 ns | `scripts/check_clock_tree.tcl`, run 5 | open |
| Static IR drop | 3% per rail (32.4 mV at 1.08 V) | not measured on a routed database; 54.0 mV (VDD) on run 4's tree at the timer's default activity, an estimate | `scripts/check_ir.tcl` | open |
| No unknown control output after reset | four-state simulation | 1,106 samples, none unknown | `scripts/sim_x_reset.sh`, a31a67e and d55cedc | met |
| Revision B | candidates 3.71 ns on the notch's vertical edge, entropy 3.57 ns, at most 500 cells changed | not started | | open |
| Sign-off function group | lock, design, bench, coverage, mutants | all pass: 12 bench runs, 28 of 30 mutants caught over all modules, 18 of 20 in control logic | `signoff run --only`, d55cedc | met |

The other sign-off checks (gate simulation, equivalence, crossings, structure,
timing with extracted parasitics, layout, DRC, LVS) need the routed design and
have not been run on this RTL.

## Open items

- **Routing.** Run 5's detailed routing stalls at about 1,470 violations
  (shorts and spacing on Metal4 and Metal5 against VDD beside the SRAM pins,
  where the macros' supply pins stand and the SRAM grid's stripes run past the
  macro edge), so the GDS, the full sign-off run, the IR drop and the routed
  timing are not done. Run 4 showed the
  earlier floorplan's facing macro channels overflowing; they are now 180 um
  wide, and the overflow left at global route is at the SRAM pins, where the
  macros block the routing cells.
- **Timing repair after the tree.** Setup repair on the tree was stopped
  after 25 minutes at -1.23 ns, and global routing ran without repair, so
  run 5 carries -3.44 ns of setup and -0.53 ns of hold at global route.
- **Size.** The transform loop maps to about 77,000 cells and 10,300
  flip-flops after the column feed, which added an input and an output
  transpose, and the intra search to about 23,700. `INTRA_LANES` moves the
  total by about 1,200 cells.
- **Timing.** The worst placed paths end in the loop's input transpose, whose
  enable fans out to 1,024 flip-flops through a chain of weak buffers; the
  clock-gate enables lose the gated branch's insertion delay (about 1.7 ns);
  and the paths into the SRAM pins lose the branch's 1.1 ns.
- **Clock tree.** Insertion is 0.45 ns over the limit at the present die
  size, and 78 port registers sit more than 214 ps from the mean.
- **Surviving mutants.** In the last draw (d55cedc) four mutants survive: the
  intra search's wait for the upper modes set early, an inverted clock-gate
  test enable, the new early shift register of the input transpose without
  its reset, and the intra search's spare-column plane flag held at 0. The
  first is argued to change nothing at the ports (the schedule always brings
  the upper modes first) and the second changes only whether a clock runs;
  none is proved, and the last two have no better test yet.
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
13 (for the reset and scan simulations), KLayout, and Python 3.11.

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
sign-off 200 s); the commits after it change the flow's stages after
placement and documents.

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
| `make script-cases` | each own check on its bad case from `tests/cases/`, which it must fail |
| `make signoff` | the flow from a clean checkout to the GDS, the full sign-off run and the own checks |

`build/` is not committed. Every result rebuilds from the committed files.

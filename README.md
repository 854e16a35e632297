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
clean. Sign-off judged it in both modes, and every miss stands in
`signoff/pending` with its figure. Run 7 placed the present RTL (f67cb02, with routing corridors beside
the macro rows) and stopped after global routing with 4,943 overflow. The
design is about 3.6 times its planned size, and timing misses the period by
about 1 ns after the tree. Layout figures below name their run, and
simulation figures their commit; the present head holds run 7's RTL.

## Targets and measured results

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Clock, slow corner with 5% OCV | 140 MHz (7.142 ns), setup uncertainty 214 ps | placed WNS -1.362 ns, TNS -27.7 ns (ideal clocks); -0.926 ns after the tree and 400 rounds of setup repair; -4.44 ns at global route; routed: see the sign-off rows | run 6 | open |
| Placed timing of the present RTL | within about 5% of the period (-0.36 ns) | -0.567 ns at 61c24de and -0.604 ns at 9763d36 (trial placements); -4.606 ns in run 7 (f67cb02), on an unbuffered inter carry chain | run 7 record | open |
| Rate with eight candidates | one macroblock per 640 cycles | 557 cycles on average, worst macroblock 807 | bench `+test=workload`, f67cb02 | met in RTL simulation |
| Luma turnaround | 56 cycles (5 lanes), 66 (3 lanes) | 53 at 5 lanes, 61 at 3 | unit testbenches of the intra search and loop, f67cb02 | met in RTL simulation |
| Size | about 33,000 cells; sign-off ceiling 99,000 synthesized | 143,800 cells without buffers and ties (3 lanes) | sign-off `size`, run 6 | open, above the ceiling |
| Starting utilization | 52% | 52.52% over the frozen L core (run 6), 52.85% (run 7) | floorplan log | outline frozen at 52.01% (run 5) |
| Outline | L, northeast notch of about 40% of the width and 45% of the height | 3031.20 x 2472.12 um, notch 1212.48 x 1111.32 um (40.0%, 45.0%) | runs 5 to 7 | shape met, size open |
| Routing | Metal1 to Metal5, no violation | global route 1,897 overflow; 1,755 detailed-route violations, all over `u_cand1` and `u_src1` | run 6 | open |
| Antennas | no violation | 12 nets over the ratio, worst 240.7 against 200 | sign-off `antenna`, run 6 | open |
| Setup and hold, both modes, slow, typical and fast corners | no negative slack | setup -7.949 ns in func at the slow corner (1,624 endpoints), on a detoured net; hold -1.118 ns (115 to 520 endpoints) | sign-off `slack`, run 6 | open |
| Slew, capacitance, fanout | Liberty and SDC limits | 513 pins over the slew limit and 194 over the capacitance limit at the slow corner | sign-off `electrical`, run 6 | open |
| Static IR drop | 3% per rail (32.4 mV at 1.08 V) | VDD 24.4 mV, VSS 26.3 mV at 0.764 W; sign-off's `ir` could not run its workload on the final netlist | `scripts/check_ir.tcl`, run 6 | met by the own check; sign-off open |
| Gate-level simulation | every bench run on the synthesized and final netlists | passes on the synthesized netlist; fails on the final one (`scan_out` not low in functional use) | sign-off `gatesim`, run 6 | open |
| LVS | every pin and port on its net | 11 of 12 items; 1 short joining VDD, VSS and a signal, from the router's shorts | sign-off `lvs`, run 6 | open |
| DRC, netlist against RTL | kit deck clean; final netlist equal to the RTL | not finished in the session (both still running after an hour) | sign-off `drc`, `rtl`, run 6 | open |
| Constraints | budgets, exceptions with reasons, nothing unconstrained | `sdc` 21 of 21, `constrained` 19 of 19, `exceptions` 3 of 3 on the routed database | sign-off, run 6 | met |
| Equivalence, synthesized to final netlist | proved | 6 of 6 items | sign-off `equiv`, run 6 | met |
| Pins, scan chains | by interface on their edges; eight chains | all pins on their edges in order; a pattern passes through every chain | `scripts/check_pins.tcl`, `scripts/sim_scan_shift.sh`, run 6 | met |
| Clock insertion | at most 2.7 ns | mean 2.784 ns, max 3.215 ns at the slow corner after the tree; mean 2.375 ns at the port registers in sign-off on the routed database; the own script reads 1.505 ns there, from an extraction that looks incomplete | `scripts/check_clock_tree.tcl` and sign-off `clocks`, run 6 | open |
| SRAM clock branch | about 1.1 ns ahead of the mean register arrival (R8) | 1.136 ns ahead after the tree; 0.767 ns on the routed wires (same doubt) | `scripts/check_clock_tree.tcl`, run 6 | open |
| Port registers | within 214 ps of the mean arrival (R9) | 62 ports beyond after the tree, worst 0.276 ns; on the routed database sign-off finds 5 of 540 port registers beyond its limit, worst 1.491 ns (`u_src_in.entry_data`) | `scripts/check_clock_tree.tcl` and sign-off `clocks`, run 6 | open |
| No unknown control output after reset | four-state simulation | none unknown | `scripts/sim_x_reset.sh`, d55cedc and 9763d36 | met |
| Revision B | candidates 3.71 ns on the notch's vertical edge, entropy 3.57 ns, at most 500 cells changed | not started | | open |
| Sign-off function group | lock, design, bench, coverage, mutants | all pass: 16 bench items, coverage at least 90%, 28 of 30 mutants caught over all modules and 18 of 20 in control logic | `signoff run --only`, f67cb02 | met |

## Open items

- **Routing over the macro rows.** Every macro row runs from the core edge,
  and the SRAMs block Metal2 to Metal4, so no vertical wire can cross them. In
  run 6 global routing sent 96 loop nets over `u_cand1` and about 80 over
  `u_src1` (1,606 of its 1,897 overflow), and the detailed router left all of
  its 1,755 violations there. Corridors beside the rows (run 7) were not
  enough on their own: run 7's placement put logic on both sides of the upper
  memories and ended at 4,943 overflow. Holding each unit's logic to one side
  of its row is the next change to try.
- **Scan outputs in functional use.** The interface specifies `scan_out` low
  in functional use, and the testbench checks it. The stitched netlist drives
  each `scan_out` straight from its chain's last flip-flop, so the workload
  fails on the final netlist (`scan_out 0x08 in functional use`), and with it
  sign-off's `power` and `ir`, which run that workload. The chain ends need a
  gate on `test_mode`.
- **Timing.** After the tree the worst paths are the clock-gate enables,
  whose gated branch runs about 1.7 ns ahead of the registers, and the SRAM
  inputs, which the early branch costs 1.1 ns; the loop's entry logic is
  changed in the present RTL (trial placements down to -0.567 ns from
  -1.362 ns), not yet routed. Placement varies by 0.4 to 0.7 ns on paths
  that no change touched, behind wide enables such as `reference_load`.
- **Size.** The transform loop maps to about 77,000 cells and 10,300
  flip-flops after the column feed, which added an input and an output
  transpose, and the intra search to about 23,700. `INTRA_LANES` moves the
  total by about 1,200 cells.
- **Sign-off configuration.** The `structure` check lists 9 constant outputs
  (`reg_rdata` bits that the register map leaves at zero) and 18 unread
  inputs (`cand_tuser[9]`, `cand_tuser[10]`, upper `reg_wdata` bits) that are
  not yet listed with their reasons, and `crossings` finds 611 crossings with
  no `[[crossing]]` entry, since none has been written.
- **Surviving mutants.** Four mutants survive in the draw on f67cb02, the same
  as on d55cedc. One is proved to change nothing that the loop reads (the
  input transpose's early shift register without its reset,
  `tests/formal/input_transpose_reset`, `make formal`), but only one bit wide
  and only in the cycles where a column is valid, with the step to the ports
  argued from the loop's code. The proof for the inverted test enable of
  the inter unit's clock gate (`tests/formal/inter_clock_gate`) did not end
  within 1,200 s and stands as a miss, so `make formal` fails. The intra
  search's wait for the upper modes set early (at least 2 cycles of margin
  measured over all 12 runs, no output different) and its spare-column plane
  flag held at 0 (the spare was never used at column 7 in about 100 stall
  patterns) have neither a test that kills them nor a proof.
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
sign-off 200 s). `.ci/run` has not been run on the present head. Its steps were run separately on the present RTL (f67cb02) with the present flow in
run 7: the function group, the flow through placement (without the flow
checks that CI adds), the floorplan check and
the early sign-off all passed.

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
| `make signoff` | the flow from a clean checkout to the GDS, the full sign-off run and the own checks |

`build/` is not committed. Every result rebuilds from the committed files.

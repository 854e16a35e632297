# Trombonex-MD: AVS+ macroblock mode-decision unit

Trombonex-MD is the mode-decision unit of a single-channel 1080i25 AVS+
broadcast encoder (broadcast profile, 4:2:0, 8-bit). For each macroblock it
weighs the best of five luma and four chroma 8x8 intra modes against up to
eight inter candidates from motion estimation, by SATD plus λ times estimated
2D-VLC bits, and sends the chosen mode, vectors and run-level pairs to the
entropy coder and the chosen reconstruction to deblocking. It is one flat block
on IHP SG13G2 at 140 MHz, with nine single-port SRAMs, in an L-shaped outline
whose northeast corner belongs to motion estimation.

![Placed layout](doc/placed.png)

**State: not signed off.** This is the trial netlist at full size: the whole
RTL, its reference model and testbench, constraints by mode, and the flow
through detailed placement on the L floorplan. The clock tree, routing, GDS,
the full sign-off run and revision B are not done yet. The design is about
four times its planned size, and placed timing misses the period by 1.0 ns
before setup repair. Simulation figures below come from commit 36222d7, and
layout figures from run 3 of `runs/` (RTL at commit 423b243, which differs from
36222d7 only in how one register of the intra references is written).

## Targets and measured results

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Clock, slow corner with 5% OCV | 140 MHz (7.142 ns), setup uncertainty 214 ps | placed WNS -1.006 ns, TNS -434 ns, before setup repair; -1.104 ns and TNS -229 ns after a setup repair on the placed database (`scripts/repair_place_timing.tcl`) | run 3 | open |
| Rate with eight candidates | one macroblock per 640 cycles | 514 cycles on average, worst macroblock 703 | bench `+test=workload`, 36222d7 | met in RTL simulation |
| Luma turnaround | 56 cycles (5 lanes), 66 (3 lanes) | 61 at 3 lanes, 53 at 5 | unit testbenches of the intra search and loop | met in RTL simulation |
| Size | about 33,000 cells; sign-off ceiling 99,000 synthesized | 139,888 cells without buffers and ties (ORFS synthesis, 3 lanes); 113,532 at 3 lanes and 114,778 at 5 by a plain Yosys mapping | run 3; doc/plan.rst | open, above the ceiling |
| Starting utilization | 52% | 52.02% over the L core | run 3 | met |
| Outline | L, northeast notch of about 40% of the width and 45% of the height | 2989.92 x 2438.10 um, notch 1196.16 x 1096.20 um (40.0%, 45.0%), 1.6 times the plan in each direction | run 3 | shape met, size open |
| Pins and macros | by interface on their edges; macros R0 or MX with 20 um halos | all 556 pins on their edges, 9 macros legal, 8 scan chains of 2,300 or 2,301 | `make check-floorplan`, run 3 | met |
| Port budgets, uncertainty, drivers and loads | source 3.57, candidates 2.86, reconstruction and entropy 3.21, register port 20 ns; 214 and 50 ps | written in `constraints/`; sign-off's early `sdc`, `constrained` and `exceptions` checks pass on the placed database | `signoff run --early`, run 3 | constrained; slack not judged yet |
| Clock insertion | at most 2.7 ns | no clock tree yet | | open |
| Static IR drop | 3% per rail (32.4 mV at 1.08 V) | not analysed; the grid's arithmetic gives 24.7 mV | flow/pdn.tcl | open |
| Revision B | candidates 3.71 ns on the notch's vertical edge, entropy 3.57 ns, at most 500 cells changed | not started | | open |
| Sign-off function group | lock, design, bench, coverage, mutants | lock, design, bench (12 runs), coverage and mutants pass: 26 of 30 mutants caught over all modules, 17 of 20 in control logic | `signoff run --only`, 36222d7 | met |

The other sign-off checks (gate simulation, equivalence, crossings, structure,
timing with extracted parasitics, layout, DRC, LVS) need the routed design and
have not been run.

## Open items

- **Size.** The transform loop alone maps to about 67,000 cells and 9,400
  flip-flops, the intra search to 25,000 and the inter cost to 13,000. The
  loop's storage (prediction rows, two transposes, two level buffers) and its
  sixteen multipliers are the bulk. `INTRA_LANES` moves the total by only
  about 1,200 cells.
- **Placed timing.** The worst paths cross from the loop's row-ready logic into
  the intra search's row selection, and from the 2D-VLC ROM's escape length into
  the estimator (run 3).
- **Inverse transform order.** The loop inverts columns first, as the plan's
  two-transpose loop requires, while the standard inverts rows first, so 4.7% of
  reconstructed pixels differ by one from a conforming decoder's. This is review
  finding R11, open; a fix that keeps the 56-cycle turnaround is described there.
- **Inputs into logic before their first flip-flop.** `rec_tready` and
  `ent_tready` reach logic in the output units, the source skid buffer selects
  before its register, and the raw `cand_tvalid` enables the inter unit's clock
  gate.
- **Testbench and random starts.** The bench judges the stream ports from time
  0, before an asynchronous reset has acted in a simulation that starts from
  random register values, so gate simulation from random starts will fail until
  it waits for the first clock edge in reset.
- **Worst macroblock.** The workload's worst macroblock takes 703 cycles, above
  the 686-cycle real-time slot; the average is 514, and inputs stall through
  their ready signals, so nothing is lost.
- **Surviving mutants.** Four of the 30 drawn over all modules survive: the
  middle bit of the upper macroblock's block 2 mode read from `u_upnb`, which
  needs a decision that turns on that mode's prediction (a case for it is not
  yet written); the intra search's wait for the upper modes, whose data
  always arrives before the first mode choice; the quantization-factor load
  held high, which recomputes equal factors; and an inverted clock-gate test
  enable, which only keeps a clock running. The last three look equivalent in
  function but are not proved.
- **Tool behaviour.** Yosys's reading of a variable-offset part-select write,
  written back as Verilog, simulated differently from the source in Verilator;
  the RTL now avoids the form (commit 1e40d35). Verilator 5.046 also miscounts
  a counter incremented inside nested loops with delays in an initial block;
  the 2D-VLC ROM check was rewritten as a clocked process for that reason.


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
`$PDK_ROOT`, Yosys with `read_slang`, OpenROAD, Verilator 5, and Python 3.11.

## Building and testing

The test command is `make ci` (`.ci/run` calls it). It runs the model's
self-checks, `signoff run signoff/mdu.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks, the floorplan and scan
target check, and `signoff run --early` on the placed database, and ends with a
line of passed and failed steps. It takes about an hour on 8 threads, three
times the 20 minutes aimed at, because the flow through placement alone takes
about 40 minutes at the design's present size. A run of `.ci/run` from a fresh
clone of commit a09ea1a, with an empty HOME, passed all six steps in about 55
minutes; the commits after it change only the testbench, the case generator
and its `mixed` case, the pending list (now empty and removed) and
documents.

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

`build/` is not committed. Every result rebuilds from the committed files.

Runs 20, 22 and 23: ended by the machine's shutdown
===================================================

The machine that ran these three was shut down on 2026-12-22 between about
08:00 and 09:50 UTC, with all three still running; their build folders were
lost with it. What stands below was read from their logs while they ran and
is all that is left of them. None of them reached its last stage, and no
figure here was judged by the sign-off command.

Run 20: the first detailed route with the SRAM clock latency fix
----------------------------------------------------------------

95c2de5 (two rounds of antenna repair in the detailed route,
``MAX_REPAIR_ANTENNAS_ITER_DRT = 2``) on run 19's tree and global route
(e48341d: the SRAM clock pins without the placement's ideal latency), hard
links to run 19's files, detailed route on 8 threads.

- Detailed route: 43,837, 12,295, 10,379, 191 and 0 violations in passes 0
  to 4 (run 17: 44,596, 12,177, 10,321, 173, 0).
- Antenna repair, round 1: 403 violations, 655 diodes (run 17: 410 and 646);
  its reroute was running at 07:50 when the log was last read.
- Not reached: the second antenna round, fill, final report, GDS, the
  sign-off run and the own checks that were queued after it.

What it showed: with the SRAM clock fix, the global route of run 19 routes
to zero violations in the same five passes as run 17.

Run 22: the ECO stage with Metal4 closed over the SRAMs
-------------------------------------------------------

``make eco`` of 1385dbd (Metal4 obstructions over every macro during the
incremental global route, pin access found first) on run 17's routed
database, 3 threads. Read on the extraction before any change: setup
-2.38 ns, hold -0.14 ns (run 17's database still carries the SRAM latency
error, see run 17's record); on the global routes' estimate -2.52 ns, TNS
-931 ns. It was in its setup repair at 07:46 when the log was last read. Not
reached: the incremental routes, so whether the obstructions end run 18's
Metal4 shorts over the SRAMs is still unknown.

Run 23: the tree changes of 5d55c09, 9c8b7fc, 0a11cb4 and 2b061d5
-----------------------------------------------------------------

0a11cb4 (the flow of run 21 with its 1.0 ns transition bound, plus the tree
stage's SRAM lead aimed at 1.35 ns on the placement estimate, the four
channel middles opened before the tree, and delay buffers on the clock
leaves of early port registers), from run 17's placement, 4 threads. Its
tree stage logged:

- the four channel-middle blockages found and removed;
- the SRAM branch: west 1.085 ns ahead of the register mean, east 1.257 ns,
  with no delay buffers needed on either;
- port registers: mean arrival 2.493 ns on the estimate, 94 leaves over
  0.15 ns early, 95 delay buffers.

The tree stage's timing repair was running when the log was last read. Not
reached: the tree's figures after repair, global route.

What was decided
----------------

The scripts of all three ran as far as these stages without an error, and
the next run (run 24) takes the head flow, with every change above, from a
clean build folder to the GDS.

Design review
=============

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below came with a failing
case, and the plan was fixed before the specification was written. The last
column names the testbench run (``+test=...``) or flow run that covers the
finding. A run named here but not yet passing is listed as open in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The best inter's six blocks left the quantizer at 8 levels a cycle into a levels memory that takes 2, so the writes ended near cycle 690 and every P or B macroblock overran the 640-cycle slot.
     - critical
     - Two 64-level register buffers after the quantizer feed the estimators. The levels memory gets only the words up to each block's last nonzero level. The source buffers are striped so that SATD runs at 16 pixels a cycle.
     - ``+test=workload`` prints ``cycles_per_macroblock``, the rate of its slowest picture (at most 640 with eight candidates) over P and B pictures at QP 0 to 63 and dense residuals at low QP; the slot tables in the specification count each memory port's accesses.
   * - R2
     - With ``ent_tready`` low for 100 cycles the next intra block overwrote held levels, and with ``rec_tready`` low the next reconstruction overwrote unsent pixels.
     - critical
     - The levels memories swap roles by pointer after each decision. No writer passes the output reader: the loop or ``cand_tready`` stalls on the ``rec_busy`` and ``ent_busy`` flags.
     - ``+test=stalls`` (two seeds) and ``+test=long_stalls``, checked against the model; ``+test=entropy_hold`` (an extra run of the sign-off configuration), which holds ``ent_tready`` low alone for 1,500 to 4,000 cycles a few beats before a packet ends, so that a decided macroblock waits behind it while the next one writes its levels.
   * - R3
     - At three lanes the source buffer needed 544 accesses in a 480-cycle window.
     - major
     - Striped source buffers (about 280 accesses a slot on each macro), and each intra block's source rows kept in registers for the second pass and the residual.
     - ``+test=workload`` at the chosen ``INTRA_LANES``; slot tables for 3 and 5 lanes.
   * - R4
     - A second candidate's first beats arrived before the first candidate's cost was compared and overwrote the slot that then became best.
     - major
     - ``cand_tready`` is held low at each candidate boundary until the compare is done.
     - ``+test=workload``, its last picture: eight candidates a macroblock, each better than the last, back to back.
   * - R5
     - After a core reset in mid-candidate, the next beat was taken as beat 0 of a new candidate and every later candidate set was matched to the wrong macroblock.
     - critical
     - ``cand_tuser`` carries a first-beat flag, the low macroblock-address bits and a picture-start flag. After a core reset the unit drops source and candidate beats until the first macroblock of a new picture.
     - ``+test=core_reset``: reset in mid-candidate while motion estimation keeps sending; output must resume at the next picture and match the model.
   * - R6
     - A core reset after the acknowledge left the core let ``reg_ack`` rise with zero data, and a register-port reset after the request was captured caused an access that was never issued.
     - major
     - Each domain's reset also reaches the other side's handshake, now as a synchronized level (see R15). Holding registers have no reset.
     - ``+test=core_reset_reg`` and ``+test=reg_reset``, each with an access in the first cycle after the reset ends; ``core_reset_reg`` also resets the core for one ``clk`` cycle while an acknowledge is held.
   * - R7
     - A scan-order write in mid-macroblock left blocks in two scan orders, and a λ write changed a cost in mid-decision.
     - major
     - λ and the enables are copied with each accepted header, the scan order with a picture's first header.
     - ``+test=settings``: register writes between headers; the model applies each from the stated macroblock or picture.
   * - R8
     - With the SRAM clock 0.6 to 0.9 ns early, hold on the SRAM data and mask pins still failed by up to 0.44 ns at the slow corner.
     - major
     - The SRAM clock branch arrives about 1.1 ns before the mean register arrival at the slow corner, and hold is repaired at both corners.
     - Sign-off hold at both corners in both modes, and the clock script's report of the SRAM branch (first routed run).
   * - R9
     - Output budgets were taken to lose the whole clock insertion, leaving revision B's ``cand_tready`` 0.02 ns short.
     - minor
     - Budgets count from the mean clock arrival. The launch derate (0.14 ns) and the port register's offset (at most 214 ps) are deducted in the budget table.
     - Sign-off timing of revision B, output paths at both corners.
   * - R10
     - The IR target was taken as 3% of 1.20 V (36 mV), but the targets are stated at the slow corner's 1.08 V (32.4 mV).
     - minor
     - The grid is sized for 32.4 mV per rail.
     - Sign-off ``ir``, and the project's target script holding the drop to 32.4 mV.
   * - R11
     - Raised while the reference model was checked against public implementations of the standard, after the review. The plan's loop inverts columns first so that the forward column pass feeds the inverse column pass, but the standard inverts rows first. Because of the intermediate rounding, 4.7% of reconstructed pixels differ by one from a conforming decoder's (3,000 random blocks at QP 22 to 36 with residuals within ±40, both orders computed from the model's dequantized levels), and the differences spread through intra prediction and into the reference pictures.
     - critical
     - The loop is fed by columns: the intra search hands over source and prediction columns, the forward column pass runs first, the quantizer works on coefficient rows and feeds the inverse row pass, and the reconstruction leaves by columns. A transpose for inter input and one for the memory writes sit off the turnaround path, which stays at 61 cycles with three lanes and 53 with five. The model now inverts rows first with the decoder's rounding.
     - Model test of the example coefficient (19 at horizontal frequency 1 gives 2 at the first pixel, not 1); every bench run compares the reconstruction with the model.

Second review
-------------

A second review read the plan and the requirements again, without running
anything, and raised the six cases below. R11 above is its first case. Each of
the others has a directed test, run on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A skipped macroblock sends no vector, and the decoder derives one from the neighbours that this unit decided. Motion estimation built a skip candidate at (8,0) expecting the left macroblock to take (8,0), but the unit had chosen that macroblock's zero vector, so the decoder derived (0,0) and predicted from two pixels away. B direct candidates whose co-located block is intra depend on the neighbours in the same way.
     - critical
     - A P skip is compared only when the left, upper and upper-right (or upper-left) macroblocks were all decided inter, 16x16 or skip, with forward reference 0 and one common vector equal to the candidate's. ``cand_tuser`` bit 63 marks B skip and direct candidates with spatial vectors, which are never compared.
     - ``+test=settings +case=neighbours`` (a three-row P picture and a B picture with each condition met and broken, placed so that an excluded candidate would otherwise win); the skip and spatial cases of ``tests/unit/inter``.
   * - R13
     - The source buffers are a ping-pong pair, so the header of picture N+1's first macroblock is accepted while picture N's last one is still in the loop. If the working scan order, λ or enables changed at that header, the last macroblock of N was coded with N+1's settings.
     - major
     - Already in the specification: the settings are saved beside each source buffer with its header and used by that macroblock alone. No RTL change was needed.
     - ``+test=settings`` with a scan write that lands for picture N+1 while N's last macroblock is held open, and λ and enable writes between two candidates of one macroblock; the settings checks of ``tests/unit/ctrl`` and ``tests/unit/io``.
   * - R14
     - Candidates carried only four address bits and a picture-start flag. A core reset just after the source took the first header of a new picture, with the old picture's candidates still arriving, paired the new picture with the next picture's candidates, and a field's 4,080 macroblocks keep the four bits matching for ever.
     - critical
     - ``pic_count`` (picture number modulo 8) in the source header and in ``cand_tuser``. After a core reset both streams resume at the same picture: candidates behind are dropped, and while candidates are ahead the source's picture is coded intra.
     - ``+test=core_reset`` and ``+test=core_reset_reg`` on the ``reset_pictures`` case (one reset with the candidates behind, one with them ahead); the resynchronization cases of ``tests/unit/inter``.
   * - R15
     - Each domain's reset cleared the other side's handshake synchronizers asynchronously. ``reg_rst_n`` falling inside a ``clk`` cycle could release a core-side synchronizer within its setup window, so that part of a λ load was taken, and ``rst_n`` dropped ``reg_ack`` at a requester still running on ``reg_clk``. No RTL simulation or timing check sees this.
     - major
     - Every flip-flop of the crossing is reset only from its own domain. The other domain's reset crosses as a synchronized level and clears the handshake on an edge, so a request is taken whole or cancelled.
     - ``scripts/check_reset_domains.py``, which fails on the previous crossing (``tests/cases/reset_domains``) and passes on the new one; overlapping resets in ``tests/unit/io``; ``+test=core_reset_reg`` and ``+test=reg_reset``.
   * - R16
     - The plan's intra search produced only SAD, and its one Hadamard unit served the candidates, so an intra and an inter coding with the same residual would be weighed by SAD against SATD.
     - major
     - Already in the specification: the intra search has its own ``mdu_satd4`` on source minus the chosen prediction, and the decision weighs ``16*SATD`` on both sides.
     - Model test of equal residuals giving equal distortion and a tie; every bench run compares the decisions with the model.
   * - R17
     - A skip best candidate went through the loop like any other: with a source of its prediction plus a flat 2 at QP 0, each block got a DC level of 16, the loop wrote the prediction plus 2 over the slot and the upper-row edges, and the decoder, which rebuilds a skip as its prediction, drifted.
     - critical
     - The inter block commands of a skip carry ``zero_levels``, and the loop takes each block's prediction as its source, so that every level is zero and the reconstruction is the prediction. The decision codes a skip with cbp 0 and costs it without cbp or block bits.
     - ``+test=skip`` (P and B pictures), which checks every packet of mb_type 4 for cbp 0, no pairs and its prediction as its reconstruction, beside the model comparison.
   * - R18
     - The dense rate was given for three lanes only. At five lanes the intra search's reads lengthen the candidate-boundary pauses to up to 19 cycles, so the inter loop starts later.
     - major
     - The intra search and the candidate reads now take turns at the source memories, and the reconstruction output reads after both. All-noise content at QP 0 takes 613.1 cycles a macroblock at five lanes and 610.4 at three, and the workload 614 and 611 (f450ff2).
     - ``make check-rate-five-lanes`` at five lanes, which failed at 644.4 before the change; ``+test=workload`` at three.
   * - R19
     - The levels-memory writer must read a buffer, but each buffer was said to have one read port, held by its estimator. Read literally, a dense buffer turned over in 108 cycles and the dense rate came to about 662.
     - minor
     - The specification now states the writer's own read path, two levels a word, which writes a block's words while its estimate runs.
     - The dense picture of ``+test=workload`` (611 cycles at f450ff2); the loop unit bench's buffer checks.
   * - R20
     - A block with no nonzero level has no level to read, so by the text its ``est_done`` never came and its buffer never became free.
     - minor
     - A block without levels finishes at once when no pair is in flight, and in the cycle after ``block_done`` otherwise.
     - ``+test=skip`` (every block of a winning skip is empty); the estimator's unit bench.
   * - R21
     - The third buffer and the wider decision multiply were missing from the RTL changes after the freeze and from the size and utilization figures.
     - minor
     - Listed with their reason under RTL freeze in the specification; the placed utilization on the frozen outline is reported by ``make check-floorplan``.
     - ``make check-floorplan`` in CI; the run that lays out the change.

The change that shared the two estimators between intra and inter blocks,
added a third level buffer and made the decision wait for the loop's stores,
for the rate with dense residuals, was reviewed in the same way by a reviewer
who had only the requirements and the changed plan (R17 to R21). That review
found the dense rate, the memory access counts, the decision multiply's
width, the estimator timing and the turnaround consistent, and no fault in
output stalls, back-to-back swaps of the levels memories or a QP change
between macroblocks. It asked for all-noise content at QP 43 to 48, where
the chroma QP differs from the luma QP: 583.3 to 583.7 cycles a macroblock
at three lanes at f450ff2 (the Rate section of the specification).

The first review found no fault in the macro area (580,476 um2), the L-shaped area,
the pin counts against the edge lengths, the 56-cycle turnaround count, the
real-time rate, or revision B's budgets and pin move.

R5's fix adds one flag to the candidate sideband beyond the plan's: ``pic_first``
(bit 59). Without it, a candidate of an old macroblock whose low address bits
happen to match would be taken after a reset, since motion estimation keeps
sending while the unit resynchronizes.

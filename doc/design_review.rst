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
     - ``+test=workload`` prints ``cycles_per_macroblock`` (at most 640 with eight candidates); the slot tables in the specification count each memory port's accesses.
   * - R2
     - With ``ent_tready`` low for 100 cycles the next intra block overwrote held levels, and with ``rec_tready`` low the next reconstruction overwrote unsent pixels.
     - critical
     - The levels memories swap roles by pointer after each decision. No writer passes the output reader: the loop or ``cand_tready`` stalls on the ``rec_busy`` and ``ent_busy`` flags.
     - ``+test=stalls`` (two seeds) and ``+test=long_stalls``, checked against the model.
   * - R3
     - At three lanes the source buffer needed 544 accesses in a 480-cycle window.
     - major
     - Striped source buffers (about 280 accesses a slot on each macro), and each intra block's source rows kept in registers for the second pass and the residual.
     - ``+test=workload`` at the chosen ``INTRA_LANES``; slot tables for 3 and 5 lanes.
   * - R4
     - A second candidate's first beats arrived before the first candidate's cost was compared and overwrote the slot that then became best.
     - major
     - ``cand_tready`` is held low at each candidate boundary until the compare is done.
     - ``+test=improving``: eight candidates a macroblock, each better than the last, back to back.
   * - R5
     - After a core reset in mid-candidate, the next beat was taken as beat 0 of a new candidate and every later candidate set was matched to the wrong macroblock.
     - critical
     - ``cand_tuser`` carries a first-beat flag, the low macroblock-address bits and a picture-start flag. After a core reset the unit drops source and candidate beats until the first macroblock of a new picture.
     - ``+test=core_reset``: reset in mid-candidate while motion estimation keeps sending; output must resume at the next picture and match the model.
   * - R6
     - A core reset after the acknowledge left the core let ``reg_ack`` rise with zero data, and a register-port reset after the request was captured caused an access that was never issued.
     - major
     - Each domain's reset also clears the other side's handshake synchronizers. Holding registers have no reset.
     - ``+test=core_reset_reg`` and ``+test=reg_reset``, each with an access in the first cycle after the reset ends.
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
     - None in this revision. Adding a third transpose on the turnaround path costs about 9 cycles, past the 56-cycle limit. A fix that keeps two transposes on that path feeds the loop by columns: the lanes predict a column a cycle, the forward column pass runs first, the quantizer works on rows and feeds the inverse row pass, and the reconstruction leaves by columns, with a transpose for the memory writes and one for inter input off the critical path. It changes the intra search and the loop and needs its own review.
     - Open. The model follows the plan, so the testbench cannot see it; a comparison with a conforming decoder's reconstruction would.

The review found no fault in the macro area (580,476 um2), the L-shaped area,
the pin counts against the edge lengths, the 56-cycle turnaround count, the
real-time rate, or revision B's budgets and pin move.

R5's fix adds one flag to the candidate sideband beyond the plan's: ``pic_first``
(bit 59). Without it, a candidate of an old macroblock whose low address bits
happen to match would be taken after a reset, since motion estimation keeps
sending while the unit resynchronizes.

Integration notes
=================

These notes are for you if you place the mode-decision unit in the encoder's
top level. The ports, packets and registers are in the interface description,
and the function and physical plan in the specification.

Placement at the top
--------------------

The block is L-shaped. Its northeast corner, about 40% of the width and 45% of
the height, is left to motion estimation's search-window memories, and the
block puts nothing there: no cell, no wire and no supply strap. The abstract
gives the L outline.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``src_*``, ``reg_*``, ``scan_*``, ``test_mode``
   * - south
     - ``rec_*``, ``ent_*``, ``clk``, ``rst_n`` (``clk`` below the L's centroid)
   * - notch, horizontal inner edge (revision A)
     - ``cand_*``, packed toward the inside corner
   * - notch, vertical inner edge (revision B)
     - ``cand_*`` in the same order, packed toward the inside corner

Signals use Metal1 to Metal5 inside the block. The supply pins are on the
TopMetal1 straps, which run north to south. TopMetal2 is yours.

Clocks and resets
-----------------

``clk`` (140 MHz) and ``reg_clk`` (25 MHz) are asynchronous to each other, and
the block synchronizes everything that crosses between them. Drive each reset
low asynchronously. The block releases it through its own synchronizer, so the
release needs no timing from you. Hold both resets low together at power-on.

The port budgets count from the mean clock arrival at the block's port
registers, which lie within 214 ps of it, so you can budget the top-level
paths without the block's insertion delay.

.. list-table:: Outside budgets (slow corner)
   :header-rows: 1

   * - Interface
     - Revision A (ns)
     - Revision B (ns)
   * - source
     - 3.57
     - 3.57
   * - candidates
     - 2.86
     - 3.71
   * - reconstruction
     - 3.21
     - 3.21
   * - entropy
     - 3.21
     - 3.57
   * - register port (on ``reg_clk``)
     - 20 each way
     - 20 each way

Source and motion estimation
----------------------------

The source's sender and motion estimation must count pictures alike, modulo
8, and send the count in each source header (``pic_count``, bits 41:39) and on
every beat of the picture's candidates (``cand_tuser`` bits 62:60), so that
after a core reset the unit resumes both streams at one picture. Motion
estimation must also set ``spatial`` (``cand_tuser`` bit 63) on a B skip or B
direct candidate whose co-located block is intra. The unit compares a P skip only when its decided neighbours
make the decoder derive the same vector, so motion estimation may send skips
freely: one that would drift is received and dropped from the comparison.

Test
----

``scan_en`` and ``test_mode`` are low in functional use and ``scan_out`` is then
low. In scan shift both are high, both clocks run at 25 MHz, and eight chains
run from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 starts with the ``reg_clk``
registers and crosses to ``clk`` through a lockup latch, so ``scan_in[0]`` is
timed against ``reg_clk``.

Power
-----

The block's static IR drop is held to 32.4 mV per rail, 3% of the slow corner's
1.08 V. The chip's own drop from its bumps to the block's TopMetal1 pins comes
on top, so the chip budget for the block's supply must allow for the block's
share.

Views
-----

For each revision the hand-off holds the views below. ``make handoff
FLOW_VARIANT=eco`` writes them to ``build/mdu/handoff/eco`` from revision A's
final database, and ``make handoff FLOW_VARIANT=revb`` to
``build/mdu/handoff/revb`` from revision B's, with revision B's budgets in
its functional SDC, and each then checks them. The current state of each view is in the
README.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - View
     - Written from
   * - ``mdu.gds``, ``mdu.lef``
     - layout and abstract
     - the final database
   * - ``mdu.v``, ``mdu.spef``
     - netlist and parasitics
     - the final database and its extraction
   * - ``mdu_func.sdc``, ``mdu_shift.sdc``
     - functional and scan shift modes
     - the mode's constraints, evaluated on the final database
   * - ``mdu_slow.lib``, ``mdu_fast.lib``
     - timing models
     - the netlist, parasitics and ``mdu_func.sdc`` of the hand-off

Each SDC stands alone. It sources no file and reads no Tcl variable, so you
can read it with the netlist and SPEF in any SDC reader. It is written with
the clock tree built: both clocks are propagated, and the SRAM clock pins
carry no ideal latency. The port budgets count from one register clock pin
per clock (``-reference_pin``), the one nearest the mean register arrival at
both corners, and the file's header gives those mean arrivals. The
functional SDC holds ``scan_en`` and ``test_mode`` at 0 by case analysis, and
the shift SDC holds both at 1.

The timing models are characterised in the functional mode. They carry no
arc on ``scan_en`` or ``test_mode``, and each reset pin has arcs only to its
own synchronizer, against that synchronizer's clock. You need not meet them,
because a late release there costs at most one cycle of the synchronizer.
Each corner's model is written in a session of its own, since with both
corners loaded the fast model takes the slow corner's delays and would hide
hold misses at the top level. The models count from the block's clock pin,
with the source latency set to zero, and their libraries are named
``mdu_slow`` and ``mdu_fast``.

``make check-handoff`` reads the hand-off in a fresh ``sta`` session with the
kit's Liberty only. It fails if an SDC holds anything other than SDC commands
on SDC object queries, if a name in it matches nothing, if an exception has
no comment beside it, if a clock is not propagated, if a pin carries an ideal
latency, if a test pin is not in its mode's state, if a reset reaches a
register past its synchronizer in the functional mode, or if a model has an
arc on a test pin or a reset arc that is against the other clock or nearer in
value to a fresh model with the test-mode bypass than to one of the
functional mode. Before that, the
hand-off target reads each SDC back on the final database and compares its
constraints with those of the session that wrote it.

A trial hand-off can be written from an earlier database, for example
``make handoff HANDOFF_STAGE=4_cts`` from the clock tree stage. That stage has
no GDS and no SPEF, so the hand-off holds neither. The SDC and the models are
then written on parasitics estimated from the placement, and the check times
the netlist without wire parasitics.

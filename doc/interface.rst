Mode-decision unit interface
============================

The mode-decision unit (``mdu``) takes a source macroblock and up to eight inter
candidates for it, and sends the chosen coding to the entropy coder and the
chosen reconstruction to deblocking. This page gives what you see at its pins,
enough to build a testbench or a neighbouring block from it. Pixels are 8-bit
unsigned. Pixel ``i`` of a beat lies in ``tdata[8*i+7:8*i]``, pixel 0 being the
leftmost.

Ports
-----

Every input is registered in the first flip-flop after its pin, and every
output comes straight from a flip-flop. All stream ports follow AXI4-Stream: a
beat moves on a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both
high, and a source that raised ``tvalid`` keeps it and its data until the beat
moves.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``src_tdata``
     - in
     - 64
     - ``clk``
     - source macroblock: a header beat, then 48 pixel beats
   * - ``src_tvalid``, ``src_tlast``
     - in
     - 1 each
     - ``clk``
     - ``src_tlast`` on the 49th beat
   * - ``src_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``cand_tdata``
     - in
     - 128
     - ``clk``
     - candidate predictions, 16 pixels a beat
   * - ``cand_tuser``
     - in
     - 64
     - ``clk``
     - candidate sideband, on every beat
   * - ``cand_tvalid``
     - in
     - 1
     - ``clk``
     -
   * - ``cand_tready``
     - out
     - 1
     - ``clk``
     -
   * - ``ent_tdata``
     - out
     - 64
     - ``clk``
     - mode, vectors and run-level pairs
   * - ``ent_tvalid``, ``ent_tlast``
     - out
     - 1 each
     - ``clk``
     - ``ent_tlast`` on the last beat of a macroblock
   * - ``ent_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``rec_tdata``
     - out
     - 128
     - ``clk``
     - reconstruction, 16 pixels a beat
   * - ``rec_tvalid``, ``rec_tlast``
     - out
     - 1 each
     - ``clk``
     - ``rec_tlast`` on the 24th beat
   * - ``rec_tready``
     - in
     - 1
     - ``clk``
     -
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 25 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``, ``reg_wr``
     - in
     - 1 each
     - ``reg_clk``
     - request, and write (1) or read (0)
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, low in functional use
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs, low in functional use

Source packet
-------------

A source packet is one header beat and 48 pixel beats. Pixel beats 0 to 31
carry the luma rows, each row as a left half (even beat) and a right half (odd
beat). Beats 32 to 39 carry Cb rows 0 to 7 and beats 40 to 47 carry Cr rows 0
to 7. ``src_tlast`` is high on the last pixel beat and low on every other beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``qp``
     - quantization parameter, 0 to 63
   * - 7:6
     - ``pic_type``
     - 0 I, 1 P, 2 B (3 is taken as B)
   * - 8
     - ``field_pic``
     - 1 for a field picture
   * - 15:9
     - ``mb_x``
     - macroblock column, 0 to 119
   * - 22:16
     - ``mb_y``
     - macroblock row
   * - 38:23
     - ``mb_addr``
     - macroblock address, ``mb_y * 120 + mb_x``
   * - 41:39
     - ``pic_count``
     - picture number modulo 8, the same in every macroblock of a picture
   * - 63:42
     -
     - zero

Macroblocks arrive in raster order within a picture, and the first macroblock
of a picture has ``mb_x`` and ``mb_y`` both zero. Every picture is 120
macroblocks wide. The unit keeps no count of rows, so a picture ends where the
next picture's first macroblock arrives. The unit does not check ``mb_addr``
against ``mb_x`` and ``mb_y``. A ``src_tlast`` on a beat other than the 49th,
or a missing one, makes the unit resynchronize as after a core reset. An early
``src_tlast`` ends the dropped packet, so the next beat is examined as a
header. After a missing one the unit drops beats up to the next ``src_tlast``.
Macroblocks accepted before the error are still decided, each with its
candidates or a first part of them, possibly none, and the candidate input
resumes as after a core reset.

Candidates
----------

Each P or B macroblock gets one to eight candidates from motion estimation, an
I macroblock none. A candidate is 24 beats. Beats 0 to 15 carry luma rows 0 to
15. Beats 16 to 19 carry Cb rows in pairs (beat ``16+i`` has row ``2i`` in
pixels 0 to 7 and row ``2i+1`` in pixels 8 to 15), and beats 20 to 23 carry Cr
rows in the same way. The source buffers use the same layout, so beat ``k`` of a
candidate lines up with word ``k`` of the source.

``cand_tuser`` carries, on every beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``first``
     - high on beat 0 of a candidate
   * - 1
     - ``last``
     - high on every beat of the last candidate of the macroblock
   * - 5:2
     - ``mb_addr_low``
     - ``mb_addr[3:0]`` of the macroblock that the candidate belongs to
   * - 8:6
     - ``shape``
     - 0 16x16, 1 16x8, 2 8x16, 3 8x8, 4 skip, and 5 B direct and 6 symmetric, in B pictures only
   * - 10:9
     - ``part``
     - partition whose vectors this beat carries
   * - 12:11
     - ``ref_fwd``
     - forward reference index
   * - 14:13
     - ``ref_bwd``
     - backward reference index
   * - 25:15
     - ``mv_fwd_x``
     - forward vector, quarter pixels, two's complement
   * - 36:26
     - ``mv_fwd_y``
     -
   * - 47:37
     - ``mv_bwd_x``
     - backward vector
   * - 58:48
     - ``mv_bwd_y``
     -
   * - 59
     - ``pic_first``
     - high on every beat of the candidates of the first macroblock of a picture
   * - 62:60
     - ``pic_count``
     - ``pic_count`` of the picture that the candidate belongs to, as in the source header
   * - 63
     - ``spatial``
     - high when a B skip or B direct candidate takes its vectors from spatial neighbours, because its co-located block is intra

Shapes 16x16, skip, B direct and symmetric have one partition, 16x8 and 8x16
two, and 8x8 four. Beat ``b`` carries partition ``b mod N`` of a shape with
``N`` partitions, so every partition appears on several beats with the same
values. ``shape``, ``last``, ``mb_addr_low``, ``pic_first``, ``pic_count`` and
``spatial`` are the same on all 24 beats. The unit takes the partition from the
beat number and does not read ``part``, which is carried for motion
estimation's own checks.
Partitions are numbered in raster order (16x8: upper then lower; 8x16: left then
right).

The unit takes the candidates of a macroblock only after it has started that
macroblock. One beat can be taken before its macroblock has started. It waits
in the input register, and a core reset loses it. The unit holds
``cand_tready`` low at each candidate boundary while it compares the finished
candidate, for 12 cycles, or up to 20 where the intra search or the transform
loop is using the source or candidate memories. Once the streams are in step, a
candidate whose ``mb_addr_low``, ``pic_first`` or ``pic_count`` does not match
the macroblock in process, or whose beat 0 lacks ``first``, is received and
dropped. A ``first`` in the middle of a candidate
drops the partial one and starts a new candidate. Motion estimation sends each macroblock's
candidates complete and in order. If the candidate that carries ``last`` is
dropped, the macroblock waits for a later candidate with ``last``.

Entropy packet
--------------

Each macroblock gives one packet: a header beat, one vector beat for each
partition of an inter macroblock, and the run-level pairs, two a beat.
``ent_tlast`` marks the last beat of the packet.

A skip macroblock (``mb_type`` 4) has ``cbp`` 0 and no pairs, so its packet is
the header beat and one vector beat. The vector beat gives the candidate's
vectors, although the bitstream codes none for a skip.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``mb_type``
     - the candidate's shape (0 to 6) for inter, 8 for intra
   * - 9:4
     - ``qp``
     - from the source header
   * - 15:10
     - ``cbp``
     - coded block pattern: bit ``b`` set when block ``b`` has a nonzero level
   * - 27:16
     - ``intra_modes``
     - luma intra mode of block ``b`` in bits ``16+3b`` to ``18+3b``, zero for inter
   * - 29:28
     - ``chroma_mode``
     - chroma intra mode, zero for inter
   * - 31:30
     - ``pic_type``
     - from the source header
   * - 32
     - ``field_pic``
     - from the source header
   * - 33
     - ``scan_field``
     - scan order of the levels: 0 zigzag, 1 field
   * - 47:34
     -
     - zero
   * - 63:48
     - ``mb_addr``
     - from the source header

Blocks are numbered 0 to 3 for the luma 8x8 blocks in raster order, 4 for Cb
and 5 for Cr.

.. list-table:: Vector beat, one for each partition in order
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - forward vector x
   * - 21:11
     - forward vector y
   * - 32:22
     - backward vector x
   * - 43:33
     - backward vector y
   * - 45:44
     - forward reference index
   * - 47:46
     - backward reference index
   * - 49:48
     - partition
   * - 63:50
     - zero

Run-level pairs follow for each block whose ``cbp`` bit is set, in block order.
Within a block the pairs run in reverse scan order, from the last nonzero level
down, which is the order in which the entropy coder writes them. ``run`` counts
the zero levels that precede the level in scan order, down to the next nonzero
level or to position 0. A beat holds the first pair in bits 31:0 and the second
in bits 63:32. The last beat can hold one pair only, and its upper half is zero.

.. list-table:: Pair
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - level, two's complement, never zero
   * - 17:12
     - run
   * - 20:18
     - block
   * - 21
     - high on the last pair of its block
   * - 30:22
     - zero
   * - 31
     - high for a pair, low for an empty half

Reconstruction packet
---------------------

Each macroblock gives 24 beats in the candidate layout: luma rows 0 to 15, then
Cb and Cr rows in pairs. ``rec_tlast`` marks beat 23. Each output stream
carries its packets in macroblock order. The two streams are independent: each
stalls only on its own ``tready``, and neither waits for the other.

Registers
---------

The register port uses a four-phase handshake on ``reg_clk``. You raise
``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and hold them all
until ``reg_ack`` rises. After a read, ``reg_rdata`` is valid from the edge on
which ``reg_ack`` is seen high until ``reg_req`` falls. You then lower
``reg_req``, and the unit lowers ``reg_ack``. A new request may start once
``reg_ack`` is low. At the rated clocks, ``reg_ack`` is high by the sixth
``reg_clk`` rising edge after ``reg_req`` rises, and low by the second after it
falls, in simulation. Each synchronizer can add an edge in silicon.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x4D44_0041
     - fixed identifier
   * - 0x01
     - ``LAMBDA_INTRA``
     - read, write
     - 0x0000_0040
     - bits 15:0, λ for intra decisions, unsigned with 4 fraction bits
   * - 0x02
     - ``LAMBDA_INTER``
     - read, write
     - 0x0000_0040
     - bits 15:0, λ for inter decisions, unsigned with 4 fraction bits
   * - 0x03
     - ``SCAN``
     - read, write
     - 0
     - bit 0, scan order: 0 zigzag, 1 field
   * - 0x04
     - ``ENABLE``
     - read, write
     - 0x0000_0F7F
     - bits 6:0 enable candidate shapes 0 to 6; bits 11:8 enable chroma modes DC, horizontal, vertical and plane (DC is always allowed)
   * - 0x05
     - ``STATUS``
     - read
     -
     - bits 15:0 macroblocks decided since the core reset, modulo 65536; bit 16 resynchronizing, high from a core reset or an ``src_tlast`` error until the header of a picture's first macroblock is accepted
   * - other
     -
     -
     -
     - read as zero, writes ignored

Unused bits read as zero and are ignored on writes. Settings take effect at
macroblock boundaries, so that one macroblock is never coded with two sets of
values. λ and the enables are saved beside the source buffer when a source
header is accepted, and apply to that macroblock alone, whenever it is
processed. The scan order is saved when the header of the first macroblock of a
picture is accepted, and applies to the whole picture. Because the source
buffers are a ping-pong pair, the header of the next macroblock, and of the
next picture, is usually accepted while the current one is still being
processed. The current macroblock keeps its own saved settings.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A register write and a source header
     - The header uses the new value if it is accepted after ``reg_ack`` rises for the write, and the old value if it is accepted before ``reg_req`` rises. Between these, either value may apply.
   * - A register read and a write of the same register in the core
     - Not possible: the register file is written only from the register port, one access at a time.
   * - Reconstruction and entropy output of one macroblock
     - Both start when the macroblock is decided, on their own streams, in either order. Each stream stalls only on its own ``tready``.
   * - Output stall and the next macroblock
     - The next macroblock runs until it would overwrite data that has not been sent. The unit then holds ``cand_tready`` low, or stops its transform loop, until the data has gone. Nothing is dropped. With ``ent_tready`` low, one decided macroblock can wait behind the packet on the port, and the levels of both packets are sent as decided.
   * - Candidate and source for one macroblock
     - Candidates are taken only after the whole source packet of their macroblock has been accepted and the previous macroblock has been decided. One beat can be taken before its macroblock has started. It waits in the input register, and a core reset loses it.

Resets
------

``rst_n`` clears the whole ``clk`` domain: macroblocks in flight, the register
file (back to its reset values) and the core side of the register-port
handshake. ``reg_rst_n`` clears only the ``reg_clk`` side of the handshake.
Both resets are asserted at once and released through a two-stage synchronizer
in their own domain.

While ``rst_n`` is low, ``src_tready``, ``cand_tready``, ``ent_tvalid`` and
``rec_tvalid`` are low. After both resets together, as at power-on, the unit
takes the next source beat as a header. The candidate input resumes as after
a core reset alone. After a core reset alone, the unit
drops source beats up to a ``src_tlast`` and then drops whole packets until the
header of the first macroblock of a picture. It also drops candidate beats
until a beat 0 with both ``first`` and ``pic_first`` high. The two streams then
resume at the same picture, by ``pic_count``. With ``d`` the candidate's
``pic_count`` minus the source's, modulo 8:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Outcome
   * - 0
     - The streams are in step, and the candidate is taken once the first macroblock of the picture is in process.
   * - 1 to 3
     - The candidates are ahead. Every macroblock of the source's picture is decided without candidates, as in an I picture, while the candidate beat waits with ``cand_tready`` low until the source reaches its picture.
   * - 4 to 7
     - The candidates are behind. They are dropped up to the next beat 0 with ``pic_first`` high, and compared again. The test is made when a P or B macroblock is in process, so behind candidates wait with ``cand_tready`` low while the source's picture is an I picture.

Until a candidate is taken, each beat 0 with ``first`` and ``pic_first`` is
tested once a P or B macroblock that starts a picture is in process. One with
``d`` = 0 and another ``mb_addr_low`` is dropped, and the search goes on.

Packets that had not been fully sent are lost. ``STATUS`` bit 16 is high from a
core reset or an ``src_tlast`` error until the header of a picture's first
macroblock is accepted.

Each side of the register-port handshake is reset only by its own domain's
reset. The other domain's reset reaches it as a synchronized level, which
clears the handshake on a clock edge, so a request is either taken whole or
cancelled.

The port side sees a core reset on the second ``reg_clk`` edge after ``rst_n``
falls. A request that has not been acknowledged is then withdrawn, and since
``reg_req`` is still high it is sent again about four ``reg_clk`` cycles after
the core reset ends, so a write lands after the reset and a read returns the
reset value. If the acknowledge had already left the core, ``reg_ack`` can
still rise on the first or second ``reg_clk`` edge with the data read before
the reset. That access is complete and is not repeated. From the third edge
after ``rst_n`` falls until the core has left reset, ``reg_ack`` stays low, and
an acknowledge that is already high falls on that edge. This holds also for a
core reset shorter than a ``reg_clk`` cycle.

``reg_ack`` falls as soon as ``reg_rst_n`` falls, and requests are ignored until
about four ``reg_clk`` cycles after that reset ends. A request that the core
has taken by the second ``clk`` edge after ``reg_rst_n`` falls completes in the
register file without an acknowledge. Any other request is cancelled and the
registers stay unchanged. Address, write flag and data are held through the
reset. The register values are unchanged by ``reg_rst_n``. A ``reg_req`` still
high when ``reg_rst_n`` ends is taken as a new request.

A reset ends in its own domain on the second rising edge after its pin rises.
``src_tready`` and ``cand_tready`` rise on the next edge after that, so a beat
offered in the first cycle after ``rst_n`` rises waits two or three cycles and
is then taken. A ``reg_req`` raised in the first ``reg_clk`` cycle after either
reset rises is taken once both resets have ended.

Run 1: first synthesis of the whole design
==========================================

The first synthesis of the full RTL (all units, nine memories, five intra
lanes) ran through ORFS with the flow's settings (ABC area script, flat). The
netlist came out at four to five times the planned size.

.. code-block:: text

   RTL about 23:00        339,643 cells, 180,054 buffers, 159,587 without buffers and ties, 19,888 flops
   RTL at 23:14 (run 2)   324,337 cells, 172,046 buffers, 152,289 without buffers and ties, 19,100 flops

The plan has about 33,000 cells, and the sign-off ceiling is 99,000 (1.5 times
the locked 66,000). Flip-flops alone were 19,100, at about 49 um2 each in this
kit, whose only D flip-flop has a reset. By unit, the flip-flops were 8,587 in
the transform loop, 4,811 in the intra search and 2,587 in the inter cost. A
hierarchical synthesis for the breakdown put the intra reference unit at 18.0k
cells, the loop's dequantizer at 15.3k, its level buffer at 15.0k, its
quantizer at 12.7k and its reconstruction at 10.1k.

Fix that followed: area rounds on the intra search (fixed-mode lanes, one
difference stage, spare memory words in place of 512 flip-flops of edges), the
inter cost (SATD from pair maxima, 67k to 46k um2) and the loop, recorded in
later runs. ``INTRA_LANES`` moves the total by about 3,000 cells between 5 and
3 lanes, so it cannot close the gap alone.

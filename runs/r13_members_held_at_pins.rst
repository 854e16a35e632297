Run 13: fence members held at their pins
========================================

Run 12 left about 1,400 other cells in the rows that the fence members share
with them, and the worst global-route paths still crossed ``u_cand1`` and
``u_cand0`` from there. Run 13 (ec9b779) keeps nothing but members in the
bands during global placement. Before it, ``flow/pre_global_place.tcl`` puts
the read registers beside their pins (rows 1 and 2 beyond the halo), puts
every other member at its first macro pin in rows 3 to 8, moves each
member's tie cells with it, holds all of them (FIRM), and blocks every band
for the placer. After global placement the fences and the blockages are
removed, the read registers are put at their pins again (with any buffers
the placer added), and the detailed placer legalizes everything. Run 12's
synthesis was copied, and the stages ran on 6 threads.

.. code-block:: text

   SRAM read registers: 493 placed beside their pins, 19 outputs unread
   Pin band members: 2332 placed at their pins, 3474 held and 9 bands blocked for global placement
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6100.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 13
   * - cells in the four channels (3,069 members)
     - 4,465
     - 3,092
   * - nets more than 100 um round a macro row, after global placement
     - 540, 217 mm
     - 471, 188 mm
   * - placed WNS, TNS (no timing repair yet)
     - -0.642 ns, -14.5 ns
     - -1.967 ns, -91.9 ns
   * - after the tree, before and after 400 rounds of repair
     - -3.383, -1.027 ns
     - -5.821, -1.851 ns (4,121 endpoints)
   * - hold buffers after the tree
     - 4,132
     - 2,804
   * - global route overflow, wire length
     - 0, 14,501,296 um
     - 0, 14,572,353 um
   * - global route before repair
     - -4.28 ns, TNS -860.3 ns
     - -3.84 ns, TNS -1,134.8 ns
   * - global route after repair
     - -1.94 ns, TNS -440.3 ns, hold +0.05 ns
     - **-0.56 ns, TNS -158.0 ns, hold +0.08 ns**

Run 13 places worse but ends much better. The placed report times the
design before any repair: its worst paths are now the write-side members'
fanin, which the hold at the pins stretched (``u_mv_pred.pending[0]`` to
``upnb_address[7]``, -1.967 ns; the level buffer's request to the entropy
output's read control, -1.70 ns), and repair mends them. After the tree the
worst endpoints were scan enables of registers held in the bands. On the
global routes before repair the worst path is a write-data select, from
``u_loop.client_request[0]`` through a chain of eight placement buffers with
nets of 0.19 to 0.29 pF, to ``u_src1``'s ``A_DIN[3]`` (-3.84 ns against the
SRAM's clock, 1.1 ns early). After repair the worst endpoint is an SATD
piece fed by a source read (``u_inter.piece[0][7]``), with 736 endpoints
failing.

.. image:: ../doc/placed_run13.png
   :width: 640

Run 13 is the first run since run 8 that reaches global route close enough
to start detailed routing (no overflow, -0.56 ns). It has not been routed
yet: routing, antenna repair and the final stages take about two and a half
hours here, and the whole sign-off run about one and a half more. Run 14
holds only the read registers at their pins (``PIN_BAND_HOLD = read``) and
frees the write-side members, to see whether their fanin costs less there.

Run 17: make signoff from a clean checkout, with the fitted layer table
=======================================================================

Run 17 is ``make signoff NUM_CORES=8`` in a fresh checkout with an empty
build folder, the first full run of the present RTL (f67cb02) with the
changes that runs 13 to 16 called for: the register-naming synthesis
(``SYNTH_REGISTER_NAMES=1``, run 15), the scan stitch that keeps
synchronizer first stages off the lockup latch and buffers the scan outputs
(32295f0), and the layer capacitance fitted to run 13's extraction for global
route and the ECO stage (run 16). The checkout was b89e5dc at the start and
was moved to ad628b0 while synthesis ran, before any stage had read the
constraints; the two commits differ only in ``constraints/mdu_flow.sdc``,
which now bounds ``scan_en`` and ``test_mode`` by the shift period (run 16's
setup repair had ended on a scan enable pin, a path that no mode times at
speed). Every stage ran on 8 threads, beside other jobs on the same machine
(the ECO stage tests of run 18 on 3 to 4 threads, then the sign-off run).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage (end time)
     - Result
   * - synthesis (23:08)
     - 309,973 cells with buffers; the register-naming synthesis
   * - floorplan and placement (23:34)
     - starting utilization 52.25% of the L core (55.24% with the 176,492 um2
       of placement buffers); eight chains of 2,445 to 2,446 flops;
       ``make check-floorplan`` passes on 3_place.odb, so no chain passes
       from a synchronizer's first stage to the lockup latch
   * - placed timing (``make place-report``, ideal clocks)
     - -1.199 ns, TNS -174.5 ns; worst from ``u_loop.u_recon.out_tag[2]``
       to ``u_intra.u_ref.uprow_chroma_write_data[5]``, then the loop's
       fetch rows from the candidate read strobe
   * - clock tree and its repair (23:48)
     - -0.596 ns after 480 rounds, worst ``u_lvl0.u_macro/A_MEN``; 3,107 hold
       buffers
   * - global route (00:18)
     - no overflow, 14,514,148 um; before repair -3.73 ns, TNS -1,099.9 ns,
       the worst paths single-drive cells on 0.25 to 0.5 pF (the vector
       predictor's neighbour write data from ``pending[4]``, the source
       write address, the inter clock-gate enable); repair_design: 168
       buffers in 169 nets, 17 cells resized; after 200 rounds of setup
       repair -0.78 ns, TNS -234.7 ns; hold +0.08 ns after 118 buffers
   * - detailed route (02:38)
     - 44,596, 12,177, 10,321, 173 and 0 violations in passes 0 to 4; 410
       antenna violations, 646 diodes, then 7,966, 610, 389, 3 and 0; 15
       nets still over the antenna ratio
   * - final report and GDS (02:52)
     - GDS 221 MB

Extraction against the estimate
-------------------------------

The ECO stage reads the final report's extraction (nominal) at both corners
before it changes anything: setup -0.44 ns, TNS -3.99 ns, hold -0.02 ns.
Run 13 read -3.33 ns, TNS -118.5 ns at the same point. On the fitted table
the global route's estimate (-0.78 ns) now lies below the extraction instead
of 2.8 ns above it, and the ECO stage's fresh global route of the routed
database reads -0.81 ns, TNS -242.9 ns, on the same table.

ECO stage and the end of make signoff
-------------------------------------

``make signoff`` went on to the ECO stage of ad628b0 at 02:52. It read
the extraction as above, repaired on the global routes' estimate
(repair_design: 81 buffers in 82 nets; setup repair ended at -1.086 ns,
TNS -393.1 ns on the estimate), changed 545 cells and cleared the wires of
1,237 nets; its incremental global route ended with congestion (GRT-0115),
and its detailed route's first pass left 5,483 violations. It was stopped
there at 03:31, since the machine's memory was nearly all in use (the
sign-off run below held about 20 GB and its DRC and IR jobs 10 GB more,
the ECO stage 11.6 GB). That ended the ``make signoff`` invocation with an
error, before its own sign-off run and checks, so ``make signoff`` has still
not run end to end.

Sign-off of the base variant
----------------------------

``signoff run signoff/mdu.toml -D variant=base -j 6 --record`` started at
02:52 on the base variant's final database, beside the ECO stage.

Why the flow's timing differed from sign-off's
----------------------------------------------

Sign-off's worst setup path is an SRAM read, ``u_cand0.u_macro/A_DOUT[60]``
to ``u_cand0.read_data[60]``: the macro's clock arrives at 1.674 ns, its
access takes 5.44 ns at the slow corner, and seven ``sg13g2_dlygate4sd3_1``
hold cells (about 0.63 ns each) follow it, for -2.382 ns. The flow's own
timing of the same final database (6_final.odb, 6_final.sdc, the nominal
extraction at both corners, read by a probe script not committed) reported
the macro's clock at -1.100 ns, "clock network delay (ideal)", and +0.300 ns
for that path. Every SDC that the flow wrote from placement on
(3_place.sdc to 6_final.sdc) carries ``set_clock_latency -1.1`` on the nine
``A_CLK`` pins: the functional constraints set it before the tree exists,
and the tree stage sources them again with the tree built, which does not
take a latency off. A latency on a pin overrides the propagated arrival
there, so after the tree the flow timed the SRAMs as clocked 2.6 to 2.8 ns
before the tree clocks them:

- The tree stage's hold repair began at -1.544 ns on
  ``u_cand0.read_data[60]`` and put 3,107 hold cells in, the SRAM reads'
  delay chains among them. Sign-off reads that path's hold at +2.797 ns at
  the fast corner.
- Paths into the SRAMs (address, write data, enables) looked 2.6 ns worse
  for setup, and took the repair there (``u_lvl0.u_macro/A_MEN`` after the
  tree, ``u_src0.u_macro/A_DIN[20]`` in the ECO stage), and 2.6 ns better
  for hold, so they got no hold repair: sign-off's hold misses are on
  ``u_uprow_luma``'s address (-0.113 ns at the fast corner).

With ``unset_clock_latency`` on those pins after loading, the same probe
read -2.382 ns of setup (sign-off: -2.3819 ns), TNS -584.2 ns, and hold
-0.137 ns at the fast corner on ``u_uprow_luma.u_macro/A_ADDR[7]``
(sign-off: -0.113 ns), and a write_sdc from it had no latency left. The
tree stage now takes the latency off before it times the tree, and the
global route and ECO stages take it off after loading, for databases written
before the fix (e48341d). The tree, global route and final SDCs of runs 13,
16 and 17 carry the nine latencies (read here); the earlier runs' databases
are gone, and whether they carried them was not checked. These runs' post-tree and
global-route figures, and run 13's correlation study, include this error on
every path that starts or ends at an SRAM.
It ended at 04:27 with SIGNOFF FAIL: 22 groups pass; rtl and crossings
report FAIL only because their pending rows (from run 13) found nothing left
to fail, and those rows are now removed; size, antenna, slack, clocks and
electrical are open. Excerpts (``r17_signoff_base.log``, not committed):

.. code-block:: text

   OPEN  size         1 of 2 items passed   145,390 cells (at most 99000), buffers and ties aside
   FAIL  crossings    9 of 10 items passed  nothing fails under the pending row mdu:crossings
   OPEN  antenna      0 of 1 items passed   15 nets; net73951 on Metal3 at place73956/A (ratio 251.23)
   PASS  power        4 of 4 items passed   242.2 mW
   OPEN  electrical   11 of 19 items passed slew 5 pins (worst 2.885 ns against 2.507); capacitance 22 pins (worst 384.4 fF)
   OPEN  slack        35 of 42 items passed setup -2.3819 ns, u_cand0.u_macro/A_DOUT[60] to u_cand0.read_data[60]; 628 of 39719 endpoints
                                            hold -0.11303 ns at the fast corner, u_intra.u_ref.uprow_luma_address[7] to u_uprow_luma.u_macro/A_ADDR[7]; 23 endpoints
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  clocks       14 of 16 items passed 109 of 19567 clock pins over 150 ps at the typical corner (worst 399.83 ps)
   PASS  drc          3 of 3 items passed
   FAIL  rtl          7 of 8 items passed   nothing fails under the pending row mdu:rtl; 26 of 61552 compare points rest on 20000 random cycles
   PASS  routing      6 of 6 items passed

The register-naming synthesis thus passes the netlist-against-RTL check on
a routed netlist for the first time (26 points by random simulation, not by
proof), and the stitch fix clears crossings. The recorded figures are in
``runs/signoff.csv``.

The project's clock tree check on the same database fails three ways:
maximum insertion 2.777 ns against 2.7, the SRAM pins 0.870 ns ahead of the
mean register arrival (band 0.9 to 1.3 ns), and 180 ports with a register
beyond 214 ps of the mean (worst ``src_tdata[10]``, -0.349 ns). Run 17's
tree is the flow's stock one, as in run 13.

The other own checks on the final database pass: static IR drop (VDD 24.00
mV, VSS 19.30 mV at 0.746 W, against 32.4 mV), pin edges and order, the
four-state reset simulation, and the scan shift simulation (64 bits through
each of the eight chains). ``make rc-correlation`` was started and stopped
unfinished, so the fitted table has not been compared with run 17's
extraction. The routed picture (``doc/routed_run17.png``, from ``make
final-picture``, reduced to 256 colours) is in the README.

Sharjah-CLA runs
================

Every run that decided something, newest last. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps of setup uncertainty. Before the clock tree, clocks are ideal. A dash means that the stage did not produce
the figure.

.. list-table::
   :header-rows: 1

   * - run
     - what
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - P1
     - first full-size placement, TRACKER_DEPTH 16
     - placement
     - -126.5
     - -62.1
     - -6.8 ps (ideal)
     - --
     - --
     - 80,010 cells, core 341.8 x 227.9 um, 47.3%
   * - P2
     - re-pipelined RTL, TRACKER_DEPTH 8, clean checkout
     - placement
     - +13.4
     - 0
     - -6.8 ps (ideal)
     - --
     - --
     - 72,002 cells, core 328.3 x 219.2 um, 47%
   * - P2
     - same
     - clock tree
     - +13.6
     - 0
     - +0.9 ps
     - --
     - --
     - 35,694 um2, 50%
   * - P2
     - same
     - global route
     - --
     - --
     - --
     - not cleared after 18 extra iterations (stopped)
     - --
     - --
   * - P3
     - P2 with scan_en buffered and placement density 0.50
     - placement
     - +11.6
     - 0
     - -6.8 ps (ideal)
     - --
     - --
     - 34,060 um2, 47%
   * - P3
     - same
     - clock tree
     - -1.3
     - -0.001
     - +3.2 ps
     - --
     - --
     - clk latency to 387 ps, axi_clk to 521 ps
   * - P4
     - frozen RTL, clean checkout, graded routing adjustments
     - clock tree
     - -1.3
     - -0.001
     - +3.2 ps
     - --
     - --
     - 35,886 um2, 50%
   * - P4
     - same
     - global route
     - -65.9
     - -1.22
     - -1.6 ps
     - 0
     - --
     - 36,039 um2, 50%; 1,458,396 um
   * - P5
     - frozen RTL, clean checkout; stacked SRAMs apart, M2/M3 adjustments 0.50/0.40, slew margin, port buffers
     - placement
     - +21.8
     - 0
     - +13.8 ps (ideal)
     - --
     - --
     - 34,189 um2, 47%
   * - P5
     - same
     - clock tree
     - +6.9
     - 0
     - -2.7 ps
     - --
     - --
     - 35,935 um2, 50%
   * - P5
     - same
     - global route
     - +17.4
     - 0
     - -12.1 ps
     - 0
     - --
     - 36,028 um2, 50%
   * - P5
     - same
     - detailed route, sign-off
     - -3.25
     - -0.005
     - -44.7 ps (FF)
     - --
     - 0 router violations; DRC PASS
     - 1,306,364 um; 20 flops unclocked by the tree builder
   * - P6
     - P5 with the tree's dropped sinks reconnected and the post-freeze RTL change (71,912 cells)
     - global route
     - -5.6
     - -0.016
     - -25.6 ps
     - 0
     - --
     - 36,139 um2, 50%; 5 dropped sinks reconnected
   * - P6
     - whole sign-off run (signoff 1.6d, -j 6, --record): SIGNOFF FAIL, 22 checks passed
     - sign-off
     - -21.8
     - -0.040
     - met (func and shift); shift output hold -3.3 ps
     - --
     - PASS (157 windows)
     - IR 2.64%, 135.4 mW, port skew 58.8 ps, slew 332 ps on 17 pins
   * - P7
     - P6's placement; SRAM clocks a stage early, chains restitched, shift hold stage, 20 ps hold margin at global route
     - global route
     - -85.7
     - -10.7
     - -20.6 ps
     - 0
     - --
     - 36,336 um2, 14,556 hold buffers
   * - P7
     - detailed route without the routed-database repair; whole sign-off: SIGNOFF FAIL, 21 checks passed
     - sign-off
     - -113.8
     - --
     - -25.4 ps at FF
     - --
     - PASS (0 router violations)
     - equiv and gatesim fail (restitch fault), port skew 52.8 ps, slew passes
   * - P8
     - clean checkout, restitch fixed, hold margins back to P6's, 4 threads
     - global route
     - -5.0
     - -0.022
     - -17.9 ps
     - 0
     - --
     - 252 shift-stage hold buffers (P7 1,909)
   * - P8
     - same, detailed route (8 threads, 54 min, 39.7 GB)
     - detailed route
     - -31.9
     - -0.189
     - -23.0 ps
     - --
     - 0
     - extracted in the routed-database ECO stage
   * - P8
     - routed-database repair (93 hold buffers, 1 port-register driver a stage up), full reroute (59 min, 39.7 GB)
     - sign-off
     - -10.7
     - -0.066
     - +2.6 ps
     - --
     - 0 (drc pass)
     - SIGNOFF FAIL: setup on 14 endpoints, slew 336.5 ps on 5 pins; 135.3 mW, IR 2.69%, port skew 45.4 ps
   * - P8b
     - P8's detailed route, repair with slew, held-wire route of 688 nets (39 min, 28.4 GB)
     - GDS
     - -1.9 (sign-off slack)
     - -0.006
     - -2.6 ps (1 SI pin)
     - --
     - 1 router; drc --seed 1 fails (11 wires missing in GDS, 31,584 rule markers)
     - not a candidate (DRC); slew 321.9 ps on 2 pins; whole sign-off killed (memory) after 13 checks passed
   * - P9
     - P8's stages to detailed route, repair extracting in its own session and reading the SDC after the SPEF, two held-route rounds
     - GDS
     - +10.1 (repair session)
     - --
     - +8.0 ps (repair session)
     - --
     - 0 router
     - build folder lost with the machine before sign-off; no sign-off figures
   * - P10
     - clean clone of b5e5e92, empty build folder, 8 threads; the same flow as P9; sign-off at ddd93a7 (-j 12, 4,890 s)
     - sign-off
     - +9.3
     - 0
     - +8.0 ps
     - 0
     - 0 router (drc pass, 157 windows)
     - SIGNOFF FAIL: slack only on its stale setup row (removed), slew 321.9 ps on 2 pins open; 135.35 mW, IR 2.69%, port skew 44.6 ps
   * - P11
     - clean clone, empty build folder, 8 threads; P10's stages to detailed route, then the repair with slew buffers on the extracted wires (b43f648); first sign-off at 9ef1fe3 (-j 7, 4,919 s)
     - sign-off
     - +9.1
     - 0
     - +8.0 ps
     - 0
     - 0 router (drc pass, 157 windows)
     - first run SIGNOFF FAIL only on the stale slew row (removed); second run at 2449b58 SIGNOFF PASS, 29 passed; slew 297.1 ps; 135.34 mW, IR 2.69%, port skew 44.6 ps
   * - P11 ECO 1
     - borrowing rule on P11's base, two repair rounds on extracted wires
     - sign-off
     - +10.3
     - 0
     - +6.2 ps
     - 0
     - 2 M2 shorts
     - SIGNOFF FAIL, 27 passed: 2 shorts, port skew 50.4 ps; eco_cells 346 (0 moved); own equivalence pass, scan flush pass
   * - P11 ECO 2
     - early release on P11's base, two repair rounds on extracted wires
     - sign-off
     - +6.6
     - 0
     - +6.5 ps
     - 0
     - 0 router (drc pass)
     - SIGNOFF PASS, 30 passed; eco_cells 80 (0 moved, 131 Vt swaps); own equivalence pass, scan flush pass
   * - P12
     - P11 through the first repair, then the held routes keeping the clock trunks' spacing (73f96b9); sign-off at 5462b45 (-j 7, 5,834 s)
     - sign-off
     - +9.1
     - 0
     - +8.0 ps
     - 0
     - 0 router (drc pass, 157 windows)
     - SIGNOFF PASS, 29 passed; slew 297.1 ps; 135.34 mW, IR 2.69%, port skew 44.9 ps
   * - P12 ECO 1
     - borrowing rule on P12's base, held routes with the trunks' spacing and up to four releases
     - sign-off
     - +10.2
     - 0
     - +8.0 ps
     - 0
     - 0 router (drc pass)
     - SIGNOFF PASS, 31 passed; eco_cells 337 (0 moved); port skew 47.6 ps; own equivalence pass, scan flush pass
   * - P12 ECO 2
     - early release on P12's base
     - sign-off
     - +6.3
     - 0
     - +8.0 ps
     - 0
     - 0 router (drc pass)
     - SIGNOFF PASS, 31 passed; eco_cells 77 (0 moved, 126 Vt swaps); port skew 44.8 ps; own equivalence pass, scan flush pass
   * - release
     - clean clone, empty build folder, make -k -j 3 signoff at 64a6d72: the base, byte for byte P12's layout
     - sign-off
     - +9.1
     - 0
     - +8.0 ps
     - 0
     - 0 router (drc pass, 157 windows)
     - SIGNOFF PASS, 29 passed, recorded (4,868 s); --release SIGNOFF PASS, 30 passed (4,920 s)
   * - release ECO 1
     - the same build's ECO 1 (same DEF as P12 ECO 1), committed bench
     - sign-off
     - +10.2
     - 0
     - +8.0 ps
     - 0
     - 0 router (drc pass)
     - SIGNOFF PASS, 31 passed, recorded (5,509 s); eco_cells 337; bench_repacks 167; --release: see the record
   * - release ECO 2
     - the same build's ECO 2 (same DEF as P12 ECO 2), committed bench
     - sign-off
     - +6.3
     - 0
     - +8.0 ps
     - 0
     - 0 router (drc pass)
     - SIGNOFF PASS, 31 passed, recorded (5,408 s); eco_cells 77; bench_repacks 142; --release not yet run to its end (its build was lost with the machine; P13)
   * - P13
     - clean clone on another host (f8f3d6c, then 0622654 with the held route's closing round): the same files give run P8's detailed route, not P12's
     - sign-off (not recorded)
     - +10.2
     - 0
     - +7.8 ps
     - 0
     - 0 router after the closing round (1 M2 spacing left before it)
     - SIGNOFF FAIL, 29 passed, on rebuilt alone (views committed are P12's); record 25 of 25; port skew 45.0 ps; slew 302.1 ps; not signed off
   * - P14
     - the RTL mends of 4a96431, clean build folder on this host
     - routed, both repair rounds
     - +11.6
     - 0
     - +8.0 ps (repair session)
     - 0
     - 0 router
     - 72,114 cells; two port registers 57.9 ps before the mean (limit 50); views not written, not signed off
   * - P15
     - P14 with early port registers buffered (31ad770), from P14's detailed route
     - sign-off (recorded)
     - +11.6
     - 0
     - -1.9 ps at FF (1 endpoint)
     - 0
     - 0 router; drc and lvs pass
     - SIGNOFF FAIL on electrical (3 AXI outputs without a buffer) and slack (hold); port spread 37.4 ps; clk 370.6 ps, 84.2 ps
   * - P16
     - P15 with the second repair round again: AXI output buffers and the listed hold buffer (7b91b52, 594f21e)
     - sign-off (recorded)
     - +11.6
     - 0
     - +7.6 ps at FF (output hold +2.8 ps in shift)
     - 0
     - 0 router; drc and lvs pass
     - SIGNOFF PASS, 29 passed (5,629 s, figures committed in c5fd4c8); port skew 37.4 ps; IR 2.86% and 2.65%; clk 370.6 ps, 84.2 ps (own, open); views committed (ea4e7c7)
   * - P16 ECO 1
     - borrowing rule on P16's base (make eco1 at 63eb50e)
     - sign-off (recorded)
     - +10.9
     - 0
     - +7.7 ps at FF (output hold +2.6 ps in shift)
     - 0
     - 0 router (drc pass)
     - SIGNOFF PASS, 31 passed (commit 94367a9); eco_cells 316 (0 moved); port skew 37.2 ps; own equivalence pass, scan flush pass
   * - P16 ECO 2
     - early release on P16's base (make eco2 at 63eb50e)
     - sign-off (recorded)
     - +10.7
     - 0
     - +8.0 ps at FF (output hold +3.3 ps in shift)
     - 0
     - 0 router (drc pass)
     - SIGNOFF PASS, 31 passed (commit 346ca01); eco_cells 106 (0 moved); port skew 37.4 ps; own equivalence pass, scan flush pass
   * - P6 ECO 1
     - borrowing rule on P6's routed base (not signed off); extracted timing with the ECO's 649 nets unwired
     - incremental global route
     - -21.7
     - -0.039
     - -10.1 ps
     - --
     - --
     - 316 cells added, 345 removed, 0 moved; not routed in detail (router memory)
   * - P6 ECO 2
     - early release on P6's routed base (not signed off); extracted timing with the ECO's 232 nets unwired
     - incremental global route
     - -17.1
     - -0.021
     - -30.7 ps
     - --
     - --
     - 88 cells added, 38 removed, 0 moved; not routed in detail (router memory)

Records: `P1 <p1_first_placement.rst>`_, `P2 and P3 <p2_clean_pass.rst>`_, `P4 <p4_first_full_pass.rst>`_, `P5 and P6 <p5_second_full_pass.rst>`_,
`P6's sign-off and P7 <p7_closure.rst>`_, `P8 <p8_signoff.rst>`_, `P9 and P10 <p10_signoff.rst>`_, `P11 <p11_signoff.rst>`_, `ECOs on P6 <eco_p6.rst>`_, `ECOs on P8 <eco_p8.rst>`_, `ECO 2 on P10 <eco_p10.rst>`_, `ECOs on P11 <eco_p11.rst>`_, `P12 <p12_signoff.rst>`_, `ECOs on P12 <eco_p12.rst>`_, `release 1.0 <release_1_0.rst>`_, `P13 <p13_host.rst>`_, `P14 to P16 <p14_mends.rst>`_, `ECOs on P16 <eco_p16.rst>`_; on P6's clock tree,
`scan chains restitched <scan_restitch.rst>`_.

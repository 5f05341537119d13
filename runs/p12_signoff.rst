Run P12: the clock trunks' spacing kept in the held routes
==========================================================

Cause
-----

ECO 1 on run P11 failed its sign-off on the port skew (50.4 ps against 50) and on two M2 shorts
(``runs/eco_p11.rst``). The sign-off parasitics of the base (P11) and of ECO 1 were compared net by net, and the
sign-off timing's clock arrivals sink by sink:

::

   clock arrivals, ECO 1 against the base     +0 ps at 10,632 registers, +6 ps at 6,383, +7 to +9 ps at 1,001
   clknet_0_clk_root (the trunk below the root buffer)
                                              31.27 -> 34.68 fF; 2.39 fF of it coupled to one new ECO net
                                              (eco1_net_161), 0.46 fF to another; wire resistance unchanged
   clknet_4_6__leaf_clk_root                  38.11 -> 39.09 fF (0.76 fF to eco1_net_313)
   clknet_leaf_64_clk_root                    14.10 -> 15.39 fF (0.55 fF to eco1_net_461 and more to six others)

No clock wire was rerouted; new ECO wires ran beside the trunk. The two trunk nets of clk (``clk_root`` and
``clknet_0_clk_root``) carry the tree builder's non-default rule, which doubles the spacing on every layer (48 nm on
M4 and M5 against 24). The held route (``eco/eco_route.tcl``) turns every routed net into special wiring so that the
router cannot touch it, and the router keeps only the default spacing to special wiring. New wires could therefore
run at half the rule's spacing beside the trunk. The registers behind the two level-2 buffers that the coupled trunk
segments feed came 6 ps later, and a port register already 41 ps from the mean went over the 50 ps bar.

The two shorts were each against a held net that the route had not released: the route released the nets named in
its violations at most twice, and both were named only in the third round.

Fix
---

- ``scripts/def_hold.py`` writes a routing blockage beside each wire of a held net with a non-default rule, on the
  clock layers (M4 to M7), as wide as the rule's spacing exceeds the layer's (24 nm on M4 and M5, 32 nm on M6 and
  M7). The router keeps its default spacing to the blockage, so new wires stay the rule's spacing from the trunk.
  The held DEF of the base and of both ECOs has 88 such strips (M4 and M5). The hold check (``scripts/def_hold_check.py``)
  leaves blockages out and still finds the held wiring equal to its source on every layer.
- The held route releases the held nets in the way up to four times (commit 73f96b9).
- ``flow/Makefile.inc`` runs the same held route in the base's routed-database repair, so the base changes too.

Run P12
-------

P11's build folder was copied up to the first repair round (``5_3_eco_shift.odb``: no file that those stages read
differs from P11's), and in P11's clean clone at commit 73f96b9 ``make -f flow/Makefile.inc gds views THREADS=8
ROUTE_ANYWAY=1`` ran from the held route on.

::

   stage                                 P12                                      P11
   held route round 1                    704 nets in 2 rounds, 0 violations,      704 nets in 2 rounds, 0 violations,
                                         2,353 s, 32.1 GB peak                    2,492 s, 32.0 GB peak
   repair round 2, func                  +3.1 / -3.0 ps before, +10.2 / +8.0 ps   +2.9 / -3.0 ps before
                                         after; 0 slew violations; 12 new cells,
                                         7 resized or moved
   repair round 2, shift                 7 new cells                              9 new cells
   held route round 2                    57 nets in 2 rounds, 0 violations,       63 nets in 2 rounds, 0 violations
                                         797 s, 8.7 GB peak
   views (slow corner clock report)      clk mean 286.6 ps, latest 333.7 ps       286.9 ps, 333.8 ps

Views committed as 5462b45.

Whole sign-off run
------------------

The whole sign-off run read P12's build folder from a clean clone of 5462b45 (``signoff run signoff/cla.toml -j 7
--record``, 5,834 s, beside the two ECOs at 4 threads each and the own checks). It printed **SIGNOFF PASS**::

   PASS slack        45 of 45 items passed (setup 9.107 ps at SS, hold 8.033 ps at FF, both modes)
   PASS electrical   slew/func/SS: 0 pins over; worst _087113_/A2 0.2971 ns (at most 0.32)
   PASS clocks       port_skew/func/SS/clk: 0.044878 ns (at most 0.05), u_repack_engine.page[0]$_DFF_P_/CLK at
                     0.3407, mean 0.2958; 0 of 2231 port registers over
   PASS ir           VDD 2.6854 %, VSS 2.683 % (at most 3)          power 135.34 mW
   PASS drc (157 of 782 windows), lvs, equiv, gatesim, rtl, routing, constrained, sdc, exceptions, goals, ...
   SIGNOFF PASS cla: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures are recorded in ``runs/signoff.csv`` under ``cla`` (setup 9.107 ps where P11 read 9.105 ps; hold,
power and wire length as P11's). The base's held routes did not draw wires beside the trunk in P11 either, so the
base's clock arrivals are within 0.3 ps of P11's.

Own checks on the same database
-------------------------------

``make -k signoff-own THREADS=8`` in P11's clone (commit fd9f320, build folder P12's):

::

   XCHECK PASS 400 cycles                           bad top: XCHECK FAIL 400 of 400 cycles
   FLOORPLAN CHECK PASS (45.98% utilization)        bad input: FLOORPLAN CHECK FAIL: 7 failed
   CLOCK FIGURES: clk insertion 368.4 ps (FAIL), skew 92.3 ps (FAIL), port spread 44.9 ps (pass);
                  axi_clk insertion 298.0 ps, skew 4.5 ps (pass)
                                                    bad inputs: 5 over, and the port spread alone
   VT MIX PASS, SLVT 8.7% of 88,080 cells           bad input: 45.3%, VT MIX FAIL
   SCAN FLUSH PASS                                  bad input: SCAN FLUSH FAIL: 36 mismatches

The clock insertion and skew stay open in ``signoff/pending`` (the tree is P10's and P11's).

ECOs on run P12's base
======================

Both ECOs were patched into run P12's final database (``runs/p12_signoff.rst``), in P11's clean clone with P12's
build folder (``make -f eco/Makefile.inc ecoN-phys ecoN-gds ecoN-equiv ecoN-equiv-bad ecoN-scan-flush
ECO_THREADS=4 ECO_ROUTE_LOCK=...``, commit fd9f320, both ECOs side by side with their detailed routes taking the
lock in turn). The held routes now keep the clock trunks' spacing and release the held nets in the way up to four
times (commit 73f96b9), which are the two fixes for ECO 1's failed sign-off on P11 (``runs/eco_p11.rst``).

ECO 1, borrowing rule
---------------------

::

   patch                    305 cells added, 344 base cells removed, 0 moved; 638 nets to route
   held route               685 nets in 3 rounds, 0 violations (64, then 9, then 0; 8.2 GB peak)
   repair 1                 setup -100.5 ps, TNS -903.9 ps before; 6 slew buffers; setup +10.1 ps, hold +8.0 ps
                            after; 30 cells added, 27 Vt swaps; 128 nets routed in 2 rounds, 0 violations
   repair 2                 setup +10.1 ps, hold +7.9 ps before; 2 hold buffers; 4 nets routed, 0 violations
   cells                    eco_cells 337 of 400 (added 337, moved 0, removed 344)
   routed timing            setup +10.1 ps, hold +8.0 ps (eco/eco_timing.tcl)
   equivalence              own check passes ("Networks are equivalent"); fails on a wrong patch as it must
   scan flush               passes

The first held route released 42 held nets after its first round and 5 after its second, and the third round ended
clean. On P11 the same route stopped releasing after two rounds and left 2 shorts. The views (``make views-eco1``)
and the own clock figures on them (``make -f flow/Makefile.inc BUILD=build/eco1 clock-figures``) read the port spread
at 47.5 ps against 50 (P12's base 44.9 ps, P11's ECO 1 50.4 ps in sign-off), with ``u_repack_engine.page[0]`` at
343.9 ps (base 340.7 ps). On the views' SS parasitics the trunk ``clknet_0_clk_root`` carries 0.4 fF more than on
the base, where P11's ECO 1 had added 3.4 fF. New wires still run beside the leaf nets, which have no rule
(``clknet_4_6__leaf_clk_root`` +1.0 fF, ``clknet_leaf_64_clk_root`` +1.2 fF), and those account for the 3 ps left.

ECO 1's whole sign-off run read P12's build folder from a clean clone of commit 1870b0a, whose ``views/eco1`` are
these views (``signoff run signoff/cla_eco1.toml -j 7 --record``, 4,854 s, beside ECO 2's sign-off run). It printed
**SIGNOFF PASS**::

   PASS slack        45 of 45 items passed (setup 10.219 ps at SS, hold 8.033 ps at FF)
   PASS clocks       port_skew/func/SS/clk: 0.04755 ns (at most 0.05), u_repack_engine.page[0]$_DFF_P_/CLK at
                     0.3439, mean 0.2963; 0 of 2231 port registers over
   PASS rebuilt      6 of 6 (views/eco1)      PASS frozen 5 of 5      PASS goals: eco_cells 337 (at most 400)
   PASS faults       fit_rule caught by bench:run/test=review
   PASS lvs, drc (157 of 782 windows), routing (0 router violations), equiv, rtl, gatesim, ir (2.6854 %), ...
   SIGNOFF PASS cla_eco1: 31 passed; not applicable: antenna, levels, record

Its figures are recorded in ``runs/signoff.csv`` under ``cla_eco1`` (135.14 mW, 1,345,723 um of wire).

ECO 2, early release
--------------------

::

   patch                    69 cells added, 38 base cells removed, 0 moved; 185 nets to route
   held route               190 nets in 2 rounds, 0 violations (9.9 GB peak)
   repair 1                 setup -75.3 ps, TNS -1,897.0 ps before; setup +10.2 ps, hold +8.0 ps after; 96 Vt swaps,
                            1 hold buffer; 250 nets routed in 1 round, 0 violations (1,634 s, 20.8 GB peak)
   repair 2                 setup -13.9 ps, TNS -64.0 ps before; setup +5.3 ps after 30 more Vt swaps; 98 nets
                            routed, 0 violations (1,038 s, 14.3 GB peak)
   cells                    eco_cells 77 of 400 (added 77, moved 0, removed 38, Vt swaps 126)
   routed timing            setup +6.3 ps, hold +8.0 ps (eco/eco_timing.tcl)
   equivalence              own check passes; fails on a wrong patch as it must
   scan flush               passes

As on P11, the routed first round gave back about 24 ps of the setup that its session had reached, and the second
round's Vt swaps did not reach the 10 ps margin. The port spread reads 44.8 ps on ECO 2's views.

ECO 2's whole sign-off run read P12's build folder from a clean clone of commit 9c9b0b8 (``signoff run
signoff/cla_eco2.toml -j 7 --record``, 4,701 s, beside ECO 1's sign-off run). It printed **SIGNOFF PASS**::

   PASS slack        45 of 45 items passed (setup 6.267 ps at SS, hold 8.024 ps at FF)
   PASS clocks       port_skew/func/SS/clk: 0.044833 ns (at most 0.05), 0 of 2231 port registers over
   PASS rebuilt      6 of 6 (views/eco2)      PASS frozen      PASS goals: eco_cells 77 (at most 400)
   PASS lvs, drc (157 of 782 windows), routing (0 router violations), equiv, rtl, gatesim, faults, ir, ...
   SIGNOFF PASS cla_eco2: 31 passed; not applicable: antenna, levels, record

Its figures are recorded in ``runs/signoff.csv`` under ``cla_eco2`` (135.37 mW, 1,342,355 um of wire).

ECOs on run P16's base
======================

Both ECOs were patched into run P16's final database, the signed-off base of the mended RTL (run record "Runs P14
and P15: the RTL mends laid out"), with ``make eco1 ECO_THREADS=4`` and ``make eco2 ECO_THREADS=4`` from commit
63eb50e, side by side from 01:36 to 04:03 on 2026-12-25, beside P16's recorded sign-off run. Each copies the
committed RTL and bench, applies its patch without fuzz, synthesizes the result as the base was, and patches the
cones that differ into a copy of P16's database. The detailed routes took the lock (``build/eco_route.lock``) in
turn. Both patches applied to the mended RTL as they stand.

ECO 1, borrowing rule
---------------------

::

   patch                    300 cells added, 319 base cells removed, 0 moved; 38 endpoints changed, 638 nets to route
   held route               668 nets in 3 rounds, 0 violations (46, then 1, then 0; 31 and then 1 held nets in the
                            way routed again); 8.1 GB peak
   repair 1                 setup -100.3 ps, TNS -139.6 ps, hold 8.0 ps before; setup +10.4 ps, hold +8.0 ps after
                            (repair_design, setup repair and Vt swaps); 39 nets routed in 1 round, 0 violations
   repair 2                 setup +10.9 ps, hold +8.0 ps before and after; 6 nets routed, 0 violations
   cells                    eco_cells 316 of 400 (patch 304 with its own repair, then 10 and 2 in the routed
                            repair rounds; moved 0)
   routed timing            setup +10.9 ps, hold +8.0 ps (eco/eco_timing.tcl)
   equivalence              own check passes ("Networks are equivalent"); fails on a wrong patch as it must
                            ("NOT EQUIVALENT")
   scan flush               passes

ECO 2, early release
--------------------

::

   patch                    85 cells added, 83 base cells removed, 0 moved, 1 resized; 705 endpoints changed,
                            239 nets to route
   held route               244 nets in 2 rounds, 0 violations (9, then 0; 7 held nets in the way routed again);
                            13.0 GB peak
   repair 1                 setup -87.5 ps, TNS -2,529.8 ps, hold 7.3 ps before; setup +14.8 ps, hold +8.0 ps after
                            (setup repair, Vt swaps, hold repair); 67 nets routed in 2 rounds, 0 violations
                            (12.1 GB peak)
   repair 2                 setup +10.7 ps, hold +8.0 ps before and after; nothing changed
   cells                    eco_cells 106 of 400 (patch 100 with its own repair, then 6 in the first routed
                            repair round; moved 0)
   routed timing            setup +10.7 ps, hold +8.0 ps (eco/eco_timing.tcl)
   equivalence              own check passes; fails on a wrong patch as it must
   scan flush               passes

As on P12, the first routed round of ECO 2 gave back part of the setup that its session had reached (+14.8 ps in the
session, +10.7 ps on the new wires).

Sign-off runs
-------------

The ECO's views were written and committed with ``make -f flow/Makefile.inc views-commit-eco1`` and
``views-commit-eco2`` (commit 521da67). ECO 1's DEF has SHA-256 ``57a5636d8ffe5bf7...`` and its netlist ``views/cla.v``
``d029edd759d59def...``; ECO 2's ``06f63be425d2ffcf...`` and ``58da204b15d2dbad...``.

ECO 1's whole sign-off run (``signoff run signoff/cla_eco1.toml -j 7 --record --out build/signoff/cla_eco1``, 04:18
to 05:47, beside ECO 2's runs) printed **SIGNOFF PASS**::

   PASS  slack        45 of 45; setup/func/SS +10.883 ps (u_memory_port.read_pointer[0] to mem_req_data[187]),
                      hold/func/FF +7.721 ps, hold/shift/FF +7.696 ps, output_hold/shift/FF +2.642 ps (axi_rdata[2])
   PASS  clocks       port_skew/func/SS/clk 37.158 ps (at most 50), mean 301.1 ps; 0 of 2,232 port registers over
   PASS  frozen       pins, outline, clock_tree and placement: 0 changes
   PASS  goals        eco_cells 316 (at most 400), bench_lines_per_kcycle 941
   PASS  faults       fit_rule caught by bench:run/test=review
   PASS  rebuilt      6 of 6 (views/eco1)
   PASS  electrical   slew/func/SS 303.4 ps (at most 320), port_buffers 0
   PASS  ir           VDD 2.8634 %, VSS 2.6453 %
   PASS  routing      0 opens of 89,933 signal nets, 0 shorts, 0 violations (5,189 s, the last group to end)
   PASS  lock, size, structure, bench, design, coverage (99.8 % and 99.3 %), crossings, placement, equiv, gatesim,
         lvs, mutants (30 of 30, 20 of 20), grid, rtl, power (133.88 mW), drc (157 of 782 windows), parasitics,
         corners, exceptions, constrained, sdc, macros
   SIGNOFF PASS cla_eco1: 31 passed; not applicable: antenna, levels, record

Its figures are recorded in ``runs/signoff.csv`` under ``cla_eco1`` (commit 94367a9; 1,321,259 um of wire).

ECO 2's first recorded run, started at 04:22 beside ECO 1's, was stopped by the kernel's out-of-memory killer at
04:44 (the sign-off process at 13.4 GB, after 16 groups had passed, with the machine's free memory at 38 MB). It
had been started with ``choom -n 800``, so that the killer would take it and not ECO 1's run. A stopped run is no
pass. It was started again at 05:01, beside the last hour of ECO 1's run.

ECO 2's second recorded run (``signoff run signoff/cla_eco2.toml -j 7 --record --out build/signoff/cla_eco2``, 05:01
to 06:30, alone after 05:47) printed **SIGNOFF PASS**::

   PASS  slack        45 of 45; setup/func/SS +10.707 ps (u_read_tracker.head[2] to u_memory_port.ret_data[503]),
                      hold/func/FF +7.962 ps and hold/shift/FF +7.376 ps (cmp_line[53] to
                      u_front_end.ingress_line[53]), output_hold/shift/FF +3.343 ps (axi_rdata[2])
   PASS  clocks       port_skew/func/SS/clk 37.401 ps (at most 50), mean 301.2 ps; 0 of 2,232 port registers over
   PASS  frozen       pins, outline, clock_tree and placement: 0 changes
   PASS  goals        eco_cells 106 (at most 400), bench_lines_per_kcycle 941
   PASS  faults       release_condition caught by bench:run/test=review
   PASS  rebuilt      6 of 6 (views/eco2)
   PASS  electrical   slew/func/SS 303.4 ps (at most 320), port_buffers 0
   PASS  ir           VDD 2.864 %, VSS 2.6456 %
   PASS  routing      0 opens of 89,959 signal nets, 0 shorts, 0 violations (5,224 s, the last group to end)
   PASS  lock, size, structure, bench, design, coverage, crossings, placement, equiv, gatesim, lvs, mutants, grid,
         rtl, power (134.17 mW), drc (157 of 782 windows), parasitics, corners, exceptions, constrained, sdc, macros
   SIGNOFF PASS cla_eco2: 31 passed; not applicable: antenna, levels, record

Its figures are recorded in ``runs/signoff.csv`` under ``cla_eco2`` (commit 346ca01; 1,318,388 um of wire).
The three recorded runs judged the build folder that P16 and its ECO builds left on this host; none of them is a
``--release`` run, and they were not made from one clean ``make signoff``.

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

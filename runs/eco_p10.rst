ECO 2 on run P10's base
=======================

ECO 2 (early release) was patched into run P10's final database (clean clone at commit e902cf1, base built at
b5e5e92 from an empty build folder) with ``make -f eco/Makefile.inc eco2-phys ECO_THREADS=4``. The repair stage
(``eco/eco_repair.tcl``) stopped on its first try (RSZ-0074: the electrical repair looked for a global route of
net4718, which a routed database read back doesn't have) and ran again after the fix (electrical repair on the extracted wires, as in the base flow), from the same
routed patch, with ``make -f eco/Makefile.inc eco2-repair eco2-finish eco2-timing``. ECO 1 was not run on P10.

Patch, route and repair
-----------------------

::

   patch                    715 endpoints changed, 38 base cells removed, 7 repair buffers, eco_cells 76
   held route               185 nets, round 1: 5 router violations (1,025 s, 9.3 GB); 190 nets in 2 rounds,
                            0 violations left (last round 1,046 s, 10.0 GB)
   repair, before           setup -78.9 ps, TNS -2,276.0 ps, hold +6.3 ps, 2 slew violations (session, SS and FF
                            on the routed ECO's own extraction)
   after setup repair       setup -78.9 ps, TNS -1,526.5 ps (3 buffers, 2 resized ECO cells)
   after Vt swaps           setup +10.2 ps, TNS 0 (109 start cells swapped to a faster flavour of the same
                            layout, 3 ECO cells up)
   after hold repair        hold +8.0 ps (4 hold buffers)
   cells                    eco_cells 80 (added 80, moved 0, removed 38, Vt swaps 109); SLVT 8.7% -> 8.9%
   nets routed again        13

   repair route             293 nets without a wire (the 13 changed and the nets that the incremental global
                            route left unwired; not traced) in 1 round, 0 violations, 2,178 s, 21.7 GB peak
   finish                   0 nets without a wire

Timing of the routed ECO 2 in the project's timing script (``eco/eco_timing.tcl``, extracted wires, SDC after the
SPEF)::

   tns max -48.8
   worst slack max -10.8
   worst slack min 8.0

against -76.4 ps for ECO 2 on P8's base without this repair (``runs/eco_p8.rst``). Setup at SS still misses by
10.8 ps in that script: the repair's session read +10.2 ps on estimates for what it changed, and the route of 293 nets
took back about 21 ps; not yet traced by path. ECO 2's equivalence, scan flush and sign-off were not run on P10, and
ECO 1 was not run on P10.

Run P13: the base rebuilt on another host
=========================================

Run P13 is the base built again from a clean clone with an empty build folder, on the host that this session had
(AMD EPYC, 15 cores, 47 GB, no swap). The release build's folder had been lost with the machine before the session
started, and ECO 2's release run needs that build. P13 was started to rebuild run P12's layout for that run. It did
not rebuild it.

What ran
--------

- A clean clone of commit f8f3d6c, with its build folder a link to an empty folder under ``/var/cache``.
  ``make base-build THREADS=8`` ran from 22:48 to 01:22 on 2026-12-23/24 (9,243 s) and stopped in the held route
  of the first routed-database repair round. 710 nets were routed in 4 rounds, and 1 router violation was left: an M2
  spacing violation between ``net14689`` (the buffer that drives ``wd_in[110]`` of
  ``u_repack_engine.gen_half[1].u_buffer_ram``) and that RAM. The stage stopped, as it must
  (``eco/eco_route.tcl``: a violation left stops the stage).
- Commit 0622654 adds a closing round to the held route (below). The clone was brought forward to it with
  ``git pull --ff-only``, and ``make base-build THREADS=8`` ran again from 01:30. make kept every stage up to
  ``5_3_eco_shift.odb`` and ran the held route and all the stages after it. It ended at 02:52 (the build log
  ``build/base_build2.log``).

Same inputs, another detailed route
-----------------------------------

Up to the global route, P13 gives the figures of runs P8 to P12: setup -5.0 ps and hold -17.9 ps. The detailed route
had 0 violations (2,840 s, 40.1 GB peak). Its wires, however, are run P8's, not those of P10, P11 and P12. The
first repair round read these figures on the extracted wires:

::

   figure (first repair round, before)     P13                      P8                       P11 (so P12)
   setup / hold                            -31.9 / -23.0 ps         -31.9 / -23.0 ps         -32.4 / -23.0 ps
   port registers (2,205)                  mean 316.5 ps,           mean 316.5 ps,           --
                                           280.6 to 356.9 ps,       280.6 to 356.9 ps,
                                           378 late, 451 early      378 late, 451 early
   first repair round                      245 new cells, 95        --                       243 new cells, 94
                                           resized or moved,                                 resized or moved,
                                           672 nets to route                                 666 nets to route

The stages through the detailed route read the same files at P8's commit (c58689b), at P11's (8bc023b) and at
f8f3d6c. P12 kept P11's build up to the first repair, and the release build rebuilt P12 byte for byte. Yet P13's first
repair round reads P8's figures, not P11's, and its outcome differs from P11's (and so from the release build's). So
the routed database of the same inputs differs from host to host. On one host it is repeatable: the second attempt of
P13 repeated the first one's held-route rounds 1 to 3 exactly (19, 5 and 2 violations, the same released nets). The
hosts of P8 and P13 give one result, and the host of P10 to P12 and of the release build gives the other. Which
stage first differs was not found, since the release build's folder is gone. Run P9 kept P8's route, and it also left
1 router violation in its held route. The consequence: **``make`` does not rebuild run P12's layout on every host.**
On this host it builds another layout, P13. Before the closing round of 0622654, that build stopped in the held
route.

The closing round (commit 0622654)
----------------------------------

A violation that names no held net can't be cleared by releasing held nets. Here the violation was between a net of
the route and a macro. Every round then left it, since the scratch route stops after six iterations. When such
violations are left, ``eco/eco_route.tcl`` now runs one closing round. That round releases the held nets whose
global route passes within 1 um of a violation, on its layer or the layers next to it (26 nets here). It also runs
the router's whole schedule. Rounds that end with 0 violations never reach the closing round. That is the case for
every held route of P10, P11, P12 and the release build. So the change leaves their layouts as they were. This
follows from the code; it was not run on that host.

::

   held route, round 1 of the repair          P13 (0622654)
   round 1                                    693 nets, 19 violations, 753 s, 29.2 GB; 15 held nets released
   round 2                                    708 nets, 5 violations, 673 s; 1 held net released
   round 3                                    709 nets, 2 violations, 621 s; 1 held net released (net14689)
   round 4                                    710 nets, 1 violation (net14689 against the RAM), 742 s
   closing round                              736 nets (26 near the violation released), whole schedule:
                                              0 violations, 620 s, 19.2 GB
   stage                                      3,738 s, 30.6 GB peak
   repair round 2, func                       -2.5 ps hold before; +10.1 / +8.0 ps after; 0 slew violations;
                                              9 new cells, 17 resized or moved, 55 nets
   repair round 2, shift                      7 new cells, 14 nets
   held route, round 2                        70 nets in 2 rounds, 0 violations, 592 s, 11.3 GB

Figures of P13
--------------

P13's ``6_final.def`` has SHA-256 ``d6c28412...`` and its netlist ``views/cla.v`` has ``5e5a31fd...``. The release
build's netlist has ``d0bf1704...``, so P13 is another layout.

- ``make clock-figures`` (own check): clk insertion 368.7 ps with the late derate (351.2 ps nominal) against 350,
  skew 92.4 ps against 80: FAIL, as on P12 (368.4 ps, 92.3 ps). Port spread 44.9 ps, 0 of 2,231 over 50 ps: pass.
  axi_clk 298.2 ps, 4.5 ps: pass.
- ``make vt-mix`` (own check): SLVT 8.7% of 88,079 cells: pass.
- The views of P13 differ from the committed ones (P12's) in the Liberty and SDC files. The LEF is the same. So a
  sign-off run on P13 fails its ``rebuilt`` check by design. The views were not committed: the release names P12.

Sign-off run on P13
-------------------

``signoff run signoff/cla.toml -j 10 --out build/signoff_host/cla`` (not recorded), 02:52 to 03:53, 3,656 s, 16.2 GB
peak, beside ECO 2's build:

::

   SIGNOFF FAIL cla (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults
   fail views/cla_slow.lib: 417 entries differ from build/flow/views/cla_slow.lib
   fail views/cla_func.sdc: differs from build/flow/views/cla_func.sdc
   PASS  slack        45 of 45 items passed
   PASS  record       25 of 25 items passed
   setup_slack_ns=0.010194 hold_slack_ns=0.007803 power_mw=135.34 wire_length_um=1.3414e+06 bench_repacks=134
   port_skew/func/SS/clk 0.044958 ns (at most 0.05), 0 of 2231 port registers over
   slew/func/SS 0 pins over; worst place13163/A 0.3021 ns (at most 0.32)
   drop/VDD 2.6854 % (at most 3); drop/VSS 2.683 % (at most 3)

Every group but ``rebuilt`` passed on P13: setup +10.194 ps at SS (P12: +9.107), hold +7.803 ps at FF (P12: +8.033),
slew 302.1 ps, port skew 45.0 ps, IR 2.6854% and 2.683%. ``rebuilt`` fails because the committed views are P12's. The
record check compares with P12's recorded figures, and it passed 25 of 25. P13 is not signed off: its views are not
committed and its run was not recorded.

What P13 leaves open
--------------------

- ECO 2's release run still needs run P12's layout. That layout comes from the host type of P10 to P12, or from a
  build folder that kept it. On this host type, a release must be a new closure on P13 instead. That means the
  recorded base sign-off, both ECOs and their recorded sign-offs, the committed views of P13, and the three release
  runs. At about 90 minutes for each sign-off run, and one or two at a time in 47 GB, that is more than one session.
- ECO 2's build on P13 (``make eco2 THREADS=8``) ran beside the sign-off run: 80 cells added, 0 moved (P12: 77);
  its route left 0 violations; own timing setup +9.9 ps and hold +8.0 ps; own equivalence "Networks are equivalent",
  and a wrong patch "NOT EQUIVALENT". Its scan flush passed, and its views were built (``make -f flow/Makefile.inc
  views-eco2``, 344 s; ended 04:17). It has no sign-off run.

Run P8: sign-off of the corrected flow
======================================

Run P8 started from a clean checkout with an empty build folder at commit c58689b and reached global route at -5.0 ps
setup and -17.9 ps hold (see the P7 record). Its detailed route ran with 8 threads under the route lock: 54 minutes,
39.7 GB, 0 router violations. The flow of commit a93b921 then repaired the routed database and routed it again in full.

Routed-database repair
----------------------

On the extracted wires the routed database read setup -31.9 ps and hold -23.0 ps, so detailed routing took back
27 ps of setup, as in run P6. The func stage first looks at the port registers on the extracted wires, since neither
the placement nor the global-route estimate predicts their routed arrivals (on P8's tree: 342 to 436 ps at placement,
323 to 450 ps at global route, 280.6 to 356.9 ps routed, mean 316.5 ps). One local driver with port registers more
than 38 ps after the mean went one stage up the tree. Then the stage repaired setup by resizing and hold with 93
buffers (239 new cells, 539 nets to route); the shift stage added 9 more. The full reroute from the global routes
took 59 minutes at 39.7 GB and left 0 violations.

::

   eco func: 2205 port registers, mean 316.5 ps, 280.6 to 356.9 ps, 378 more than 20 ps late, 451 more than 20 ps early
   eco func: 1 local drivers of late port registers moved one stage up, 0 leaf buffers removed
   eco func: 239 new cells, 30 resized or moved, 539 nets to route again (0 had wires)
   worst slack max 5.2
   worst slack min 8.0

Sign-off
--------

``signoff run signoff/cla.toml -j 10 --record`` in the clean clone (views committed from P8 in d7ccacf) took
91 minutes and ended SIGNOFF FAIL. Everything passed but two classes. The other failures were the pending rows of
run P7 that P8 no longer fails (equiv, rtl, gatesim, power, ir, hold, port skew), which are removed.

====================  ===============================================  ===============================================
check                 run P7                                           run P8
====================  ===============================================  ===============================================
equiv, rtl, gatesim   fail (restitch fault)                            pass
setup at SS           -113.8 ps, 277 endpoints                         -10.7 ps, 14 endpoints (mem_rsp_data inputs)
hold at FF            -25.4 ps, 39 endpoints                           pass (+2.6 ps)
port skew SS/TT/FF    52.8 / 50.9 / 50.5 ps, 16 over                   45.4 / 44.1 / 43.7 ps, 0 over
slew at SS            pass                                             336.5 ps on 5 pins of two memory-port nets
power, IR             stopped                                          135.3 mW, 2.69% VDD, 2.68% VSS
drc, lvs, routing     pass                                             pass
====================  ===============================================  ===============================================

The setup misses are the memory response inputs. ``mem_rsp_data[268]`` reaches ``u_memory_port.rp_rsp_data[268]``
through 12 hold buffers and a port buffer (about 430 ps at SS), against a budget of 500 ps from the mean clock
arrival. The repair had estimated +5.2 ps, and the full reroute took back 16 ps of it. The slew misses are the D
inputs of ``u_memory_port.skid_data[125]`` and ``skid_request_data[10]`` (336.5 and 329.1 ps against 320 at SS,
315.5 ps at TT), which the global-route estimate had passed and nothing repaired after it.

Own checks on the same database: clock figures clk insertion 369.3 ps with the late derate (351.7 ps nominal),
skew 93.3 ps (88.9 nominal), port spread 45.4 ps with 0 of 2,231 over, axi_clk 297.8 ps and 4.3 ps; both bad inputs
fail. Vt mix SLVT 8.7% of 88,053 cells, its bad input fails. The scan flush passes, and its bad input fails. The
four-state check passes and its bad input fails.

Fix that followed
-----------------

The routed-database ECO no longer reroutes the block. The changed nets are routed with every other wire held as
special wiring (eco/eco_route.tcl), so that the repair's estimate holds apart from the changed nets themselves, and
the func stage also repairs slew on the extracted wires, with a setup margin of 10 ps for the nets that it changes
(commit c0b0230). Run P8b applies this to P8's detailed route.

Run P8b: the held-wire route
----------------------------

Run P8b took P8's detailed route (``5_route.odb``, copied, so that the stages before it were not run again) through the
flow of commit a290b1b in the clean clone at commit c0b0230 and later, 8 threads. The func stage found 4 slew
violations on the extracted wires, repaired slew with 10 buffers, setup by resizing with a 10 ps margin and hold with
277 buffers (287 new cells, 45 resized or moved, 660 nets to route); the shift stage added 10 hold buffers. The changed
nets were then routed with every other wire held:

::

   eco route: the held DEF differs from its source only by 11 slivers on paths that klayout joined
   eco route: round 1 of 674 nets: 15 router violations, 1143 s, peak 27.1 GB; 14 held nets in the way (0 clock nets) are routed again
   eco route: 688 nets routed in 2 rounds with every other wire held, 1 violations left; last round 1 router violations, 1046 s, peak 21.2 GB

The first attempt stopped on the held-DEF check: 11 slivers of 6 x 18 nm on M2 differed, each on the track of a path
that KLayout's DEF reader had joined because its end segment is shorter than its width. The check now passes such a
sliver only on a joined path, and fails when one of them loses its join. The route stage took 39 minutes at 28.4 GB,
against 59 minutes at 39.7 GB for P8's full reroute. One violation is left: M2 metal spacing of 15 x 18 nm between
``net30999`` and the obstruction of ``u_repack_engine.gen_half[1].u_buffer_ram``, which names no held net, so no
further round was run.

=======================================  ==================  ==================
figure                                   run P8              run P8b
=======================================  ==================  ==================
repair estimate, setup / hold            +5.2 / +8.0 ps      +10.8 / +8.0 ps
slew violations on the extracted wires   not repaired        4, repaired
nets routed again                        every net           688
route stage                              59 min, 39.7 GB     39 min, 28.4 GB
router violations left                   0                   1 (M2 spacing to an SRAM)
=======================================  ==================  ==================

P8b's whole sign-off run (``-j 14``) was killed by the kernel's out-of-memory killer after 30 minutes, while two ECO
routes, an ECO sign-off run and a DRC run shared the machine; the checks up to then (lock, rebuilt, size, structure,
design, bench, coverage, equiv, crossings, mutants, rtl, gatesim, grid) had passed. A DRC run with ``--seed 1`` on
P8b's GDS then failed, and the same seed on P8's GDS passed (710 s), so the held-wire route is the cause:

::

   FAIL  drc          2 of 9 items passed, 793 s
        fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 324.336 17.865 um, ...
        fail rule/M2.S.6: 283 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (276.62, 123.33) ...
        fail rule/M3.S.6: 1876 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (274.31, 120.56) ...
        fail rule/V1.M2.EN.2: 29401 of 'enclosure of V1 by M2 on one side : 5nm' at (278.87, 125.59) ...

The 11 missing wires are the paths that KLayout's DEF reader joins (the GDS step logged 14 such paths for P8b and none
for P8): they come from P8's first detailed route, whose wires P8b keeps and P8's full reroute replaced. The rule
errors (also 3 M2.S.2, 2 M4.S.2 and 19 V1.S.3) cluster around x 274 to 283 um, y 116 to 126 um, which we have not yet
traced to the copied wires or to held shapes. So the base flow's full reroute is the default again (commit 8489953),
and the held route stays an option (``ROUTE_ECO_HELD=1``) and the ECOs' route. P8b's timing on the extracted wires,
in a run of its own (``--only parasitics,corners,slack,electrical``, 25 minutes), came much closer than P8's:

=========================  =======================================  =======================================
check                      run P8 (full reroute)                    run P8b (held route)
=========================  =======================================  =======================================
setup at SS                -10.7 ps, 14 endpoints                   -1.9 ps, 8 endpoints (mem_rsp_data)
hold at FF                 +2.6 ps                                  -2.6 ps, 1 endpoint (an SI pin)
slew at SS                 336.5 ps, 5 pins                         321.9 ps, 2 pins (skid_data[125])
=========================  =======================================  =======================================

DRC with ``--seed 1`` (710 s) and ``--seed 2`` (652 s) on P8's GDS both passed. With the default draw, the deck has
run on three draws of 157 of the die's 782 windows each on P8; the draws may overlap, which the command does not
report.

Runs P9 and P10: the held route with its patches, two repair rounds
===================================================================

Cause of P8b's DRC failure
--------------------------

P8b's 29,401 V1.M2.EN.2 markers are not local. They lie all over the die, and each one is on a VIA12 stacked under a
VIA23 of a net that the held route kept, never on a net that it routed (a DEF walk over P8b's ``6_final.def``, 29,401
of 29,401). The wire of such a net differs between P8's ``5_route.odb`` and its ``5_3_eco_shift.odb``. In the first it
is the router's own encoding, with a small M2 rectangle (a patch) at each stacked via that completes the via's
enclosure. In the second the wire is ordered into paths and the patches are gone. The routed-database repair had
called ``extract_parasitics`` in the session that then wrote the database, and the extractor orders every wire of the
block that it reads. P8's full reroute drew every wire again, which hid this. The 11 wires missing from P8b's GDS are
the same fault: KLayout joined the ordered paths whose first segment is shorter than their width.

The repair now extracts in a session of its own (``flow/extract.tcl``, commit 08746f3), and the database that it
writes keeps the router's wires as they were. On P9's first round the held DEF then matched its source on every
layer, with no sliver to explain:

::

   def_hold_check: M2 (14/0): 1254647 and 1254647 shapes, 0 differ (0.000000 um2)
   def_hold_check: the held wiring matches its source on every layer

Port budgets in the repair session
----------------------------------

The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read. The
repair read its SDC before the parasitics, so the pick was made on unannotated delays. On P8b's final database that
register sat 38 ps after the slow corner's mean, and the session read -34.3 ps at ``mem_rsp_data[135]`` where
sign-off read -1.9 ps. With the SDC read after the SPEF the same session reads -2.0 ps, and the path's hold slack at
FF is +106 ps behind its 12 hold buffers. The repair and the ECO timing script now read the constraints after the
parasitics (commit b5e5e92).

Run P9
------

Run P9 (clean clone of commit b5e5e92) took P8's stages up to the detailed route, so it did not start from an empty
build folder, and ran the two repair rounds and the held routes: round 1 left 1 router violation after 701 nets in two
rounds (28.2 GB peak), round 2 routed 54 nets with 0 violations. Its build folder was lost with the machine before
its sign-off run, so P9 has no sign-off figures. Run P10 repeats it from an empty build folder.

Run P10
-------

A clean clone of commit b5e5e92 with an empty build folder, ``make -f flow/Makefile.inc gds THREADS=8
ROUTE_ANYWAY=1``, then ``make views-commit`` (views committed as ddd93a7), ``make power-sources`` (unchanged) and
``signoff run signoff/cla.toml -j 12 --record`` at ddd93a7, alone on the machine (4,890 s).

::

   stage                                 P10
   global route                          setup -5.0 ps, hold -17.9 ps, TNS -21.8 ps (as P8)
   detailed route (8 threads)            3,066 s, 39.7 GB peak, 0 violations
   repair round 1, func (session)        -32.4 / -23.0 ps before, +10.2 / +8.0 ps after; 240 new cells,
                                         94 resized or moved, 660 nets to route; 1 port-register driver up
   repair round 1, shift                 hold -13.1 ps before, 13 new cells
   held route round 1                    697 nets in 2 rounds, 0 violations, 29.5 GB peak
   repair round 2, func                  +3.2 / -3.0 ps before, 2 slew (least -0.006 of the limit);
                                         13 new cells, 6 resized or moved
   repair round 2, shift                 hold +6.9 ps before, 9 new cells
   held route round 2                    61 nets in 2 rounds, 0 violations, 8.9 GB peak
   GDS                                   no path joined by KLayout ("Joining path": 0)

The sign-off run printed **SIGNOFF FAIL**: 27 checks passed; ``slack`` failed only because nothing failed under the
pending row ``cla:slack:setup/*`` any more (that row is removed); ``electrical`` is open on slew::

   worst max 0.009286  (func, SS)      worst min 0.008033  (func and shift, FF)
   fail slew/func/SS: 2 pins over; worst u_memory_port.skid_data[125]$_DFF_P_/D 0.3219 ns (at most 0.32)
   PASS drc (157 of 782 windows), lvs, equiv, gatesim, rtl, clocks, sdc, power (135.35 mW), ir, grid
   figures: setup_slack_ns=0.009286 hold_slack_ns=0.008033 power_mw=135.35 wire_length_um=1.3416e+06

Against P8's whole sign-off, setup went from -10.7 ps on 14 endpoints to +9.3 ps, and slew from 336.5 ps on 5 pins
to 321.9 ps on 2. Slew is the one open class of the sign-off command; the clock figures stay open in the project's
own script:

::

   FAIL  clk      insertion    368.4 ps late derate (limit 350 ps, 18056 sinks)
   FAIL  clk      skew          92.3 ps late derate (limit 80 ps, 18056 sinks)
   pass  clk      port spread   44.6 ps from the mean (limit 50 ps, 0 of 2231 port registers over)
   pass  axi_clk  insertion    298.0 ps late derate (limit 420 ps, 89 sinks)

With the setup row removed (commit cc2b154), ``signoff run --only parasitics,corners,slack,electrical`` on the same
database (commit e902cf1, -j 8) printed PASS for parasitics, corners and slack (setup +9.3 ps, hold +8.0 ps) and
OPEN for electrical (slew), so slew is the one class of the sign-off command left open on P10::

   SIGNOFF PARTIAL cla (not signed off): 3 passed; open: electrical

``make vt-mix`` (SLVT 8.7% of 88,080 cells) and ``make scan-flush`` pass on P10's database. ``signoff run --only drc --seed 1`` (its own --out, -j 3, commit e902cf1) passed on P10's GDS: 157 more windows,
and ``--seed 2`` (-j 4, commit 44a5e4f) passed too, so the deck has run on three draws of 157 of the 782 windows
there (at most 471 windows; the draws may overlap). Not run on P10 in this session: the floorplan and four-state checks,
and the two ECOs (``eco/eco_repair.tcl``, the post-route repair of an ECO, is written and not yet run).

Cause of the slew miss
----------------------

Read on P10's ``6_final.odb``: the two pins over the limit are loads of net17033, whose driver ``place17033``
(BUFx5_ASAP7_75t_L, a buffer of the placement stage) stands at x 327.2 um, while its loads
(``u_memory_port.skid_data[125]`` D, ``_104151_`` A2, ``_106161_`` A) stand at x 212.2 to 246.1 um, so the net
carries about 115 um of wire. The second repair round read the violation on its extraction (least slew slack -0.006
of the limit) and ended with 1 buffer in 4 nets, but not along this wire: on a routed database read back the repair
has no global route for the net to buffer along. The fix, a buffer part way along this wire (or a placement that
keeps the driver near its loads), is not yet made.

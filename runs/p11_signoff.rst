Run P11: slew buffers on the extracted wires
============================================

Cause and fix
-------------

Run P10's one open class of the sign-off command was slew: 321.9 ps against 320 at SS on two loads of net17033
(``runs/p10_signoff.rst``). The net's placement buffer drives loads about 115 um away. The routed-database repair read
the pins over the limit on its extraction, but ``repair_design`` places its buffers along its own estimate of each
wire, which passed this one, so the routed wire stayed as it was.

The repair now buffers such nets itself (``flow/slew_buffers.tcl``, sourced by ``flow/route_eco.tcl`` in func mode
after ``repair_design``). Every net with a load above 304 ps at SS on the extracted wires (5% under the limit) gets a
BUFx6f midway between its driver and the loads beyond half the farthest load's distance, which it then drives. Port
and clock nets are left and listed. The new cell is legalized and its nets routed like the repair's own. Tried first
at a test limit of 150 ps on P11's clock-tree database: 1,768 nets buffered, the legalizer moved no cell by more than
18.4 um, and no pin was over 320 ps afterwards on placement estimates.

Run P11
-------

A clean clone of commit 8bc023b with an empty build folder ran ``make -f flow/Makefile.inc build/flow/5_route.odb
THREADS=8 ROUTE_ANYWAY=1``. No flow file of those stages differs between 8bc023b and b43f648. The clone was then
brought to b43f648 (the slew buffers) and ran ``make -f flow/Makefile.inc gds THREADS=8 ROUTE_ANYWAY=1`` from the
repair on, then ``make views-commit`` (views committed as 1f27161), ``make power-sources`` (unchanged) and
``signoff run signoff/cla.toml -j 7 --record`` at 9ef1fe3, beside the two ECOs at 4 threads each.

::

   stage                                 P11
   global route                          setup -5.0 ps, hold -17.9 ps, TNS -21.8 ps (as P8 and P10), 1,911 s
   detailed route (8 threads)            3,395 s, 39.8 GB peak, 0 violations
   repair round 1, func (session)        -32.4 / -23.0 ps before, +10.2 / +8.0 ps after; 4 slew violations
                                         (least -0.028 of the limit); 6 pins above 304 ps on 3 nets, 3 slew
                                         buffers (net17033, net19152, net13709); 243 new cells, 94 resized
                                         or moved, 666 nets to route
   repair round 1, shift                 hold -13.1 ps before, 13 new cells
   held route round 1                    704 nets in 2 rounds, 0 violations, 32.0 GB peak, 2,492 s
   repair round 2, func                  +2.9 / -3.0 ps before, 0 slew violations (least +0.036 of the limit),
                                         no pin above 304 ps; 13 new cells, 7 resized or moved
   repair round 2, shift                 hold +6.9 ps before, 9 new cells
   held route round 2                    63 nets in 2 rounds, 0 violations, 9.1 GB peak
   GDS                                   no path joined by KLayout ("Joining path": 0)

The first round's slew report named P10's two sign-off pins first::

   u_memory_port.skid_data[125]$_DFF_P_/D  304.00  321.34  -17.34 (VIOLATED)
   _104151_/A2                           304.00  321.29  -17.29 (VIOLATED)

The first whole sign-off run (``signoff run signoff/cla.toml -j 7 --record`` at 9ef1fe3, 4,919 s beside the two
ECOs) printed **SIGNOFF FAIL** with 28 checks passed. Its one failure is the stale pending row for slew, since no pin
is over the limit any more::

   fail pending/slew/*: nothing fails under the pending row cla:electrical:slew/*: remove the row
   slew/func/SS      0 pins over; worst _087113_/A2 0.2971 ns (at most 0.32)
   setup/func/SS     0.009105 ns     hold/func/FF   0.008033 ns (both modes met, 45 of 45 slack items)
   port_skew/func/SS/clk   0.044613 ns (at most 0.05), 0 of 2231 port registers over
   ir drop/VDD 2.6854 %, VSS 2.683 % (at most 3)      power 135.34 mW
   PASS drc (157 of 782 windows), lvs, equiv, gatesim, rtl, clocks, sdc, constrained, routing, goals
   figures: setup_slack_ns=0.009105 hold_slack_ns=0.008033 power_mw=135.34 wire_length_um=1.3414e+06

The row is removed (commit 2449b58). Against P10, the worst slew went from 321.9 ps on two pins to 297.1 ps, setup
from +9.3 ps to +9.1 ps, and hold stayed at +8.0 ps.

The second whole run read the same database from a clean clone of 2449b58 whose build folder is P11's
(``signoff run signoff/cla.toml -j 8 --record``, 5,096 s, beside the ECOs). It printed **SIGNOFF PASS**, and its
figures are the ones in ``runs/signoff.csv``::

   PASS electrical   13 of 13 items passed
   PASS slack        45 of 45 items passed
   PASS clocks, constrained, sdc, ir, routing, drc, lvs, equiv, gatesim, rtl, bench, mutants, coverage, ...
   SIGNOFF PASS cla: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures are the first run's (setup 9.105 ps, hold 8.033 ps, 135.34 mW, 1,341,400 um of wire).

DRC on other windows
--------------------

``signoff run signoff/cla.toml --only drc --seed 1`` (its own --out, -j 3) and ``--seed 2`` passed on P11's GDS, so the deck has run on
three draws of 157 of the 782 windows there (at most 471 windows, the draws may overlap).

Own checks on the same database
-------------------------------

``make signoff-own THREADS=2`` in the same clone, then the checks that its first failure had stopped, with ``make -k``
(the target now keeps going, commit 6bea73a):

::

   XCHECK PASS 400 cycles                           bad top: XCHECK FAIL 400 of 400 cycles
   FLOORPLAN CHECK PASS (45.98% utilization)        bad input: FLOORPLAN CHECK FAIL: 7 failed
   CLOCK FIGURES: clk insertion 368.4 ps (FAIL), skew 92.3 ps (FAIL), port spread 44.6 ps (pass);
                  axi_clk insertion 298.0 ps, skew 4.5 ps (pass)
                                                    bad inputs: 5 over, and the port spread alone
   VT MIX PASS, SLVT 8.7% of 88,083 cells           bad input: 45.3%, VT MIX FAIL
   SCAN FLUSH PASS                                  bad input: SCAN FLUSH FAIL: 36 mismatches

The clock tree is P10's (the stages up to the route are the same and repeat exactly at 8 threads), so its figures are
P10's. They stay open in ``signoff/pending`` after the three tree structures of ``runs/p7_closure.rst``.

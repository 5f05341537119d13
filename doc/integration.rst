Sharjah-CLA integration notes
=============================

Sharjah-CLA is handed to chip integration as one flat hard block, ``cla``, of 332.64 x 223.56 um (core 328.32 x 219.24
um). It takes one clock (``clk``, 1.0 GHz), forwards the AXI clock it divides from it (``axi_aclk``), and is supplied
from VDD and VSS straps on M9. Signals use M1 to M7 and the power grid M8 and M9. The abstract obstructs every layer
across the whole width of the block from the south edge up to y 222.071 um (run P16), 1.49 um short of the north edge,
so the chip routes nothing across it. The 18 SRAM macros are inside. The ports and registers are
specified in the Sharjah-CLA interface specification. This note gives what the chip needs to place, wire, clock, supply
and test the block.

Every figure below comes from run P16, the signed-off base routed database, unless another run is named. P16 lays
out the RTL of commit 4a96431, which carries the mends of the Sharjah-CLA specification (RTL freeze), with the flow of
commit 594f21e. Run P14 built it from an empty build folder up to the detailed route, run P15 ran the routed-database
repair and every later stage again, and P16 ran the second repair round again, with a buffer on three AXI outputs and
a delay buffer on one input register (run record "Runs P14 and P15: the RTL mends laid out"). The figures are read
from the views of ``make views`` (committed as ea4e7c7), from the final DEF and from P16's recorded sign-off run,
which printed SIGNOFF PASS. The base before it, run P12, laid out the RTL of commit b8d3fac, before the mends. A
figure that is still P12's says so. The project's own clock insertion
and skew figures miss their targets (see Known limits). Figures that go through the SRAMs rest on a typical-only SRAM
model and are estimates, and are marked so.

Views
-----

``make views`` writes the views of the base database into ``build/flow/views/``. Each timing corner is written in an
OpenROAD session of its own, because with several corners loaded the fast view gets the slow clock-to-output. The
constraints of each mode are written from their own session on the slow corner's parasitics.

=================  =============  ============================================================
view               kept           file
=================  =============  ============================================================
layout             build product  ``build/flow/6_final.gds``
abstract           committed      ``cla.lef``
timing             committed      ``cla_slow.lib`` (SS, 0.63 V, 100 C)
timing             committed      ``cla_typical.lib`` (TT, 0.70 V, 25 C)
timing             committed      ``cla_fast.lib`` (FF, 0.77 V, 0 C)
netlist            build product  ``cla.v``, without fill, tap and decap cells
physical netlist   build product  ``cla_physical.v``, every cell, with supply pins
parasitics         build product  ``cla_slow.spef``, ``cla_typical.spef``, ``cla_fast.spef``
constraints        committed      ``cla_func.sdc``, ``cla_shift.sdc``
=================  =============  ============================================================

The committed views are copies in ``views/``. Each carries a first line that names its generator, and sign-off's
``rebuilt`` check compares each with the one just built (``signoff/cla.toml``, ``[[rebuilt]]``). ``make views-commit``
builds the views of the base database and copies the committed ones into ``views/``. ``make views-eco1`` and ``make
views-eco2`` write the same set for an ECO's database into ``build/eco1/views/`` and ``build/eco2/views/``. ``make
views-record`` lists the build products with their sizes and SHA-256 sums for the release record.

The Liberty views model mode func, with ``scan_en`` and ``test_mode`` held at 0, and are written from its constraints
without ``set_driving_cell``. The model generator would otherwise count the clock port's driving cell into every arc, so
that a top with its own driver counts it twice. Input slews are ideal at the pins, and the arcs carry no OCV derate: the
top applies its own.

Pin map
-------

Pins are placed by ``flow/pins.tcl`` on the routing tracks of their edge, in data-flow order, and read here from run
P16's abstract (``build/flow/views/cla.lef``). Every pin is where it was in run P12. Positions are pin centres from the
die's lower left corner. Nothing is placed on the north edge, which the metadata macros fill.

======  =====  =====  =====================  ==========================  ==================================
edge    pins   layer  pin size (um)          range (um)                  pitch (um)
======  =====  =====  =====================  ==========================  ==================================
west    1,099  M4     0.24 x 0.024           y 2.268 to 221.292          0.192, with a 0.240 step where the
                                                                         even spacing meets the 0.048 um tracks
east    1,157  M4     0.24 x 0.024           y 2.268 to 221.292          0.192, with some 0.144 steps
south   145    M5     0.024 x 0.24           x 132.732 to 270.972        0.960
======  =====  =====  =====================  ==========================  ==================================

West edge, from south to north:

===================  ===================================================================
y (um)               ports
===================  ===================================================================
2.268 to 206.316     ``cmp_line[511:0]`` and ``dcp_line[511:0]``, interleaved
206.556 to 209.148   ``dcp_valid``, ``dcp_ready``, ``dcp_class``, ``dcp_tag``
209.340 to 221.292   ``cmp_valid``, ``cmp_ready``, ``cmp_write``, ``cmp_class``, ``cmp_tag``, ``cmp_addr``
===================  ===================================================================

East edge, from south to north:

===================  ===================================================================
y (um)               ports
===================  ===================================================================
2.268 to 196.092     ``mem_req_data[511:0]`` and ``mem_rsp_data[511:0]``, interleaved
196.284 to 208.236   ``mem_req_mask[63:0]``
208.428 to 211.452   ``mem_rsp_valid``, ``mem_rsp_ready``, ``mem_rsp_id``
211.644 to 221.292   ``mem_req_valid``, ``mem_req_ready``, ``mem_req_write``, ``mem_req_addr``, ``mem_req_id``
===================  ===================================================================

The line buses are ordered by bit within granule: position ``p`` along the range carries bit ``64 (p mod 8) + floor(p /
8)``, the request bus first and the return bus beside it. The first sixteen pins from the south are therefore
``cmp_line[0]``, ``dcp_line[0]``, ``cmp_line[64]``, ``dcp_line[64]`` and so on to ``dcp_line[448]``, followed by bit 1
of each granule. A neighbour that orders its own pins the same way keeps every wire straight.

South edge, from west to east, with ``clk`` at the middle of the die:

===================  ===================================================================
x (um)               ports
===================  ===================================================================
132.732 to 162.492   ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[15]``, ``scan_out[15]``, interleaved
163.452 to 165.372   ``scan_en``, ``test_mode``, ``rst_n``
166.332              ``clk``
167.292, 168.252     ``axi_aclk``, ``axi_aresetn``
169.212 to 222.012   write address, write data and strobes, write response
222.972 to 270.972   read address, read data and response, ``axi_irq``
===================  ===================================================================

Port budgets
------------

Port budgets count from the mean clock arrival at the block's registers, not from the clock pin. The constraints call
sign-off's ``at_mean_arrival clk``, which picks the register whose clock arrival is nearest the mean of all registers'
arrivals, and every input and output delay on a clk port is set with that register's clock pin as its reference
(``-reference_pin``). The tree's latency therefore cancels. A neighbour whose registers are clocked at the block's mean
arrival has exactly the budget below. In run P16 the mean arrival is 291.7 ps at SS (see Clocks), and the register
chosen for mode func is ``u_front_end.skid_line[249]`` (``-reference_pin`` in ``views/cla_func.sdc``). Mode shift
picks ``u_register_file.released_entries[199]``.

Example: ``cmp_valid`` has an input delay of 400 ps. The compressor's register, clocked at the block's mean arrival, has
400 ps for its clock-to-output and the wire to the pin, and the block closes the remaining 600 ps less uncertainty to
its ingress register. Each output is valid at its pin 600 ps after the edge at the mean arrival at the latest. The
minimum delays of 0 ps mean that an output holds its value until that edge, and that an input may change right after it.

==============  ===============  ===============  ========================  =========================================
interface       input delay      output delay     counted from              ports
==============  ===============  ===============  ========================  =========================================
west streams    400 ps, min 0    400 ps, min 0    clk, mean arrival         ``cmp_*``, ``dcp_*``
memory side     500 ps, min 0    500 ps, min 0    clk, mean arrival         ``mem_*``
AXI4-Lite       900 ps, min 0    900 ps, min 0    ``axi_aclk`` at its pin   ``axi_*`` but ``axi_aclk`` and ``axi_aresetn``
test            400 ps, min 0    400 ps, min 0    clk, mean arrival         ``scan_in*``, ``scan_out*``, ``scan_en``, ``test_mode``
resets          1,000 ps max     none             no clock, no hold check   ``rst_n``, ``axi_aresetn``
==============  ===============  ===============  ========================  =========================================

Every input is driven by a BUFx4_ASAP7_75t_R. Outputs are timed with 10 fF, the memory-side outputs with 20 fF.
Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV on cells and nets. In scan shift (mode shift) every port
but ``clk`` and ``axi_aclk`` has 4,000 ps input and output delay (40% of the 10 ns period) against the mean arrival.

The Liberty views give the same interfaces as arcs from ``clk`` at the pin, with the tree's latency inside them. At the
sign-off loads (10 fF, and 20 fF on ``mem_*``), the views of run P16 give:

==============================  ====================  ====================  ====================
arc                             SS                    TT                    FF
==============================  ====================  ====================  ====================
clk to ``cmp_ready``              667.8 ps              505.6 ps              414.6 ps
clk to ``dcp_*``, latest          574.3 ps              444.8 ps              371.0 ps
clk to ``mem_*``, latest          668.9 ps              525.7 ps              446.0 ps
setup, ``cmp_*`` worst            156.5 ps              120.2 ps              115.4 ps
setup, ``mem_*`` worst            48.9 ps               50.0 ps               51.2 ps
hold, ``cmp_*`` worst             245.3 ps              196.0 ps              172.2 ps
hold, ``mem_*`` worst             237.4 ps              187.5 ps              166.9 ps
==============================  ====================  ====================  ====================

The hold figures are large because a port register sees the clock about 290 ps after the pin (SS) and its input path is
short. A neighbour clocked near the block's mean arrival meets them. The model holds one clock-to-output value per
corner, the latest, so the fast view is the one for hold at the top.

Clocks
------

=============  =========================  ==========  ===========================================================
clock          source                     period      modes
=============  =========================  ==========  ===========================================================
``clk``        port ``clk``               1.0 ns      func; 10 ns in shift
``axi_clk``    clk divided by 2 in        2.0 ns      func; clk itself in shift (``test_mode`` bypass)
               cla_clock_divider
``axi_aclk``   ``axi_clk`` at the output  2.0 ns      func; clk in shift
               port ``axi_aclk``
=============  =========================  ==========  ===========================================================

The insertion delay of each clock as a neighbour sees it, from the Liberty views' clock tree paths and the views' clock
report (``build/flow/views/cla_CORNER_clocks.rpt``), run P16, measured from a rising edge at the ``clk`` pin with an
ideal input slew:

==================================================  ========  ========  ========
figure                                              SS        TT        FF
==================================================  ========  ========  ========
latest register, Liberty ``max_clock_tree_path``    343.1 ps  284.6 ps  254.9 ps
earliest register, Liberty ``min_clock_tree_path``  19.5 ps   15.5 ps   13.7 ps
mean arrival at the clk registers, with 5% OCV      291.7 ps  236.3 ps  207.1 ps
mean arrival at the axi_clk registers, 5% OCV       249.8 ps  180.6 ps  143.1 ps
``axi_aclk`` rising at its pin (10 fF)              181.3 ps  127.4 ps  97.8 ps
``axi_aclk`` falling at its pin (10 fF)             195.6 ps  137.3 ps  105.7 ps
==================================================  ========  ========  ========

The earliest register is the divider flop, which sits beside the clock entry on the first root buffer. Every other
register is clocked from the tree. A neighbour that matches its tree to the block should aim at the mean arrival, since
the port budgets count from it.

The project's own clock figures (``make clock-figures``) read the tree at SS on extracted wires with the SDC's driver
on ``clk``. On run P16's final database and slow-corner parasitics they put the insertion delay of clk at 370.6 ps with
the late derate (353.0 ps nominal) and its skew at 84.2 ps, and the insertion delay of axi_clk at 279.7 ps with 3.7 ps
of skew. The region means run from 288.6 ps in the south-west to 311.3 ps in the south-east. The SRAM clock pins hang
on the same tree a stage ahead of the flops and are left out of the mean, and the latest of them is at 336.9 ps. The
same script finds every one of the 2,231 port registers within 37.4 ps of the mean (limit 50 ps).

With the SDC's BUFx4_ASAP7_75t_R on ``clk`` in place of an ideal edge, sign-off's clocks check on run P16 read a mean
clk arrival of 300.9 ps at SS, 242.1 ps at TT and 211.3 ps at FF, and 259.1 ps, 186.6 ps and 147.3 ps on axi_clk.
Every port register lies within 37.4 ps (SS), 38.0 ps (TT) and 39.7 ps (FF) of the clk mean, against the limit of
50 ps, and the clock slew at the registers is at most 33.3 ps at TT.

Forwarded AXI clock
-------------------

``axi_aclk`` is the AXI domain's clock, clk divided by 2. The divider flop toggles on every rising edge of clk, so both
edges of ``axi_aclk`` follow a rising edge of clk at the clk pin, by the delays in the table above (181.3 ps for the
rising edge at SS in run P16). At the pin, ``axi_aclk`` therefore leads the core registers' mean clk arrival by about
110 ps at SS. Inside, the AXI registers are clocked at a mean of 249.8 ps after the clk edge at the pin (SS), about
69 ps after ``axi_aclk`` leaves its pin.

The AXI neighbour must clock its AXI4-Lite master with ``axi_aclk`` as it arrives at the block's pin, since every other
AXI port is timed against that pin (900 ps in and out, 2.0 ns period). In a top-level SDC, the forwarded clock is
created at the block's pin from the Liberty view's clk-to-``axi_aclk`` arc, for example ``create_generated_clock -name
axi_aclk -source [get_pins u_cla/clk] -divide_by 2 [get_pins u_cla/axi_aclk]``.

While ``rst_n`` and ``axi_aresetn`` are both asserted the divider is held and ``axi_aclk`` stays low. Its first rising
edge follows the first rising clk edge after either synchronized reset is released, and it keeps running through a reset
of either domain alone. In scan test (``test_mode`` 1) ``axi_aclk`` is clk.

Resets
------

Both resets are asynchronous and active low. Each goes through its own two-flop synchronizer on clk, which asserts at
once and releases on the second rising edge. Every other flop has a synchronous reset, so a reset takes effect at the
first rising edge at which the synchronized reset is seen. In ``test_mode`` the raw pins bypass the synchronizers.

The block takes both synchronized resets asserted at once for a power-up, also when one reset is asserted while the
other is held or less than two clk cycles after the other's pin rises. The chip must therefore start a reset of one
domain alone at least two clk cycles after the other domain's reset pin rises. At a power-up the outstanding-read count
restarts from zero, so the memory side must hold no response for the block.

======================  ======================================================================================
reset                   effect at the ports
======================  ======================================================================================
both together           power-up: ``axi_aclk`` low and the divider held, every ready low, and ``axi_bvalid``,
                        ``axi_rvalid``, ``axi_irq``, ``dcp_valid`` and ``mem_req_valid`` low
``rst_n`` alone         ``cmp_ready``, ``mem_rsp_ready`` and the AXI readies are low, and so are ``dcp_valid`` and
                        ``mem_req_valid``. Cache, parked reads and a repack in progress are lost, and software sets
                        the configuration again. After release, ``cmp_ready`` rises once the 256-cycle tag sweep is
                        done, no response to an earlier read is outstanding and ``CONTROL.enable`` is set.
``axi_aresetn`` alone   the AXI readies, ``axi_bvalid``, ``axi_rvalid`` and ``axi_irq`` are low and a transfer in
                        progress is dropped. A write already taken still takes effect, and a ``RELEASED_POP`` read
                        whose response was not taken leaves its region queued. The core keeps running, and the slave
                        accepts transfers two to four axi_clk periods after release.
======================  ======================================================================================

The AXI domain's reset is stretched to four clk cycles past its synchronizer's release, and that clk register gates the
AXI handshake outputs and ``axi_irq``. They are low from the first clk edge at which the AXI reset is seen, through the
hold and at the first ``axi_aclk`` edge after release, also at power-up while ``axi_aclk`` has no edge. The gate changes
these outputs only as an AXI reset begins, at a clk edge that may fall between two ``axi_aclk`` edges, and the block's
constraints make the paths from clk to them false.

The full rules, with what happens to a transfer at the first edge, are in the Sharjah-CLA interface specification
(Resets).

Scan
----

Full scan has 16 chains. Chain ``c`` runs from ``scan_in[c]`` to ``scan_out[c]``, stitched by placement. Run P16's
chains hold 18,123 scan flops, 1,133 in chains 0 to 10 and 1,132 in chains 11 to 15, with two lockup latches
(DLLx1_ASAP7_75t_L) where chains 10 and 11 pass between the clk and AXI trees. The divider flop and the four reset
synchronizer flops are not on a chain. The list of chains with their first and last flops is
``build/flow/scan_chains.txt``.

=============  ===================================================================================
pin            use
=============  ===================================================================================
``test_mode``  1 during scan test: the divider is bypassed, so the AXI domain runs on clk, and the
               resets bypass their synchronizers
``scan_en``    1 to shift, 0 to capture; it also opens every clock gate (their test enable)
``scan_in``    chain inputs, 16
``scan_out``   chain outputs, 16
=============  ===================================================================================

Shift runs at 100 MHz (mode shift, 10 ns): every port has 4 ns of input and output delay against the mean clk arrival,
and both resets are timed as ordinary inputs because the tester drives them on the shift clock. Capture with
``test_mode`` at 1 is not a mode of its own in the constraints. The scan flops (SDFH) have only an inverting output, so
each one inverts what it passes on: a bit shifted in appears at ``scan_out`` complemented once for each flop of the
chain, and a pattern generator must allow for it. ``make scan-flush`` shifts a pattern through every chain of the final
netlist. It passes on runs P15 and P16.

In run P16's sign-off, mode shift meets setup with 4.66 ns to spare at SS and hold by 7.5 ps at FF (``mem_rsp_data[462]``
into ``u_memory_port.rp_rsp_data[462]``). The tightest shift output is ``axi_rdata[2]``, whose hold is met by 2.8 ps
at FF, and ``axi_aresetn`` meets removal by 21.4 ps at FF.

Supplies and IR drop
--------------------

VDD and VSS are pins on M9 (run P16's abstract), each 15 vertical straps of 1.6 um from y 2.151 to 221.409 um, one
every 21.6 um. The first VSS strap is centred at x 7.032 um and the first VDD strap at x 17.832 um, so the two rails
alternate 10.8 um apart. The block's static IR drop is judged with the supply fed from bumps, not along whole straps:
each rail has a bump every 43.2 um in both directions on every second of its straps (VDD bumps centred at x 17.832 +
43.2k, y 12.951 + 43.2k; VSS at x 7.032 + 43.2k, y 34.551 + 43.2k), each feeding its strap at five points along a 16 um
pad. The points are in
``signoff/cla_power_sources.toml``. The chip must feed the straps at least as densely.

The specification allows 3% of static drop per rail, and in a hierarchy the levels' drops add, so the chip's own drop
from the bumps inward must fit in what the block leaves. Run P16's sign-off ir check read a worst static drop of
20.0 mV on VDD (2.8639%, at ``clkbuf_4_13_0_clk_root``, x 210.1 um, y 160.1 um) and 18.5 mV on VSS (2.6456%, at
``clk_sram_buffer_11`` on the north edge) at 134.17 mW (typical corner, 0.70 V). The block therefore uses 95.5% of the
3% on VDD and 88.2% on VSS, and leaves about 0.14% (1.0 mV) on VDD and 0.35% (2.5 mV) on VSS to the levels above it.
Run P12, on the RTL before 4a96431, read 2.69% and 2.68%. These figures rest on the macro power below and are
estimates.

Macro power
-----------

The SRAM views are typical-only models with power figures of their own, and the power and IR checks add the
specification's figure for each macro on top. In run P16's sign-off power check the macros took 50.9 mW by their
views, and the specification's figures below add 48 mW, so the macros account for 98.9 mW of the 134.2 mW in all
(typical corner, with the workload's activity). Both parts are estimates.

===================  =====  ===========  ========
macro                count  each         total
===================  =====  ===========  ========
fakeram_256x128      12     3 mW         36 mW
fakeram7_256x34      4      2 mW         8 mW
fakeram7_64x256      2      2 mW         4 mW
all                  18                  48 mW
===================  =====  ===========  ========

Revisions
---------

The base design and the two functional ECOs of the Sharjah-CLA specification are delivered side by side. Each ECO is a
patch in ``eco/`` on a copy of the base sources and a physical change to the base routed database, which keeps the
macros, pins and clock tree, so the pin map and the supplies above hold for all three. ECO 1 is the borrowing rule and
ECO 2 the early release (Sharjah-CLA functional ECOs).

============  ============================  ==========================  ================================================
revision      database                      sign-off                    build
============  ============================  ==========================  ================================================
base          ``build/flow/6_final.odb``    ``signoff/cla.toml``        ``make signoff-base``, or ``make -f flow/Makefile.inc gds views``
ECO 1         ``build/eco1/6_final.odb``    ``signoff/cla_eco1.toml``   ``make eco1``, then ``make views-eco1``
ECO 2         ``build/eco2/6_final.odb``    ``signoff/cla_eco2.toml``   ``make eco2``, then ``make views-eco2``
============  ============================  ==========================  ================================================

Each ECO is built on the base routed database (``build/flow/6_final.odb``), so the base must be built first.
``make eco1`` copies the committed RTL and bench to ``build/eco1/src``, applies ``eco/eco1_borrowing.patch`` and
synthesizes the result as the base was synthesized. It then patches the cones that differ from the base into a copy
of the base database, and stops if one of them ends outside ``u_metadata_cache`` and ``u_repack_engine``. The new nets
are routed in detail with every other wire held, and the same two rounds of routed-database repair as in the base
follow. The target ends with the finish stage, the GDS, an equivalence check of the routed netlist against the patched
synthesis (which must also fail on a netlist with one gate inverted) and a scan flush through the base's chains.
``make eco2`` does the same with ``eco/eco2_early_release.patch``, whose cones must lie in ``u_read_tracker``,
``u_memory_port`` and ``u_front_end``. ``make signoff-eco`` builds both and runs each one's sign-off.

``make signoff`` rebuilds all three from a clean checkout and runs their sign-off. ``make -f flow/Makefile.inc
views-commit-eco1`` (and ``views-commit-eco2``) writes an ECO's views and copies its LEF, Liberty and SDC files into
``views/eco1`` (``views/eco2``), which its sign-off configuration compares under ``[[rebuilt]]``.

Both ECOs keep the block's pins, so the pin map and the LEF pins are the base's. They are patched into run P16's
database (run record "ECOs on run P16's base"). The timing is each ECO's whole sign-off run, and the port spread is
its clocks check (mode func, SS).

=========  =========  ============  ===============================  ==========================  ============================
on P16     cells      setup at SS   hold at FF (register, output)    port registers from mean    port budget reference (func)
=========  =========  ============  ===============================  ==========================  ============================
base       --         +11.6 ps      +7.6 ps, +2.8 ps (shift)         37.4 ps                     ``u_front_end.skid_line[249]``
ECO 1      316 added  +10.9 ps      +7.7 ps, +2.6 ps (shift)         37.2 ps                     see ``views/eco1/cla_func.sdc``
ECO 2      106 added  +10.7 ps      +8.0 ps, +3.3 ps (shift)         37.4 ps                     see ``views/eco2/cla_func.sdc``
=========  =========  ============  ===============================  ==========================  ============================

The views committed in ``views/eco1`` and ``views/eco2`` are those of the ECOs on P16. Neither ECO moved a base cell
or changed the clock tree (sign-off's ``frozen`` check). ECO 1's whole sign-off run printed SIGNOFF PASS, and ECO 2's
printed SIGNOFF PASS. A top that matches its tree to an ECO should use that ECO's views.

Known limits
------------

- Release 1.0 is not declared. The release build (run record "Release 1.0 record") passed the sign-off command on the
  base, recorded and with ``--release``, but on run P12's layout, the RTL before the mends of 4a96431. Run P16 has a
  recorded sign-off run (SIGNOFF PASS) but no release run.
- Run P16 carries the RTL changes of commit 4a96431 (Sharjah-CLA specification, RTL freeze). Its netlist holds the AXI
  handshake outputs and ``axi_irq`` low through a power-up reset and at the first ``axi_aclk`` edge after release, as
  described under Resets. Run P12's netlist keeps its power-up values there.
- P16 has been built once, on one host, and not again from a clean checkout. On another host the same files have given
  another detailed route and another layout (run record "Run P13: the base rebuilt on another host"). A top that takes
  these views takes P16's database, which the SHA-256 sums of its final DEF (``31737c1e55fa3b56...``) and of its
  netlist ``cla.v`` (``8c0647c346a337d2...``) identify (run record "Runs P14 and P15: the RTL mends laid out").
- The clk tree misses its targets in run P16 (``make clock-figures``): 370.6 ps of insertion with the late derate
  (353.0 ps nominal) against 350 ps, and 84.2 ps of skew against 80 ps. Both stay open in ``signoff/pending``. The tree
  was built in run P14 on the RTL of 4a96431, and P15 and P16 kept it but for two buffers in series that the routed-database
  repair put below one clock gate, ahead of two early port registers. axi_clk meets its targets (279.7 ps, 3.7 ps).
- The Liberty views have no arcs on 101 of the other 107 AXI ports, because the model can relate an arc only to one of
  its own ports and both AXI clocks start inside the block. Time them at the top with the budgets above against
  ``axi_aclk`` at its pin, or flat from ``cla.v`` and the SPEF. ``axi_aclk`` itself has its clk arc. The six gated
  outputs (``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_arready``, ``axi_rvalid`` and ``axi_irq``) have a clk
  arc in run P16's views (at SS up to 623.4 ps, on ``axi_irq``). It is the path from the stretched AXI reset through the
  output gate, which the block's constraints declare false, and the model generator wrote it all the same. A top must
  declare these arcs false as well and time the six outputs like the other AXI ports.
- The kit has one set of extraction rules, so the three SPEF files carry the same parasitics (236.2 pF summed over the nets of every corner's SPEF in run
  P16's sign-off).
- The SRAMs have typical-only views, used at every corner with 10% derates. Timing through them, macro power and the IR
  drop that rests on it are estimates.
- The GDS holds the SRAMs as empty cells, since the platform ships no layout of them. The chip must merge their layout,
  and the block's DRC and LVS took them as black boxes by their LEF pins. DRC ran on 157 of the die's 782 windows in run P16's
  sign-off, and LVS traced metal and vias to
  the cells' pins without extracting devices.
- The assertion in the register file that checks that the AXI output gates open only over clear flops fires from a
  random power-up state, before the reset has acted. Verilator with random initialisation shows it (for example
  ``+verilator+rand+reset+2 +verilator+seed+11``). No sign-off check runs the RTL from a random start with assertions
  on. The mend, which also requires the synchronized AXI reset to be released, changes the synthesized netlist, so it
  waits for the next layout.

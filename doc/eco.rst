Sharjah-CLA functional ECOs
===========================

Two functional changes come after netlist freeze, and each one is delivered beside the base revision. The base RTL,
bench and flow scripts stay as they are, so ``make`` still rebuilds the base database. Each change is a patch in
``eco/`` that make applies to a copy of the base sources, a physical ECO made on the base routed database, and a
sign-off configuration of its own with the base limits.

=====================  =================================  ==================================  ==========================
change                 patch                              sign-off configuration              RTL touched
=====================  =================================  ==================================  ==========================
1, borrowing rule      ``eco/eco1_borrowing.patch``       ``signoff/cla_eco1.toml``           ``cla_pkg::pair_fits``
2, early release       ``eco/eco2_early_release.patch``   ``signoff/cla_eco2.toml``           release condition of
                                                                                              ``cla_read_tracker``
=====================  =================================  ==================================  ==========================

Borrowing rule
--------------

A line may take more than half its bin only while its buddy keeps one granule of slack, unless the buddy is empty. The
fit function of the Sharjah-CLA specification (The fit function) becomes

    ``pair_fits(a, b) = (a + b <= 7) or (a + b == 8 and (a == 4 or a == 0 or b == 0))``

so the pairs that fit no longer are exactly those that fill the bin with a borrowed granule: classes 1 and 7, 2 and 6,
3 and 5, and the same pairs the other way round. Classes 4 and 4 and a full line beside an empty buddy still share a
bin.

The rule lives only in ``cla_pkg::pair_fits``. TS evaluates it for the request's class against each of the nine legal
buddy classes into the registered ``fit_allowed`` vector, which FT indexes with the buddy's class, and the repack engine
calls it for each of the 32 pairs of its new layout. We searched the RTL for the function and for every comparison with
8 (``grep -rn "pair_fits\|'d[789]" rtl/``). Besides the function and its two calls, the search finds only the class
range check at ingress, the clamp of classes 9 to 15 in the shifters, the odd line's granule offset and the bounds check
of the ``fit_allowed`` index, none of which is a fit rule. The overflow decision and the layout therefore cannot
disagree. If they did, a write that overflows in FT would find its pair shared again after the repack and repack at
every later write.

Example: pair 2 holds classes 4 (line 4) and 3 (line 5). A write of class 5 to line 4 gives 5 + 3 = 8, which borrows a
granule from line 5, so it overflows and starts a repack. The new layout splits pair 2. Writing classes 5 and 3 to the
two lines again then goes to their own bins and starts no repack.

The bench half of the patch gives the bench the same rule. The page set-up, the choice of a fitting or an overflowing
class and the check of written-back records call one bench function ``pair_fits``. Three directed cases of the review
run used class pairs that add up to 8 and change their classes to keep their intent (the write A, request B, write A's
buddy case, the P, Q, R, P case and the set-up of the eight parked reads case). The review run adds the borrowing case
above. It checks that exactly one repack happens, that reads of lines 4 and 5 then go to different bins, and that the
second pair of writes repacks nothing.

Early release
-------------

The oldest read parked on a repack is released as soon as its line has been written back, or reissued at once when it
was parked after that, instead of after the metadata update. The base tracker already keeps the captured and late flags
of each entry and computes the new address of a late read from the engine's new layout, so the patch changes one line:

    ``release_condition = head_captured | head_late``

At the ports, a read parked early in a repack now reaches ``dcp_valid`` while the engine is still writing the page's
bins, and a late read goes out as a reissued read (kind 2'b11) in a gap between repack writes. Returns of parked reads
can therefore pass reads to other pages that are older, which the interface specification allows (read returns with
different tags come back in any order). Writes to the page stay held, and its way stays protected, until the repack ends
as before.

The review run adds a long repack (28 split pairs, 61 new bins). A read of line 0 is parked before the write phase, and
a second read of line 0 is parked after bin 0 has gone out. The bench checks that the first read returns, and the second
is reissued, before the repack's last full-bin write at the memory port, and that exactly one read is reissued. In the
repack run, the four reads of a page whose relocation waits for the released-region queue now come back while it waits,
and the bench waits for the memory side to go quiet before it pops a released region, because the region is pushed only
after the last bin write.

Building the ECO sources
------------------------

``make eco1-src`` and ``make eco2-src`` copy ``rtl/``, ``tb/``, ``models/`` and ``design.json`` to
``build/ecoN/src``, apply the patch there and write ``build/ecoN/design.json`` with every RTL and bench path pointing
into that copy. The sign-off configurations name that file. The patch is tried first with ``--dry-run`` and no fuzz, so
a base change under a patch stops make with the message ``ecoN: ... does not apply to the base sources; rebase the
patch`` and leaves the copy unpatched. ``ECO_BASE=DIR`` builds from another checkout of the base revision.
``make eco1-bench`` and ``make eco2-bench`` also run ``signoff run signoff/cla_ecoN.toml --only lock,design,bench``.

Physical ECO
------------

``make eco1`` and ``make eco2`` build the patched sources, synthesise them with the base flow's own synthesis rule and
settings (the same ``flow/config.mk``, and ``TRACKER_DEPTH`` read from the base build), and copy the netlist to
``build/ecoN/1_synth.v``, so equivalence is proved against the new function. The patch then runs on the base routed
database ``build/flow/6_final.odb`` (``ECO_START`` names another start) and writes ``build/ecoN/6_final.odb``,
``.def``, ``.v`` and ``.gds``, the last one streamed by the base flow's own GDS rule. The steps can also be run one at
a time as ``ecoN-synth``, ``ecoN-phys``, ``ecoN-route``, ``ecoN-timing``, ``ecoN-gds`` and ``ecoN-equiv``.

No tool computes a functional patch, so ``eco/eco_patch.tcl`` finds it by comparing the base database with the new
netlist, which ``eco/eco_netlist.tcl`` links in a session of its own. Register, macro and port names are the same in
both, while gate and net names are not. The comparison is by simulation (``eco/eco_cones.tcl``). Every register
output, macro output and input port gets the same random vector of 8,192 bits on both sides, every gate is evaluated
from its Liberty function, and every register's D pin, clock-gate enable, macro input and output port is compared.
Scan pins and the clock tree are left out. A quarter of the bits has the inputs mostly low and a quarter mostly high,
because a difference behind a rare enable would otherwise be missed. We saw this happen with plain random bits, where
a few bits of ``new_split`` in the repack engine differed only while the engine was in its HOLD step.

An endpoint that differs is mended from the register back. Where every load of a net wants the same new function and
synthesis put a gate of the same logic family there, the base gate stays and only its inputs are mended, with inputs
paired in whichever order of a symmetric cell matches most of them. The family ignores the drive strength, because the
base flow's repair has upsized many gates that synthesis gives at their first size. Matched by exact master, the
early-release change cloned an AO21 and an OA211 for each of 232 bits of the return data, whose AO21x1 had become
AO21x2 in the base, and added 580 cells. Elsewhere the loads get an existing net that already computes the function, a clone of the driver,
or a copy of the new netlist's gates down to nets that the base already has. The gates of the old logic that lose
their last load are removed. Each pass compares all endpoints under a fresh set of vectors and patches those that
differ under the same vectors, and the passes end when two sets in a row show no difference, so the patch is also
checked by simulation before anything is placed.

The new cells start at the mean position of the cells they connect to, and detailed placement moves only them, with
every base cell locked. Electrical, setup and hold repair (10 ps margins) then act on the ECO's own nets only. Every
other net is held with dont_touch, and so is every base cell that is not a load of those nets, so the repair can only
size new cells and add buffers. The filler is taken out at the start. The nets whose cells changed, moved or were
resized lose their wires and get new guides from the incremental global route, with the base flow's layer adjustments. The script fails if more
than 400 cells are added or moved, and it reports the figures in ``build/ecoN/reports/eco_cells.txt``. The changed
endpoints, the added cells by master and the removed base cells are listed in ``changed_endpoints.txt``,
``added_cells.txt`` and ``removed_cells.txt`` there, and the removed cells also go to ``build/ecoN/frozen_except.toml``
for the sign-off configuration.

The detailed route (``eco/eco_route.tcl``) routes only the nets that lost their wires, with every other wire of the
block held. Given the whole block with its wires, the router rips up and reroutes routed nets near the ones it routes
(FIXED and dont_touch wires included), and in run P6 it reached 44 GB a fifth of the way through its first iteration.
A special net is never touched, so the script writes the block as DEF, and ``scripts/def_hold.py`` rewrites every net
that has a wire as a special net with the same rectangles and vias (each segment extended by half its width, as the
regular wiring is, and the clock nets at their non-default widths). ``scripts/def_hold_check.py`` compares the two
DEFs layer by layer in KLayout. The only differences that pass are slivers on paths that KLayout's DEF reader reports
joining, because it joins a path whose end segment is shorter than its width. A scratch session
(``eco/eco_route_held.tcl``) reads the held DEF, rebuilds the guides of the nets to route and routes them for at most
six iterations. If violations are left, the held nets that they name lose their wires and join a second round. Only
the new wires are copied into the database, and each copy is read back and compared with its source.
``eco/eco_finish.tcl`` then places the filler as the base flow's finish stage does and writes the database, DEF and
netlist. ``ECO_ROUTE_LOCK`` names a lock file that the route takes, so that it never runs beside another large route.
``ECO_SKIP_DETAIL_ROUTE=1`` leaves the ECO's nets with their guides only, for the checks that read the netlist.

The base flow's routed-database repair uses the same script for its changed nets when ``ROUTE_ECO_HELD=1`` is
set. It is not the default, because on run P8b its GDS lost 11 short wires that KLayout's DEF reader joins and the
sign-off DRC found spacing and via enclosure errors in windows that pass on the fully rerouted run P8. Note that the router does not see
the non-default spacing of a held clock net, and it reports no conflict between two held shapes, so the sign-off DRC
is the judge of the result.

On ECO 1 on run P6's base, the earlier window method kept 300 to 430 violations. With held wires, 694 nets routed in
two rounds with 0 violations (45 held nets released for the second round, 833 s and 9.2 GB for that round). On run
P8's base, ECO 2 routed 190 nets in two rounds with 0 violations (830 s, 9.3 GB for the last round). See the run
record of the ECOs on run P8.

``eco/eco_timing.tcl`` (``make ecoN-timing``, and ``make eco-base-timing`` for the base) reads the timing of a database
on its extracted wires with the flow's func constraints at both corners.

Our own quick equivalence check (``eco/eco_equiv.tcl``) cuts both netlists at every register, latch, clock gate and
macro by instance name, with fill and tap cells left out, and ABC's ``&cec`` proves the combinational miter. The eight
registers that synthesis leaves unnamed are paired by the functions of their inputs, and the check renames them alike.
``make ecoN-equiv-bad`` runs it once on a netlist with a wrong patch (``tests/cases/eco_patch_bad.tcl`` turns the first
two-input AND or OR that the patch added into its opposite), where ABC must find the networks unequal. The sign-off
``equiv`` item is the check that counts.

Sign-off configuration
----------------------

Each configuration includes the locked limits of the block and keeps the modes, macros and their models, the reset
crossings and the scan entry of the base configuration. Its own parts are these.

===============  ==========================================================================================
entry            setting
===============  ==========================================================================================
``[frozen]``     start ``build/flow/6_final.odb``, keep ``pins``, ``outline``, ``clock_tree`` and
                 ``placement``, with the swept gates under ``except``
``[[goal]]``     ``eco_cells = cells_added + cells_moved``, at most 400
``[[fault]]``    the base file (``cla_pkg.sv`` or ``cla_read_tracker.sv``) copied over the ECO's, which must fail
                 ``bench:run/test=review``
===============  ==========================================================================================

Neither change adds a flop, so the clock tree keeps its cells and sinks and the scan chains keep their length, and the
scan flush of an ECO netlist (``make ecoN-scan-flush``) reads the base's chain listing. The new logic is placed in
free sites with every base cell locked, so no base cell moves. The gates of the old logic that the ECO sweeps are
removed cells, which the ``placement`` item reports. They have anonymous names from synthesis, so the patch writes
them to ``build/ecoN/frozen_except.toml``, which the configuration includes as the ``except`` list of its ``[frozen]``
table. The configuration can therefore be read only after the patch has run.

Cell budget
-----------

The budget is 400 cells added or moved for each change, with the buffers of the ECO's own repair counted and every
cell that legalization moves. On run P16's routed base, the signed-off base of the mended RTL (run record "ECOs on
run P16's base"), the counts are these. The repair column counts the cells added by the patch session's repair and by the
two routed repair rounds.

======================  ================  ==============  ===========  ==========  =========
change                  endpoints         patch cells     repair       removed     moved
======================  ================  ==============  ===========  ==========  =========
1, borrowing rule       38                300             16           319         0
2, early release        705               85              21           83          0
======================  ================  ==============  ===========  ==========  =========

So ``eco_cells`` is 316 for the first change and 106 for the second. The first change rebuilds the repack layout of 32
pairs and the six bits of ``fit_allowed`` that depend on the rule, mostly in MAJ, AND4 and AO22 cells, and removes
the old layout. The second mends the select of the 512 return-data registers of the memory port, which loses the
``updated`` term, and the tracker's release and counters. Its patch session also resizes one base cell that the new gates
drive.

Results
-------

Each ECO's sources were built from the base commit and run through ``signoff run signoff/cla_ecoN.toml --only
lock,design,bench``. The bench half of each patch was also run on the base RTL, where the change's own cases must fail.

=============================  ======  ======================================================================
run                            result  notes
=============================  ======  ======================================================================
ECO 1, lock, design, bench     pass    ten runs, ``lines_per_kcycle`` 941
ECO 2, lock, design, bench     pass    ten runs, early read returned 117 cycles and the reissue went out 109
                                       cycles before the last bin write
ECO 1 bench on base RTL        fail    review: 0 repacks where 1 is expected, and classes 5 and 3 still
                                       share a bin. The random runs fail on records that the new rule
                                       rejects, and the repack and axi runs on repacks that the base rule
                                       does not start
ECO 2 bench on base RTL        fail    review: the early read returned and the late read was reissued 5 and 8
                                       cycles after the last bin write. Repack: 4 reads outstanding where 0
                                       are expected
ECO 1 with the new rule in FT  fail    review: the pair stays shared after the repack, and two more repacks
only                                   follow the second pair of writes
ECO 1 and 2, bench and faults  pass    each ``[[fault]]`` is caught by ``bench:run/test=review``
=============================  ======  ======================================================================

The physical ECOs ran on run P16's routed base, the signed-off base of the mended RTL, and each was judged by its
whole recorded sign-off run (run record "ECOs on run P16's base").

================================================  ===============  ===============
run                                               borrowing rule   early release
================================================  ===============  ===============
cells added, moved (``eco_cells``, at most 400)   316, 0           106, 0
nets routed in detail, violations left            668, 0           244, 0
own routed timing, setup at SS and hold at FF     +10.9, +8.0 ps   +10.7, +8.0 ps
own equivalence check, and on a wrong patch       equivalent, and  equivalent, and
                                                  not equivalent   not equivalent
scan flush of the ECO netlist                     pass             pass
``frozen``, 319 and 83 swept gates excepted       pass             pass
``equiv``, ``rtl``, ``gatesim`` (24 of 24)        pass             pass
``slack``: setup at SS                            +10.883 ps       +10.707 ps
``clocks``: port registers from the mean (SS)     37.2 ps          37.4 ps
whole sign-off run                                SIGNOFF PASS,    SIGNOFF PASS,
                                                  31 passed        31 passed
================================================  ===============  ===============

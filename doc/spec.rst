Sharjah-CLA specification
=========================

Sharjah-CLA is the compressed-line allocator for one DDR5-8000 channel of the CXL memory expander. It takes compressed
host lines from the compressor, packs the two lines of a pair into one 64-byte bin where they fit, and issues bin reads
and masked bin writes to the memory controller. Reads come back through the block, which cuts the line out of its bin and
hands it to the decompressor. The block is one flat ASAP7 design of about 50,000 cells and 18 SRAM macros at 1.0 GHz, so
one 64-byte line per cycle carries the channel's 64 GB/s.

The ports and registers are specified in the Sharjah-CLA interface specification. This document describes the function
and the implementation plan that the RTL follows.

Data layout
-----------

Host lines
~~~~~~~~~~

A host request carries a 46-bit line address (``cmp_addr``, host address bits 51:6). We split it as follows.

============  ==============  ==========================================
field         bits            meaning
============  ==============  ==========================================
line index    ``[5:0]``       line within the 4 KiB page (64 lines)
set index     ``[13:6]``      metadata cache set (256 sets)
tag           ``[45:14]``     metadata cache tag (32 bits)
page number   ``[45:6]``      set index and tag together (40 bits)
============  ==============  ==========================================

A line's compressed size is its class, counted in 8-byte granules from 0 to 8. Class 0 is an all-zero line and needs no
memory access. Classes 9 to 15 are illegal on a write. A compressed line of class ``c`` occupies granules 0 to ``c-1``
(bytes 0 to ``8c-1``) of ``cmp_line``. Bytes above it are ignored on a write and returned as zero on a read.

Pairs and bins
~~~~~~~~~~~~~~

Lines ``2i`` and ``2i+1`` form pair ``i`` (32 pairs a page). Every pair owns at least one 64-byte bin from the moment
software sets the page up, so the first write to a line never needs a rewrite of the page. A pair is in one of two states.

=========  =====  ====  ================================================================
state      code   bins  placement
=========  =====  ====  ================================================================
shared     2'b00  1     even line at granules 0 to ``ce-1``, odd line at ``8-co`` to 7
split      2'b01  2     even line in the first bin at granules 0 to ``ce-1``,
                        odd line in the second bin at granules ``8-co`` to 7
=========  =====  ====  ================================================================

``ce`` and ``co`` are the classes of the even and odd line. The even line always starts at granule 0 and the odd line
always ends at granule 7, in either state, so neither line moves when its buddy grows. A write therefore never needs the
buddy's data and goes to memory as a masked write with one enable per byte.

A page's bins lie densely from its bin base in pair order. The bin index of line ``j`` in pair ``i = j/2`` is

    ``index(j) = i + (number of split pairs below i) + (j odd and pair i split ? 1 : 0)``

and its bin address is ``bin base + index(j)``. A page with ``s`` split pairs uses ``32 + s`` bins, so never more than
64. Software places each page's bins inside one 64-bin region, whose number is ``bin base / 64`` rounded down, and that
region is the one that a relocation of the page releases. The codes 2'b10 and 2'b11 are reserved. Software writes only
the two codes above, and the block treats a reserved code as split.

The fit function
~~~~~~~~~~~~~~~~

One function decides whether the two lines of a pair fit in one bin. Both the buddy-fit stage (FT) and the repack layout
call it, so a change of the rule changes both places at once.

    ``pair_fits(a, b) = (a + b <= 8)``

A write of class ``c`` to line ``j`` overflows when its pair is shared and ``pair_fits(c, buddy class)`` is false. A
write to a split pair never overflows, and a class 0 write never overflows because ``pair_fits(0, b)`` holds for every
legal ``b``. An overflow starts a repack of the page.

Example: pair 5 is shared with classes 3 (line 10) and 4 (line 11). A write of class 5 to line 10 gives 5 + 4 = 9 > 8 and
starts a repack, which splits pair 5. A later write of class 2 to line 10 does not repack again, but the next repack of
the page merges pair 5 back into one bin because 2 + 4 fits.

Metadata records
~~~~~~~~~~~~~~~~

Each resident page has a tag, a packing state and a class vector, held in the metadata cache and, for every page, in a
64-byte record in memory at bin address ``META_BASE + page number`` (modulo 2^34). Software writes every record before
the page is first used.

=================  =============  =============================================================
record             bits           fields
=================  =============  =============================================================
tag                ``[33]``       valid
                   ``[32]``       dirty (written since the fill)
                   ``[31:0]``     tag
packing state      ``[33:0]``     bin base (64-byte units)
                   ``[40:34]``    bin capacity (bins reserved at the base, 32 to 64)
                   ``[47:41]``    bin count (32 plus the number of split pairs)
                   ``[111:48]``   pair state, pair ``i`` at ``[49+2i:48+2i]``
                   ``[127:112]``  reserved, written as 0
class vector       ``[255:0]``    class of line ``j`` at ``[4j+3:4j]``
=================  =============  =============================================================

In memory the record is one bin: packing state in bits 127:0, class vector in bits 383:128 and zeros above. A fresh page
has every class 0, every pair shared, a bin count of 32 and a capacity of 32 to 64. Software keeps every shared pair's
classes within ``pair_fits``.

Operation
---------

Writes
~~~~~~

A write of class ``c`` to line ``j`` of a resident page updates the class vector and, when ``c`` is not 0, sends one
masked bin write to the memory port. The line is shifted to its offset (0 for an even line, ``8-c`` granules for an odd
line) and the byte enables cover exactly its ``8c`` bytes. A class 0 write updates the class vector only. A write with a
class above 8 is a class error. It is dropped, counted in ``CLASS_ERRORS``, and raises interrupt status bit
``class_error``.

Reads
~~~~~

A read of line ``j`` takes the line's class from the class vector. For class 0 it returns an all-zero line with
``dcp_class`` 0 and needs no memory access. Otherwise it reads the line's bin, and the return path cuts out granules
``0..c-1`` (even line) or ``8-c..7`` (odd line), shifts them to granule 0 and clears the rest. ``cmp_class`` is ignored
on a read. Returns carry the request's ``cmp_tag`` and come back in any order. The compressor must not reuse a tag while a
read with that tag is outstanding.

Every read returns the data of the youngest write to the same line that the block accepted before it, and a write never
changes the data that an older read returns. Requests to different lines are independent.

Pipeline
--------

Cycle 0 is the clock edge at which ``cmp_valid`` and ``cmp_ready`` are both high.

=====  =====  ====================================================================================
cycle  stage  work
=====  =====  ====================================================================================
0      IN     ingress register at the west edge, class range check, entry into the request queue
1      RD     request issued from the queue; all 16 metadata macros read at the set index
2      TS     tag compare, hit vector, way select of 384 bits, page compares against the record
              registers, hit or miss
3      FT     record select (open page, write-back register, repack record or own record), buddy fit
              for writes, class vector update, overflow decision
4      AD     bin index (prefix count over pair states) and bin address, shifted line and byte enables
5      MQ     memory request register at the east edge (``mem_req_valid`` high in cycle 5)
=====  =====  ====================================================================================

A metadata hit therefore reaches the memory port in 6 cycles, against a bound of 7. A memory response taken at edge 0 is
registered, shifted back in cycle 1 and registered at the egress at edge 2, so ``dcp_valid`` rises in cycle 2, against a
bound of 4.

Request queue and replay
~~~~~~~~~~~~~~~~~~~~~~~~

The front end keeps every request, line data included, in an in-order request queue from ingress until the request
leaves FT for good. Requests issue from the queue into RD one per cycle. A request in FT that cannot complete replays:
it changes no state, it and every younger request in the pipeline are dropped, and issue restarts from it once the cause
has cleared. The causes are:

- a metadata miss (found in TS),
- a write to the page under repack (found by a page compare in TS),
- a read to the page under repack while the tracker is full,
- an overflow while the repack engine is busy with another page (found by the fit in FT, so the replay is signalled one
  cycle later from a register, and the request that entered FT in that cycle commits nothing).

Every kill and stall that reaches beyond FT's own registers comes from a register, so the buddy-fit loop stays a loop of
one cycle. Issue is also held while the memory request queue lacks room for every request in flight (credits), during
the macro write of a closing page, and during a miss, a sweep or a core reset.

Record sources and bypasses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request's metadata in FT must include the effect of every older request. Writes change a page's record only in the open
page register. Three registers can hold a page's record newer than the macros:

- the open page register, the page that the last run of writes is modifying (at most one page);
- the write-back register, which holds a closing page from the cycle after its last write until its macro write is done;
- the repack record, which holds the page under repack until its new record is handed to the write-back register.

TS compares the request's page with all three and with the page of the request in FT, and loads the request's own
record register at the end of TS from the newest source: the write in FT to the same page, else the write-back
register, else the open page register, else the hit way of the macros. A copy survives when its source is later
reloaded or emptied. FT then has only two sources. A request that arrives in FT right behind a write to the same page
takes the open page register (the same-page bypass), which already holds that write's update. Every other request
uses its own record. The repack record serves only for the class of a read to the page under repack.

The open page register is emptied, with no write-back, when its own page overflows and is handed to the repack engine.
Every request younger than an overflowing write replays, from a register one cycle later, because none of them could
see the repack in TS. A read whose TS compare found the page under repack acts on it in FT only while the engine's
registered busy flag is still set, and replays otherwise, so no read is parked after the repack has let the page go.

A run of writes to one page ends when a write to another page reaches FT. The closing page moves to the write-back
register and is written to its three macro groups in the next cycle, which takes one issue slot (the one cycle of
throughput that a run end costs). The tag macro's dirty bit is set by that write. A read never opens a page and never
dirties one.

Metadata miss
~~~~~~~~~~~~~

A miss is blocking. The missing request replays, the open page is closed first, and the miss handler then

1. chooses a victim: the lowest invalid way if there is one, else the way that tree-PLRU names, and never the way of
   the page under repack (its neighbour in the tree is taken instead),
2. writes the victim's record back to memory at ``META_BASE + victim page`` if its dirty bit is set,
3. reads the missing page's record from memory (request kind fill),
4. writes tag (valid, clean), packing state and class vector into the victim's way,
5. releases issue, so the missing request and every younger one read the macros again from RD.

Every request behind the miss reads its tags after the fill, so none keeps a hit or miss from before it.

The tree-PLRU has three bits per set, in flops. Bit 0 names the pair of the next victim (ways 2 and 3 when set), bit 1
the way within ways 0 and 1 (way 1 when set) and bit 2 the way within ways 2 and 3 (way 3 when set). Every request that
proceeds in FT and each fill point the bits on their way's path away from that way. The neighbour of a way is the other
way of its pair. The bits have no reset, because a set fills its invalid ways before it consults them.

Repack
------

An overflowing write starts a repack of its page, and is retired inside it rather than replayed. Only one repack runs at a
time. The engine works through these steps.

1. Start. FT hands the page's record, with the overflowing write's class already in the class vector, to the repack
   record. One cycle later the write's shifted line arrives from AD and is written into word 63 of the buffer. An
   overflowing page has at least one shared pair, so it uses at most 63 bins and word 63 is always free.
2. Drain. The engine waits until every host request older than the overflowing write, including the one in AD at the
   start, has been taken by the memory side, so its reads see all older writes.
3. Read. It reads the page's old bins 0 to ``count-1`` (request kind repack, ID carries the old bin index) and writes each
   response into the one-page buffer (two 64x256 macros, one per half bin) at that index. Responses may arrive in any
   order.
4. Layout. Pair ``i`` is split exactly when ``pair_fits(ce, co)`` is false. The new count is 32 plus the number of split
   pairs. If it exceeds the capacity, the page moves to a 64-bin region taken from the free-region queue, with capacity
   64. While that queue is empty the engine waits with status bit ``free_empty`` raised.
5. Write. It writes the new bins in order, each with all 64 byte enables. A new bin takes, granule by granule, the even
   line's granules from the even line's old bin and the odd line's granules from the odd line's old bin, which costs two
   buffer reads a bin. For the overflowing write's line the source is word 63 instead, so its new data is merged on the
   way to memory and the buffer macros need no write mask. Granules that neither line uses are left as they were read.
   Each bin written is announced to the read tracker with its pair and half in the cycle after the memory port
   accepts it.
6. Update. The new packing state and the class vector go to the write-back register, and the page's tag turns dirty.
   The hand-off takes a free macro-write slot and gives way to a page closed in FT or by the miss handler. Right after
   it, a relocated page's old region goes to the released-region queue (the engine waits while that queue is full).
7. Release. Parked reads are released or reissued (see the read tracker). Writes to the page stay held, and its way stays
   protected from eviction, until the memory port has accepted the last reissued read of the page. Then the repack ends,
   and ``REPACKS`` counts it.

The release of the old region and the end of the repack can both come before the last new bin has left the block's
memory port, since the engine waits only until the port has granted that bin, not until the memory side has taken it.

Read tracker
------------

A read to the page under repack with a nonzero class is parked in a tracker entry (``TRACKER_DEPTH`` entries). A class 0
read is answered at once, because writes to the page are held and its class cannot change. An entry holds the tag, class,
line parity, pair index, a written-back flag and a 512-bit bin. Entries are kept in arrival order.

The tracker's room, a register, counts the reads already parked, the one arriving from AD and the one that FT decides to
park in the same cycle. Every one of the ``TRACKER_DEPTH`` entries therefore fills before a read replays for a full
tracker. A released entry is counted as used for one more cycle.

When the engine writes the bin that holds an entry's line, the entry captures that bin and sets its written-back flag, so
a parked read sees the overflowing write. A read that is parked after its line's bin has already been written is marked
late. After the metadata update, entries are handled one per cycle in arrival order: a captured entry sends its bin to the
return path, and a late entry is reissued to memory at its line's new address, computed from the engine's new layout.
Same-address order at the memory side then returns the repacked bin.

The second late change (early release) replaces only the enable of this release step: the oldest entry is released or
reissued as soon as its line has been written back, instead of after the metadata update. Both kinds of entry are already
handled by the base design, so the change touches one condition.

Memory port
-----------

The memory port arbitrates with fixed priority among the miss handler (fill reads and victim write-backs), the repack
engine, tracker reissues and the host request queue, and drives one registered request a cycle while ``mem_req_ready`` is
high. ``mem_req_id`` carries the request kind in bits 14:13.

=====  =============  ==================================================
kind   use            bits 12:0
=====  =============  ==================================================
2'b00  host read      ``[12:5]`` host tag, ``[4]`` line parity, ``[3:0]`` class
2'b01  metadata fill  0
2'b10  repack read    ``[5:0]`` old bin index
2'b11  reissued read  as for a host read
=====  =============  ==================================================

Writes carry ID 0 and get no response. The memory side must echo the ID on ``mem_rsp_id`` and keep requests to one bin
address in order. Host requests to different pages never overlap in memory, because software gives each page its own
region. A count of outstanding reads (cleared only at power-up) lets the block drop the responses to requests issued
before a core reset.

Return path
-----------

The return path registers a memory response, finds parity and class in its ID, shifts the line back to granule 0, clears
the granules above its class and registers it at the egress. Tracker releases pass through the same shifter. Class 0
returns and tracker releases share the return register with memory data. A tracker release takes it first, then a class
0 read at the head of the host requests, then memory data. A memory response that meets either of them moves into a
one-entry skid, and ``mem_rsp_ready`` is low for one cycle, or for two when another response was taken right behind it.
A class 0 read therefore never waits for the memory responses to run out, and the host requests behind it keep moving.
A full egress holds ``mem_rsp_ready`` low, from a register.

Register file
-------------

The AXI4-Lite slave in the AXI domain carries only the handshake. Configuration (``META_BASE``, ``CONTROL``), the free and
released region queues (8 entries each), the counters and the interrupt state are core-domain registers, on ``clk`` under
``rst_n``. The register map is in the interface specification.

Clocks, resets and test
-----------------------

==========  ==================================================  ========  ============
clock       source                                              period    mode
==========  ==================================================  ========  ============
clk         port ``clk``                                        1.0 ns    func
clk         port ``clk``                                        10 ns     shift
axi_clk     divide-by-2 in cla_clock_divider, on the buffer      2.0 ns    func
            after the divider flop
axi_aclk    axi_clk forwarded to output port ``axi_aclk``       2.0 ns    func
==========  ==================================================  ========  ============

The two domains are synchronous, since axi_clk is divided from clk, and paths between them are timed as ordinary paths.
In shift mode ``test_mode`` is 1 and the divider's bypass presents clk to the AXI domain, so shift mode has one clock.

``rst_n`` (core domain) and ``axi_aresetn`` (AXI domain) are asynchronous inputs, synchronized on clk in cla_reset_sync.
All other flops have a synchronous reset. Power-up is both resets asserted together. The divider flop and the
outstanding-read count are reset only while both synchronized resets are asserted, so a reset of one domain alone never
stops the other domain's clock. While both are asserted the divider flop is held at 0, so ``axi_aclk`` stays low.

The AXI domain's reset is stretched by a clk register in the register file, which stays set four clk cycles past the
synchronizer's release, so the AXI domain leaves reset two axi_clk periods after the divider starts. The same register
gates ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``axi_irq``. They are low from
the first clk edge at which the AXI reset is seen, through the hold and at the first ``axi_aclk`` edge after release.
This includes power-up, when axi_clk has no edge and the slave's own flops are not yet cleared. The gate opens only over
cleared flops, so it never changes an output as it opens, and the constraints leave its paths from clk to the AXI
outputs untimed.

While the core domain is in reset, ``cmp_ready``, ``mem_rsp_ready``, ``axi_awready``, ``axi_wready`` and ``axi_arready``
are low and ``mem_req_valid`` and ``dcp_valid`` are low. A core reset alone loses the metadata cache, dirty records, a
repack in progress and parked reads, and software must set the configuration again. After it, the tag macros are cleared
by a 256-cycle sweep, responses to requests issued before the reset are accepted and dropped, and ``cmp_ready`` stays low
until the sweep is done, no such response is outstanding and ``CONTROL.enable`` is set again. An AXI transfer in progress
when a core reset starts completes with SLVERR.

An AXI reset alone drops only a transfer in progress, and the core keeps running. A write already taken still takes
effect and loses only its response (Sharjah-CLA interface specification, Resets). A ``RELEASED_POP`` read returns the
queue head, which leaves the released-region queue only when the master takes the read response, so a pop dropped by
the reset leaves its region queued.

Logic cannot tell overlapping resets from a power-up. Both synchronized resets are also asserted when one reset is
asserted while the other is held, or less than two clk cycles after the other's pin rises, since a synchronizer
releases at the second clk edge. A reset of one domain alone must therefore start at least two clk cycles after the
other domain's reset pin rises, and at a power-up the memory side must hold no response for the block. Otherwise the
cleared count lets responses to reads from before the reset through as returns.

Full scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``), stitched after placement.
Once the clock tree is built, each chain is stitched again over the same flops and ports so that it runs from later- to
earlier-clocked local drivers and keeps to one branch of the tree where it can, which keeps shift hold off the SI pins.
The AXI flops stay one run inside their chain, with a lockup latch where the chain enters or leaves them.
Clock gates are ICGs behind cla_clock_gate with their test enable on ``scan_en``. The tracker entries, the request queue,
the data staging registers and the open-page registers are clock gated.

Floorplan
---------

The core is 3:2 with west to east the long side, sized from the synthesized netlist at a starting utilization of 46%.
The 18 macros take 21,466 um2: twelve 256x128 macros of 16.72 x 84.0 um, four 256x34 of 8.93 x 42.0 um and two 64x256
of 33.25 x 46.8 um. Flops are counted at the area of their scan version. In run P1 (80,010 cells at TRACKER_DEPTH 16)
the cells took 14,390 um2, so the core needs (14,390 + 21,466) / 0.46 = 77,950 um2, or 341.8 x 227.9 um.

The 16 metadata macros form one row along the north edge, grouped by field rather than by way: class low halves,
class high halves, tags and packing state, west to east. Each group is built of mirrored pairs, an MY macro west of
an R0 one, so that both pin edges (the fakerams have every pin on their west edge, on M4) face an 8 um channel
between them. The way select of a group sits in its own channel, and only the hit vector crosses the row. Six pairs
of wide macros (41.4 um each) and one tag pair (25.9 um, ways 0 and 1 stacked in the west column, 2 and 3 in the
east, four rows apart) make the row 274.5 um wide, centred in the core. The fit logic and the open-page registers sit
under the middle of the row.

The 512-bit datapath runs west to east under the row, between the stream pins on the west edge and the memory pins on
the east edge. Line-bus pins are ordered by bit within granule (bit b of granule g at position 8b + g), with
``cmp_line`` and ``dcp_line`` interleaved on the west edge and ``mem_req_data`` and ``mem_rsp_data`` on the east
edge, so a granule shift moves each bit only a few tracks. Control pins sit at the north end of each range, nearest
the metadata row. The west edge carries 1,099 pins and the east edge 1,157, about one every 0.2 um on the horizontal
pin layers. The two repack buffer macros are stacked four rows (1.08 um) apart, 20 um from the east edge, with their
pins facing east, which leaves a channel for the memory port. AXI, clock, reset and test pins take the south edge,
with ``clk`` in the middle.

Signals use M1 to M7. The power grid has followpins on M1 and M2, straps on M5 and M6 and a mesh on M8 and M9, which
carries the block's supply pins. Macros are joined from their M4 supply pins.

Static IR is judged with the supply fed from bumps, not from every strap: each rail has a bump every 43.2 um in both
directions, on every second of its M9 straps (a strap of each rail every 21.6 um), with the VSS rows halfway between
the VDD rows, and each bump feeds its strap at five points along its 16 um pad. The macros draw 3 mW each (256x128) and
2 mW each (the others), and the drop is at most 3% per rail.

Clock tree
----------

The clock enters at the middle of the south edge, where a BUFx24 root buffer takes the pin's load. cla_clock_divider
sits in the row above it and is driven from the root buffer, outside the core skew group, so that the AXI flops land
near the core flops' latency. Below the root the register tree has the levels in the table. The tree must stay within
350 ps of insertion delay (420 ps on axi_clk) and 80 ps of skew at SS on extracted wires, insertion read with the late
derate and skew as the spread of arrivals under one derate. Port budgets count from the mean clock arrival at the
registers, so the tree's latency cancels, but the port registers must sit within 5% of the period of that mean.

===========================  =====================================================  ==================================
level                        cells                                                  rule
===========================  =====================================================  ==================================
root                         1 BUFx24 (SLVT) at the clk pin                         drives the trunk to the tree's
                                                                                    centre
H-tree, 4 levels             BUFx12 (SLVT), 16 branch points at the last level      built by the tree builder over the
                                                                                    sink region, segments of about 78,
                                                                                    51, 41 and 27 um
leaf                         about 190 BUFx12 (SLVT)                                at most 16 local drivers within
                                                                                    30 um
local driver                 ICG clones (ICGx2 to ICGx5) and BUFx4f (LVT) buffers   at most 16 flops within 24 um, one
                                                                                    clone per group of a gated net
SRAM clock                   1 BUFx6f (SLVT) beside each SRAM clock pin             on the net that feeds the nearest
                                                                                    leaf, a stage ahead of the flops
===========================  =====================================================  ==================================

Every flop is therefore the same number of stages below the root, gated or not. Each clock gate is cloned, one clone
for each local group of its flops, because the flops of one line sit bit by bit across the block, and a single gate
would need a deep tree of its own. The local drivers whose flops come more than 15 ps from the median arrival then
move one step along their ladder of sizes, in three rounds. The SRAMs come a stage early because each of their inputs
needs about 50 ps of hold from the macro view, and they were the latest sinks of run P6's tree.

The routed tree of run P6 (the tree builder's, SRAMs still on the leaves) gives these arrivals at SS on extracted
wires with the late derate, as ``make clock-figures`` prints them. The metadata band is the strip of the SRAMs along
the north edge, and the grid below it is 4 by 2.

=================  ===================  =========
region             mean arrival (ps)    registers
=================  ===================  =========
south-west         278.6                872
south-centre-west  279.4                1,179
south-centre-east  288.0                1,982
south-east         292.6                1,844
north-west         277.3                2,230
north-centre-west  290.2                2,647
north-centre-east  295.9                2,716
north-east         307.5                2,586
metadata band      293.4                1,981
=================  ===================  =========

Insertion is 380.4 ps and skew 105.5 ps there (274.9 to 380.4 ps), and the port registers spread 58.8 ps from their
mean of 291.0 ps: the east side of the tree comes 15 to 30 ps late, and the limits above are not met (run record P7).

Sizes
-----

``TRACKER_DEPTH`` (8 to 32, planned 16) is the sizing parameter. It was set after the first synthesis to the depth
that comes nearest 50,000 cells. That synthesis (run P1) gave 80,010 cells at depth 16, and an entry costs about
1,000 to 1,300 cells, so no allowed depth comes near the estimate and the depth is 8. The memory port, the metadata
cache and the repack engine came out at two to five times the plan's estimates.

RTL freeze
----------

The RTL is frozen at commit b4b21d6 (the RTL files are unchanged since but for the changes listed below, and
``design.json`` but for one more bench run), with ``TRACKER_DEPTH`` 8. Synthesis of the frozen RTL gives 72,002 cells
(31,319 um2 before scan; run P4, from a clean checkout, and run P2 before it). At 46% starting utilization and 3:2, west
to east the long side, the core is 328.32 x 219.24 um and the die 332.64 x 223.56 um. After freeze an RTL change needs a
reason from a report, a review or a failing test, and is listed here with it.

The runs up to the freeze called for no further RTL change: at run P4's global route the worst setup paths are a
gated capture flop clocked 44 ps before its launching flop, and hold buffers in front of the repack buffer macros'
write data, both physical (run P4 record); the hold misses are at input registers and scan shift paths, for the tree
and hold repair to fix.

Changes after freeze:

- Commit b8d3fac. Reason: the sign-off command's rtl check on run P5 found 4 registers of the memory port
  (``mem_req_id[14:13]``, ``skid_request_id[14:13]``) whose next states differ from the RTL. They take the request
  kind of the read tracker's reissue ID and of the repack engine's read ID, which the RTL held in registers loaded
  with a constant; synthesis removed those registers, so the RTL's power-up value was free where the netlist has the
  constant. The kind bits are now wired constants and only the other ID bits are registered. Function is unchanged
  (bench 13 of 13); synthesis gives 71,912 cells (run P6), and the core outline stays as above.
- Commit 4a96431, AXI outputs at power-up. Reason: while both synchronized resets are asserted the divider is held, so
  axi_clk has no edge, and the AXI slave's flops, reset only on axi_clk, kept their power-up values (unknown in a
  four-state simulation) through the hold and up to the first ``axi_aclk`` edge after release. A master could sample a
  response that it never requested, or an interrupt, at that edge. The handshake outputs and ``axi_irq`` now pass a gate
  that the stretched AXI reset closes while the AXI domain is in reset (Clocks, resets and test). An assertion in the
  register file checks that the gate opens only over cleared flops, and the constraints make the paths from clk to the
  AXI outputs false.
- Commit 4a96431, class 0 read throughput. Reason: a class 0 read took the return register only in a cycle without a
  memory response in the entry register. While it waited at the head of the host requests, every younger host request
  waited behind it, so with a memory response in every cycle ``cmp_ready`` stayed low until the responses ran out, short
  of one request per cycle (Throughput). A class 0 read now takes the return register after a tracker release and ahead
  of memory data, and the memory response moves into the skid entry (Return path).
- Commit 4a96431, ``RELEASED_POP`` across an AXI reset. Reason: the read took the queue head when the core side served
  it, before the master took the response. An AXI reset in between dropped the response, and the region, which only
  that read delivers, was lost until a core reset. The head now leaves the queue at the read's R handshake, and an AXI
  reset before it keeps the region queued.
- Commit 4a96431, the tracker's last entry. Reason: the tracker's room kept a fixed reserve of one entry for a park that
  FT might decide in the same cycle. With ``TRACKER_DEPTH - 1`` entries used and no park arriving, the last entry never
  filled, and further reads to the page replayed until the repack ended. The room now counts the park that FT decides
  in that cycle (Read tracker).

Run P16, the current base layout, is built from the RTL with the four changes of commit 4a96431. Its synthesis gives
72,114 cells, and the core outline stays as above.

Throughput
----------

Outside a repack the block takes one request per cycle, reads included whatever their classes. A run of writes to one
page costs one more cycle when it ends, for the macro write of the closing page. Write runs of 16 lines to resident
pages, with the memory port and the decompressor always ready, therefore give 16 lines in 17 cycles, or 941 lines per
1,000 cycles. A stream of metadata misses is far slower, at one memory round trip (and a victim write-back when the
victim is dirty) per page, and is reported separately.

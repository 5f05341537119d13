Sharjah-CLA interface specification
===================================

This document gives what is seen at Sharjah-CLA's ports and registers. Function and data layout are described in the
Sharjah-CLA specification.

Streams
-------

All three streams use valid/ready handshakes. A transfer happens on a rising clk edge at which valid and ready are both
high. A valid, once high, stays high with its payload unchanged until the transfer. Every ready is driven from a flop, and
every stream port is registered at the block's edge.

Compressor requests (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  =========================================================================
port               dir    width   meaning
=================  =====  ======  =========================================================================
``cmp_valid``      in     1       request valid
``cmp_ready``      out    1       request accepted
``cmp_write``      in     1       1 for a write, 0 for a read
``cmp_addr``       in     46      host line address (host address bits 51:6)
``cmp_class``      in     4       write: compressed size in 8-byte granules, 0 to 8 (ignored on a read)
``cmp_tag``        in     8       read: returned on ``dcp_tag`` (ignored on a write)
``cmp_line``       in     512     write: the compressed line in granules 0 to ``class-1`` (ignored on a read)
=================  =====  ======  =========================================================================

Decompressor returns (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  =========================================================================
port               dir    width   meaning
=================  =====  ======  =========================================================================
``dcp_valid``      out    1       return valid
``dcp_ready``      in     1       return accepted
``dcp_class``      out    4       the line's class
``dcp_tag``        out    8       the read's ``cmp_tag``
``dcp_line``       out    512     the line in granules 0 to ``class-1``, zero above
=================  =====  ======  =========================================================================

Memory requests and responses (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  ======  ================================================================
port                   dir    width   meaning
=====================  =====  ======  ================================================================
``mem_req_valid``      out    1       request valid
``mem_req_ready``      in     1       request accepted
``mem_req_write``      out    1       1 for a write (no response), 0 for a read
``mem_req_addr``       out    34      bin address in 64-byte units
``mem_req_id``         out    15      read: returned on ``mem_rsp_id``; write: 0
``mem_req_mask``       out    64      write: byte enables (bit ``k`` for byte ``k``); read: 0
``mem_req_data``       out    512     write data, byte ``k`` in bits ``8k+7:8k``
``mem_rsp_valid``      in     1       response valid
``mem_rsp_ready``      out    1       response accepted
``mem_rsp_id``         in     15      the read's ``mem_req_id``
``mem_rsp_data``       in     512     the bin's 64 bytes
=====================  =====  ======  ================================================================

The memory side returns one response for each read, in any order, and must keep requests to one bin address in order: a
read returns the data of the last write to its address accepted before it. ``mem_req_id`` bits 14:13 give the kind
(host read 2'b00, metadata fill 2'b01, repack read 2'b10, reissued read 2'b11). The other bits are the block's own and
only need to be echoed.

During a core reset ``mem_req_valid`` falls even if the request was not accepted, and that request is lost.

Latency
~~~~~~~

Without contention (memory port and decompressor ready, page resident, no repack), a request accepted at edge 0 drives
``mem_req_valid`` in cycle 5 (bound 7), and a response accepted at edge 0 drives ``dcp_valid`` in cycle 2 (bound 4). A
class 0 read returns without a memory access, with ``dcp_valid`` in cycle 6.

AXI4-Lite (south edge)
~~~~~~~~~~~~~~~~~~~~~~

The slave has a 12-bit byte address and 32-bit data. ``axi_aclk`` is the AXI domain's clock (clk divided by 2), forwarded
as an output, and every other AXI port is timed against it at the pin. ``axi_aclk`` is low while ``rst_n`` and
``axi_aresetn`` are both asserted, and keeps running through a reset of either one alone. ``axi_irq`` is a level, high
while any enabled interrupt status bit is set, and low while the AXI domain is in reset. Addresses are word aligned (bits
1:0 are ignored). ``axi_wstrb`` is honored per byte for the read-write registers and for ``IRQ_STATUS``, and ignored for
``FREE_PUSH``, which acts on every write. The slave accepts one transfer at a time, a write when both ``axi_awvalid`` and
``axi_wvalid`` are high. An access to an unmapped address gets DECERR, and a write to a read-only register is ignored
with OKAY. A read of ``FREE_PUSH`` returns 0 with OKAY.

Clock, reset and test (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  =========================================================================
port               dir    width   meaning
=================  =====  ======  =========================================================================
``clk``            in     1       core clock, 1.0 GHz (100 MHz in scan shift)
``rst_n``          in     1       core-domain reset, asynchronous, active low
``axi_aresetn``    in     1       AXI-domain reset, asynchronous, active low
``test_mode``      in     1       1 in scan test: bypasses the clock divider and the reset synchronizers
``scan_en``        in     1       scan shift enable
``scan_in``        in     16      scan chain inputs
``scan_out``       out    16      scan chain outputs
=================  =====  ======  =========================================================================

Registers
---------

=======  ===================  ======  ===========================================================================
offset   name                 access  fields
=======  ===================  ======  ===========================================================================
0x000    ``ID``               RO      ``[31:0]`` 0x434C_4101
0x004    ``CONTROL``          RW      ``[0]`` enable: requests are accepted only while set
0x008    ``META_BASE_LO``     RW      ``[31:0]`` bits 31:0 of META_BASE
0x00C    ``META_BASE_HI``     RW      ``[1:0]`` bits 33:32 of META_BASE
0x010    ``FREE_PUSH``        WO      ``[27:0]`` region number pushed onto the free-region queue (base = number x 64)
0x014    ``RELEASED_POP``     RO      read returns the released-region queue's head and pops it: ``[31]`` valid,
                                      ``[27:0]`` region number
0x018    ``QUEUE_STATUS``     RO      ``[3:0]`` free-region count, ``[11:8]`` released-region count
0x01C    ``IRQ_STATUS``       W1C     ``[0]`` class_error, ``[1]`` free_empty, ``[2]`` free_overflow,
                                      ``[3]`` released_full
0x020    ``IRQ_ENABLE``       RW      same bits as ``IRQ_STATUS``
0x024    ``CLASS_ERRORS``     RO      writes dropped for an illegal class (wraps at 2^32)
0x028    ``WRITES``           RO      writes accepted with a legal class
0x02C    ``READS``            RO      reads accepted
0x030    ``REPACKS``          RO      repacks completed, counted when the repack ends
0x034    ``MISSES``           RO      metadata misses
0x038    ``RELOCATIONS``      RO      repacks that moved the page to a new region
=======  ===================  ======  ===========================================================================

Every register resets to 0 with the core domain, except ``ID``. Bits that the table does not list read as 0, and writes
to them are ignored. An AXI reset leaves every register as it is, ``IRQ_STATUS`` and ``IRQ_ENABLE`` included, and holds
``axi_irq`` low only while it lasts.

Clearing ``CONTROL.enable`` stops acceptance before the write's response. ``cmp_ready`` is low from the edge at which
``axi_bvalid`` rises for that write, so a request presented while the write is in progress may still be accepted.
Requests already accepted are carried out.

The free-region queue and the released-region queue hold 8 entries each. A push onto a full free-region queue is dropped
and sets ``free_overflow``. ``free_empty`` is set when a relocation finds the free-region queue empty (the repack waits
until a region is pushed). ``released_full`` is set when a relocation finds the released-region queue full (the repack
waits until a ``RELEASED_POP`` read takes one). Each of the two bits is set in every cycle in which its relocation waits,
so a clear holds only once the wait has ended.

A read of ``RELEASED_POP`` returns the head of the released-region queue, and the head leaves the queue only when the
master takes that read response (R handshake). A read that is dropped before then, by an AXI reset, leaves the region
queued. A read of ``RELEASED_POP`` with the queue empty returns 0 (valid clear) and pops nothing.

Counters count on the core clock and read as a 32-bit snapshot. ``WRITES``, ``READS`` and ``CLASS_ERRORS`` count a
request within 4 cycles of its transfer at the compressor port. A counter read takes its value at one clk edge between
its AR handshake and its response.

Ordering where requests meet
----------------------------

==============================================  ==========================================================================
case                                            outcome
==============================================  ==========================================================================
write then read, same line                      the read returns the write's data and class
read then write, same line                      the read returns the data from before the write
two writes, same line                           the younger one's data and class remain
writes to the two lines of one pair             both lines keep their data, in either order, also across a repack
write that overflows, then reads of the page    every read returns the data of the youngest older write, the
                                                overflowing write included (a parked read captures its line's new bin)
read returns, different tags                    any order
requests to different pages                     independent, any order at the memory port
request to a page whose metadata is missing     held until the fill is done; younger requests wait behind it
``FREE_PUSH`` and a relocation in one cycle     the relocation takes the oldest entry, the push joins the queue
``RELEASED_POP`` and a release in one cycle     the pop returns the oldest entry, the release joins the queue
``FREE_PUSH`` meets a waiting relocation        whether ``free_empty`` is raised is free. No region is lost or doubled.
``RELEASED_POP`` meets a waiting relocation     whether ``released_full`` is raised is free (the pop takes its entry at
                                                its R handshake). No region is lost or doubled.
``IRQ_STATUS`` clear and a new event            the event's bit stays set
counter read and its event in one cycle         the read returns the value before the event
AXI write and AXI read in one cycle             the write is taken first
==============================================  ==========================================================================

Resets
------

Power-up is ``rst_n`` and ``axi_aresetn`` asserted together. Each may also be asserted alone, but the block takes both
synchronized resets asserted at once for a power-up, also when one reset is asserted while the other is held or less
than two clk cycles after the other's pin rises. A reset of one domain alone must therefore start at least two clk cycles
after the other domain's reset pin rises. At a power-up the outstanding-read count restarts from zero, so the memory side
must hold no response for the block.

Both resets are asynchronous at the pin, and their synchronizers assert at once, but every other flop has a synchronous
reset. A reset therefore takes effect at the first rising clk edge at which the synchronized reset is seen, and the
readies are low from the cycle after it. A transfer at that first edge is lost (``cmp``, ``mem_rsp``, and AXI in an AXI
reset) or answered with SLVERR (AXI in a core reset). Release is synchronous, and a synchronizer releases at the second
rising clk edge after its pin rises. In ``test_mode`` the raw reset pins bypass the synchronizers.

The AXI domain's reset is stretched to four clk cycles past its synchronizer's release. ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``axi_irq`` are low from the first clk edge at which the AXI reset is
seen, through the hold, and at the first ``axi_aclk`` edge after release. This holds at power-up as well, while
``axi_aclk`` has no edge.

===============================  =====================================================================================
event                            outcome
===============================  =====================================================================================
``rst_n`` alone asserted         ``cmp_ready``, ``mem_rsp_ready`` and the AXI ready outputs are low and ``dcp_valid``
                                 and ``mem_req_valid`` are low. Metadata cache, open and dirty records, a repack in
                                 progress, parked reads and queued requests are lost. An AXI transfer in progress
                                 completes with SLVERR. Registers return to their reset values.
after ``rst_n`` deasserts        the tag sweep takes 256 cycles. Responses to reads issued before the reset are accepted
                                 and dropped. ``cmp_ready`` rises within 8 cycles of the last of three conditions: the
                                 sweep is done, no such response is outstanding and ``CONTROL.enable`` is set. When the
                                 other two are met during the sweep, it rises 258 cycles after ``rst_n`` rises. The
                                 first AXI access in the first cycle after the reset ends is served normally (its ready
                                 may rise a few cycles later).
``axi_aresetn`` alone asserted   ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and
                                 ``axi_irq`` are low, and a transfer in progress is dropped. A write whose address and
                                 data were taken before the first edge at which the reset is seen still takes effect,
                                 though, and only its response is lost, so software reads ``QUEUE_STATUS`` before it
                                 pushes a region again. A ``RELEASED_POP`` read whose response was not taken leaves its
                                 region queued. Core traffic and all registers are unaffected.
after ``axi_aresetn`` deasserts  the slave accepts transfers two to four axi_clk periods after the reset ends. ``axi_irq``
                                 follows the interrupt status again, which the reset kept.
both asserted (power-up)         as for each reset alone, and ``axi_aclk`` stays low.
===============================  =====================================================================================

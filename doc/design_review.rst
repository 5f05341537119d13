Sharjah-CLA design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second set of cases came later from a reading of the
plan and the requirements. Every case below was checked against the specification. The last column names the test or
run that covers it and says whether it has passed. Where it has not, the case is still open.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run, and its result
   * - DR-1
     - Page A line 2 is written, one request to page B closes A, and a write to A line 3 has read its macros before A's write-back, so it fits against A's stale class vector and line 2's write is lost.
     - high
     - The closing record is held in the write-back register and is a bypass source. TS copies a matching record into the request's own record.
     - bench ``test=review`` (write A, request B, write A's buddy): passed
   * - DR-2
     - An overflowing write replayed after the repack lets a read parked behind it capture a bin without its data, and a younger write to the line is overtaken.
     - high
     - The overflowing write is retired inside the repack. Its line is merged into its bin on the way to memory.
     - bench ``test=repack``: passed
   * - DR-3
     - A zero line written to an empty pair counts as an overflow, the new layout keeps the pair empty, and the write repacks forever.
     - high
     - Class 0 writes never overflow, and every pair owns a bin from set-up on (see case 4 below).
     - bench ``test=review`` (zero a fresh page, then write one line): passed
   * - DR-4
     - A read parked after the repack has written its bin never captures data.
     - high
     - Such a read is late, and is reissued at its new address after the metadata update.
     - bench ``test=repack`` (read of line 0 late in a long repack) and ``test=review``: passed
   * - DR-5
     - A stream of metadata misses gives far less than one line per cycle.
     - medium
     - The throughput bound is stated for resident pages, and the workload reports a miss stream separately.
     - bench ``test=workload`` (both figures): passed
   * - DR-6
     - One epoch bit under synchronous reset returns to 0 at each core reset, so an old fill response is taken for a new one.
     - high
     - A count of outstanding reads, cleared only at power-up; responses are dropped until it is zero, with cmp_ready low meanwhile.
     - bench ``test=reset_core``: passed
   * - DR-7
     - An AXI reset alone clears META_BASE and the region queues while the core runs.
     - high
     - Configuration, queues and counters are core-domain registers under rst_n. The AXI domain holds only the handshake.
     - bench ``test=reset_axi``: passed
   * - DR-8
     - Every reset choice for the divider flop stops a clock or leaves the AXI domain unreset or unknown.
     - high
     - The divider is reset only while both resets are asserted, and the AXI domain leaves reset two axi_clk periods after the divider starts.
     - four-state simulation (``make xcheck``) of three power-ups, with both pins released together and with each released first, every control output checked from the first clk edge of the reset until 300 cycles after release: passed. Bench ``test=reset_core`` and ``test=reset_axi``: passed
   * - DR-9
     - The borrowing-rule change in FT alone keeps the pair shared in the repack's layout, so the write repacks forever.
     - high
     - One fit function serves FT and the repack layout.
     - first change's bench ``test=review`` (pair of classes 4 and 3, write 5 to the first): passed
   * - DR-10
     - A metadata miss can pick the way of the page under repack as its victim.
     - medium
     - That way is never a victim.
     - bench ``test=miss``: passed
   * - DR-11
     - East-edge outputs budgeted from the clock port leave 102 ps.
     - rejected as stated
     - Port budgets count from the mean clock arrival at the registers, so the tree's latency cancels. The port registers must sit within 5% of the period of the mean, and east-edge flops are sized for 20 fF.
     - sign-off ``sdc`` check: passed in runs P5, P10 and P11. Sign-off ``clocks`` check: failed in run P5 (79.7 ps against 50 ps), passed in runs P10 and P11 (port registers within 44.6 ps of the mean): passed
   * - DR-12
     - A divider balanced with the core sinks puts axi_clk at 440 to 570 ps, over 420 ps.
     - medium
     - The divider is placed beside the clock entry, driven from the first root buffer, outside the core skew group.
     - own clock-figures script on the routed tree, axi_clk lines: 298.0 ps insertion and 4.5 ps skew with the late derate in run P11, within 420 ps and 80 ps: passed for this case. The script as a whole fails on clk's insertion and skew (pending)
   * - DR-13
     - The plan's cell area matches a tracker depth of 16, not the depth near 28 that 50,000 cells need, so the core starts above 46%.
     - medium
     - The outline is derived from the synthesized netlist once TRACKER_DEPTH is chosen.
     - floorplan check (utilization 45.98%): passed in runs P5 and P11

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run, and its result
   * - R2-1
     - Eight reads of an odd line are parked late during a repack and a write to that line waits. The write is freed at the metadata update and reaches memory before some of the reissued reads, which then return a mixture of the old and new line.
     - high
     - Writes to the page stay held, and its way protected, until the memory port has accepted the last reissued read of the page.
     - bench ``test=review``: passed
   * - R2-2
     - Single writes to pages P, Q, R, P in successive cycles. The second P read its macros before P's write-back and reaches FT when the write-back register already holds Q.
     - high
     - TS copies a matching write-back record into the request's own record register. Held requests keep comparing.
     - bench ``test=review``: passed
   * - R2-3
     - Requests behind a metadata miss keep tag reads from before the fill, so a hit to the evicted page overwrites the new page's record, and a second request to the missing page fills it into a second way.
     - high
     - After a fill, the missing request and every younger one replay from RD and read the tags again.
     - bench ``test=miss``: passed
   * - R2-4
     - The first write to each empty pair of a fresh page starts a repack, so writing a new page takes over 1,000 memory transfers.
     - medium
     - Every pair owns at least one bin from software's set-up on, and keeps it in every repack. Only a shared pair whose classes stop fitting starts a repack.
     - bench ``test=review`` (fresh page written in order): passed
   * - R2-5
     - The AXI port accepts a register write while the registers are in core reset, and the write is lost.
     - high
     - The AXI address and data readies are low while either domain is in reset. A transfer interrupted by a core reset completes with SLVERR.
     - bench ``test=reset_core``: passed
   * - R2-6
     - The early-release change cannot release a parked read whose bin it never captured, and a parked class 0 read never gets a written-back flag.
     - high
     - The base tracker reissues a late read at an address from the repack's new layout, enabled at the metadata update, so the change swaps only the enable. A class 0 read is answered at once and never parked.
     - bench ``test=review``: passed. Second change's bench ``test=review`` (early release of a captured and a late read): passed

Clock tree review
-----------------

The clock tree section of the specification changed in issue 9's closure work (levels, cells, SRAM clocks a stage
early). A fresh review was given only the requirements and that section, and it returned the eleven cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - test or run, and its result
   * - CT-1
     - Skew is judged under one derate, so OCV on the unshared part of the tree (about 30 ps at 5% on 300 ps) is not in the 80 ps figure, and skew at FF is not defined.
     - defect
     - The skew figure stays the specification's spread of arrivals under one derate. OCV on the unshared paths is what the sign-off slack checks judge, at SS and FF with the SDC's 5% derates and the clock path credit, so a tree that passes the figure and breaks timing fails there.
     - sign-off ``slack``: run P6 setup -21.8 ps at SS; run P7 -113.8 ps and hold -25.4 ps at FF; runs P10 and P11 setup and hold met in both modes (P11: setup +9.1 ps at SS, hold +8.0 ps at FF): passed
   * - CT-2
     - An ICG and a BUFx4f local driver in the same place have different delays that shift differently between corners, so a tree trimmed at SS can drift at FF.
     - risk
     - None in the tree. The trim works at SS. Hold at FF between gated and free flops is judged by the sign-off hold check.
     - sign-off ``slack`` hold at FF: run P7 -25.4 ps on 39 memory port endpoints (no routed-database repair); runs P10 and P11 +8.0 ps in both modes: passed
   * - CT-3
     - Each gate's enable fans out to clones across the block and loses the gate's early clock.
     - risk
     - Setup repair at every stage covers the enables. Run P5's only setup misses were two such enables (-3.25 ps).
     - sign-off ``slack`` setup at SS: runs P6 and P7 miss on memory port data paths and inputs, not on gate enables: passed for this case
   * - CT-4
     - The SRAM clock offset has no figure, and the reasons given (latest sinks, hold) pull in opposite directions.
     - defect
     - Both reasons point the same way: the SRAMs were the latest sinks of run P6's tree, and an earlier SRAM clock also lowers the hold delay that their inputs need. The SRAM clock pins stay in the skew group. The offset is given with run P7's figures in its run record.
     - run P7: hold buffers at the tree stage 11,303 (run P6) to 6,778; latest SRAM clock pin 356.4 ps (P6) to 326.5 ps with the late derate: passed
   * - CT-5
     - 5% of the period is 50 ps on clk and 100 ps on axi_clk, the latency cancels only at one corner, and no per-edge budget is shown.
     - defect
     - The budgets count from the mean clock arrival at each corner (constraints, both modes), so the latency cancels at every corner. The per-edge budgets are in the integration notes.
     - sign-off ``clocks`` port skew: run P6 58.8 ps against 50 (P5: 79.7 ps); runs P10 and P11 44.6 ps, 0 of 2,231 port registers over: passed
   * - CT-6
     - The axi_clk tree is not described.
     - defect
     - The tree builder builds it from the divider's buffer over the 90 AXI flops, beside the clock entry.
     - clock figures, axi_clk: run P6 277.2 ps insertion, 3.7 ps skew (limits 420 and 80): passed
   * - CT-7
     - No divided clock or phase is given at the AXI boundary.
     - defect
     - The block forwards the divided clock on ``axi_aclk``, constrained as a generated clock in both modes (specification, Clocks, resets and test).
     - bench ``test=reset_axi``: passed
   * - CT-8
     - Scan shift clocking, chain order and lockup latches are left out of the section.
     - defect
     - They belong to the scan description. The chains are now restitched after the tree, ordered from later- to earlier-clocked local drivers, with lockup latches only at the AXI run.
     - scan flush on runs P6 and P7: passed; shift output hold and removal in run P7's sign-off: passed
   * - CT-9
     - No spare room is kept in the tree for the ECOs.
     - risk
     - Local drivers average about 6 flops against a limit of 16, so ECO flops can join an existing driver near them.
     - ECO 1 on run P16's base: SIGNOFF PASS (port skew 37.2 ps, eco_cells 316); ECO 2 on P16: SIGNOFF PASS (port skew 37.4 ps, eco_cells 106): passed; on P12 both passed (eco_cells 337 and 77)
   * - CT-10
     - Clock routing rules (layers, width, spacing) are missing.
     - risk
     - Clock nets route on M4 to M7. The tree builder gives its two trunk nets (``clk_root``, ``clknet_0_clk_root``) a rule of double spacing, and the other clock nets have default rules. The held routes of the repair and of the ECOs now keep the trunk rule's spacing, after ECO 1 on run P11 put 2.4 fF beside the trunk.
     - run P7: skew 71 ps at the tree stage (placement estimates) and 100.1 ps routed (nominal); runs P10, P11 and P12 92.3 ps with the late derate against 80 ps: open; trunk coupling of ECO 1 on P12 +0.4 fF against +3.4 fF on P11
   * - CT-11
     - The section's figures rest on placement estimates without derate.
     - question
     - The routed figures at SS with the late derate go in the run record of the closing run and the README.
     - routed figures by region of run P6 in the specification's clock tree section: passed

Results
-------

The base bench runs passed, all eleven of them, in the sign-off command's bench check on commit bf3e069, run together
with its mutants and coverage checks. The four-state check as it now stands (``make xcheck``, three power-ups with
every control output checked from the first clk edge of the reset) passes on commit 6ba3b2b, and its two bad inputs
fail as they must. The two changes' benches passed in the bench checks of their own sign-off configurations
(``make eco1-bench`` and ``make eco2-bench``), on the same bench sources with each change's patch applied. The
sign-off ``sdc`` check, the floorplan check and the clock figures come from the whole pass of run P5 and the tree of
run P6, as their run records give them.

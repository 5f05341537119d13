P2: first pass from a clean checkout
====================================

The re-pipelined RTL (commit "RTL timing", TRACKER_DEPTH 8 as its default) was built from a clean checkout with the
flow's own targets: synthesis, floorplan, placement with setup repair, clock tree with setup and hold repair, and
global route. Synthesis gave 72,002 cells (31,300 um2 before scan). The derived core is 328.32 x 219.24 um.

=================  ===========  ===========  ========  ==============================================
stage              setup WNS    setup TNS    hold WNS  notes
=================  ===========  ===========  ========  ==============================================
placement          +13.4 ps     0            -6.8 ps   ideal clocks; 47% utilization; 14 min in global
                                                       placement, 5.5 min in repair
clock tree         +13.6 ps     0            +0.9 ps   propagated clocks, slow and fast corners
=================  ===========  ===========  ========  ==============================================

The placed timing meets the clock with 13 ps to spare, against -126.5 ps in run P1, because the memory-side ready is
now registered, the shifted line is staged before the buffer macros, and the tracker's release is registered.

Two faults of the flow showed in the reports of this pass and are fixed for the next one.

- ``scan_en`` was left under the SDC's case analysis in the flow, so ``repair_design`` treated it as a constant and
  never buffered its 18,171 loads. The reports show a slew of 172 ns on every scan flop's SE pin. Freed from the case
  analysis, its buffer tree missed 1 GHz by 1.5 ns, and setup repair then removed the tree again. The flow now frees
  it and cuts its setup check at 1 GHz only (shift timing is a 10 ns matter), so that ``repair_design`` builds the
  tree and hold repair still sees the shift paths.
- The tree misses its targets. ``clk`` reaches its registers between 18 ps (the divider flop, outside the core skew
  group) and 376 ps, against 350 ps, and ``axi_clk`` between 247 and 523 ps, against 420 ps. The AXI flops are
  spread with the register file over the south half, and the divider is not yet placed beside the clock entry.

Global route then ran into overflow and was still in its extra iterations after 20 minutes, so detailed routing, GDS
and the whole sign-off run were not reached in this pass.

P3
--

P3 restarts P2 from its floorplan with both fixes of the flow: ``scan_en`` buffered (setup at 1 GHz cut on it in
the flow only), and a global placement density of 0.50 instead of 0.60, because at 0.60 the cells packed into a band
under the macro row while the south third of the core stayed nearly empty. Placement meets the clock again
(WNS +11.6 ps, TNS 0), and the 172 ns slew on the scan flops' SE pins is gone. Five nets still break the 320 ps slew
limit at placement, the worst a 3.9 ns slew at ``u_buddy_fit.split_count_q[5]``, and are left to the repair after
the clock tree. After the clock tree P3 stands at -1.3 ps of setup and +3.2 ps of hold. The tree still misses its targets (clk up
to 387 ps, axi_clk up to 521 ps). The remaining slew fault came from a single TIELO cell that drove the reserved bits
of all sixteen state macros (3.9 ns), which the placement stage now splits with ``repair_tie_fanout`` for the next
pass. Global route of P3 was running when this record was written.

Global route of P3 ran with the platform's adjustment of 0.25 on every layer and was stopped after 18 extra
iterations with overflow left. A development run of the flow, on a database placed before P3's fixes, showed the
cause: the repack buffer's column overflowed by 944 on M6, where the 512-bit buses cross the SRAMs. With adjustments
graded from 0.30 on M2 to 0.10 on M6 and M7, that run finished global route with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1261881        414082           32.81%             0 /  0 /  0
   M4             1419782        500574           35.26%             0 /  0 /  0
   M6             1568432        457440           29.17%             0 /  0 /  0
   Total          9567409       2139608           22.36%             0 /  0 /  0

Its hold repair after global route stalled at -31 ps after about 900 buffers and is now bounded. These settings are
committed, and the next pass from a clean checkout starts from them.

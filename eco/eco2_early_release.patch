ECO 2, early release: the tracker's release condition and the bench cases of the change

diff --git a/rtl/cla_read_tracker.sv b/rtl/cla_read_tracker.sv
--- a/rtl/cla_read_tracker.sv
+++ b/rtl/cla_read_tracker.sv
@@ -161,11 +161,11 @@ module cla_read_tracker #(
     end
   end
 
-  // The early-release change replaces this one condition with (head_captured | head_late), which is set as
-  // soon as the head entry's line has been written back.
+  // Early release: the head entry leaves as soon as its line has been written back, captured or late, without
+  // waiting for the metadata update.
   logic                     release_condition;
 
-  assign release_condition = updated;
+  assign release_condition = head_captured | head_late;
 
   // release
   logic                     lookup_valid;
diff --git a/tb/cla_tb_directed.sv b/tb/cla_tb_directed.sv
--- a/tb/cla_tb_directed.sv
+++ b/tb/cla_tb_directed.sv
@@ -217,6 +217,76 @@ module cla_tb_directed;
     if (repacks_after != repacks_before || full_writes_in(page_w) != 0)
       error($sformatf("writing a fresh page in order repacked it (%0d repacks, %0d full-bin writes)",
                       repacks_after - repacks_before, full_writes_in(page_w)));
+    early_release();
+  endtask
+
+  // Early release. In a long repack the oldest parked read must come back, and a read parked after its bin went
+  // out must be reissued, while the engine is still writing new bins, so both must come before the last one.
+  longint watch_returns;
+  int     watch_reissues;
+  int     watch_bin_writes;
+  longint returned_at;
+  longint reissued_at;
+  longint last_bin_at;
+  int     quiet_cycles;
+
+  function automatic void watch_repack();
+    if (returned_at < 0 && cla_tb.u_scoreboard.returns != watch_returns) returned_at = cla_tb.cycle;
+    if (reissued_at < 0 && cla_tb.u_memory.reads_by_kind[3] != watch_reissues) reissued_at = cla_tb.cycle;
+    if (cla_tb.u_memory.full_writes != watch_bin_writes) begin
+      watch_bin_writes = cla_tb.u_memory.full_writes;
+      last_bin_at = cla_tb.cycle;
+    end
+    quiet_cycles = (cla_tb.mem_req_valid || cla_tb.u_memory.pending_reads != 0) ? 0 : quiet_cycles + 1;
+  endfunction
+
+  task automatic early_release();
+    logic [39:0] page;
+    logic [33:0] first_bin;
+    int          earlier;
+    int          waited;
+
+    cla_tb.u_memory.latency_min = 40;
+    cla_tb.u_memory.latency_max = 70;
+    new_page(page, 32'h8B0, 'h9B, 28);
+    touch(page);
+    first_bin = cla_tb.u_software.layouts[page].base;
+    earlier = cla_tb.u_memory.full_writes_at(first_bin);
+    watch_returns = cla_tb.u_scoreboard.returns;
+    watch_reissues = cla_tb.u_memory.reads_by_kind[3];
+    watch_bin_writes = cla_tb.u_memory.full_writes;
+    returned_at = -1;
+    reissued_at = -1;
+    last_bin_at = -1;
+    quiet_cycles = 0;
+
+    cla_tb.u_software.send_write(at(page, 60), cla_tb.u_software.overflowing_class(at(page, 60)));
+    cla_tb.u_software.send_read(at(page, 0));
+    waited = 0;
+    while (cla_tb.u_memory.full_writes_at(first_bin) == earlier && waited < 5000) begin
+      @(posedge cla_tb.clk);
+      watch_repack();
+      waited++;
+    end
+    cla_tb.u_software.send_read(at(page, 0));
+    while ((!cla_tb.u_host.idle() || cla_tb.u_host.tags_in_use() != 0 || quiet_cycles < 20) && waited < 10000) begin
+      @(posedge cla_tb.clk);
+      watch_repack();
+      waited++;
+    end
+    if (waited >= 10000) error("early release: the long repack did not finish");
+    if (cla_tb.u_memory.reads_by_kind[3] - watch_reissues != 1)
+      error($sformatf("early release: %0d reissues, expected 1", cla_tb.u_memory.reads_by_kind[3] - watch_reissues));
+    if (returned_at < 0 || returned_at > last_bin_at)
+      error($sformatf("early release: oldest parked read returned in cycle %0d, the repack's last bin went out in %0d",
+                      returned_at, last_bin_at));
+    if (reissued_at < 0 || reissued_at > last_bin_at)
+      error($sformatf("early release: late read reissued in cycle %0d, the repack's last bin went out in %0d",
+                      reissued_at, last_bin_at));
+    $display("early release: return in cycle %0d, reissue in cycle %0d, last bin write in cycle %0d", returned_at,
+             reissued_at, last_bin_at);
+    cla_tb.u_memory.latency_min = 5;
+    cla_tb.u_memory.latency_max = 25;
   endtask
 
   // The protocol models' counterexamples at the ports. Pages P and Q are resident in one set, with pair 0 shared
diff --git a/tb/cla_tb_repack.sv b/tb/cla_tb_repack.sv
--- a/tb/cla_tb_repack.sv
+++ b/tb/cla_tb_repack.sv
@@ -143,6 +143,7 @@ module cla_tb_repack;
     expect_irq_status(1, 1'b1, "while a relocation waits for a free region");
     cla_tb.u_software.push_free(1);
     cla_tb.u_host.wait_done();
+    cla_tb.u_traffic.wait_memory_quiet();
     cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h2);
     expect_irq_status(1, 1'b0, "after its clear");
     cla_tb.u_software.expect_register(cla_tb.u_software.REG_RELOCATIONS, 32'h1, '1, "after one relocation");
@@ -172,6 +173,7 @@ module cla_tb_repack;
       cla_tb.u_software.send_read(at(pages_e[k], 9));
       cla_tb.u_host.wait_done();
     end
+    cla_tb.u_traffic.wait_memory_quiet();
     cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h0800, 32'h0F0F, "with eight released regions");
     cla_tb.u_software.push_free(1);
     touch(pages_e[8]);
@@ -180,8 +182,8 @@ module cla_tb_repack;
     for (int j = 0; j < 4; j++) cla_tb.u_software.send_read(at(pages_e[8], 16 * j + 3));
     cla_tb.u_host.wait_accepted();
     cla_tb.wait_cycles(300);
-    if (cla_tb.u_scoreboard.outstanding_reads() != 4)
-      error($sformatf("%0d reads of the page waiting for the released queue outstanding, expected 4",
+    if (cla_tb.u_scoreboard.outstanding_reads() != 0)
+      error($sformatf("%0d reads of the page waiting for the released queue outstanding, expected 0 once written back",
                       cla_tb.u_scoreboard.outstanding_reads()));
     expect_irq_status(3, 1'b1, "while a relocation waits for the released queue");
     /*verilator unroll_disable*/

ECO 1, borrowing rule: the fit function, the bench's fit rule and the bench cases of the change

diff --git a/rtl/cla_pkg.sv b/rtl/cla_pkg.sv
--- a/rtl/cla_pkg.sv
+++ b/rtl/cla_pkg.sv
@@ -35,11 +35,12 @@ package cla_pkg;
   localparam logic [2:0] ACTION_PARK = 3'd4;
   localparam logic [2:0] ACTION_HELD = 3'd5;
 
-  // The one fit rule. FT and the repack layout both call it, so a change of the rule lands in both.
+  // The one fit rule. FT and the repack layout both call it, so a change of the rule lands in both. A line may
+  // take more than half the bin only while its buddy keeps one granule of slack, unless the buddy is empty.
   function automatic logic pair_fits(input logic [3:0] first, input logic [3:0] second);
     logic [4:0] sum;
     sum = {1'b0, first} + {1'b0, second};
-    pair_fits = (sum <= 5'd8);
+    pair_fits = (sum <= 5'd7) | ((sum == 5'd8) & ((first == 4'd4) | (first == 4'd0) | (second == 4'd0)));
   endfunction
 
   // reserved codes count as split
diff --git a/tb/cla_tb_directed.sv b/tb/cla_tb_directed.sv
--- a/tb/cla_tb_directed.sv
+++ b/tb/cla_tb_directed.sv
@@ -98,7 +98,7 @@ module cla_tb_directed;
       cla_tb.u_software.send_write(at(page_a, 2), 5);
       if (variant % 2 == 0) cla_tb.u_software.send_read(at(page_b, 7));
       else cla_tb.u_software.send_write(at(page_b, 7), cla_tb.u_software.fitting_class(at(page_b, 7)));
-      cla_tb.u_software.send_write(at(page_a, 3), variant < 2 ? 4 : 3);
+      cla_tb.u_software.send_write(at(page_a, 3), variant < 2 ? 4 : 2);
       cla_tb.u_software.send_read(at(page_a, 2));
       cla_tb.u_software.send_read(at(page_a, 3));
       cla_tb.u_software.send_read(at(page_b, 7));
@@ -114,7 +114,7 @@ module cla_tb_directed;
       touch(page_p);
       touch(page_q);
       touch(page_r);
-      cla_tb.u_software.send_write(at(page_p, 8), variant == 1 ? 6 : 5);
+      cla_tb.u_software.send_write(at(page_p, 8), 5);
       if (variant == 2) cla_tb.u_software.send_read(at(page_q, 1));
       else cla_tb.u_software.send_write(at(page_q, 0), 3);
       cla_tb.u_software.send_write(at(page_r, 0), 2);
@@ -132,7 +132,7 @@ module cla_tb_directed;
     cla_tb.u_memory.latency_max = 70;
     /*verilator unroll_disable*/
     for (int variant = 0; variant < 2; variant++) begin
-      page_with_pair(page_f, 32'h860 + variant, 'h96, 0, 3, 5, 28);
+      page_with_pair(page_f, 32'h860 + variant, 'h96, 0, 2, 5, 28);
       touch(page_f);
       earlier = cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[page_f].base + 34'd1);
       cla_tb.u_software.send_write(at(page_f, 0), 4);
@@ -217,10 +217,40 @@ module cla_tb_directed;
     if (repacks_after != repacks_before || full_writes_in(page_w) != 0)
       error($sformatf("writing a fresh page in order repacked it (%0d repacks, %0d full-bin writes)",
                       repacks_after - repacks_before, full_writes_in(page_w)));
+    borrowing();
+  endtask
+
+  // Borrowing rule: a pair of classes 4 and 3, then class 5 to the even line. The pair no longer fits, so one
+  // repack splits it, and the same classes written again repack nothing.
+  task automatic borrowing();
+    logic [39:0] page;
+    logic [33:0] even_bin;
+
+    page_with_pair(page, 32'h8C0, 'h9C, 2, 4, 3);
+    touch(page);
+    read_counter(cla_tb.u_software.REG_REPACKS, repacks_seen);
+    cla_tb.u_software.send_write(at(page, 4), 5);
+    cla_tb.u_software.send_read(at(page, 4));
+    cla_tb.u_software.send_read(at(page, 5));
+    expect_repacks(1, "class 5 beside class 3");
+
+    cla_tb.u_software.send_read(at(page, 4));
+    cla_tb.u_host.wait_done();
+    even_bin = cla_tb.u_memory.last_request_addr;
+    cla_tb.u_software.send_read(at(page, 5));
+    cla_tb.u_host.wait_done();
+    if (cla_tb.u_memory.last_request_addr == even_bin)
+      error($sformatf("classes 5 and 3 still share bin %h after the repack", even_bin));
+
+    cla_tb.u_software.send_write(at(page, 4), 5);
+    cla_tb.u_software.send_write(at(page, 5), 3);
+    cla_tb.u_software.send_read(at(page, 4));
+    cla_tb.u_software.send_read(at(page, 5));
+    expect_repacks(0, "classes 5 and 3 written again to the split pair");
   endtask
 
   // The protocol models' counterexamples at the ports. Pages P and Q are resident in one set, with pair 0 shared
-  // at classes 3 and 4, and each case sends its requests back to back. The scoreboard checks every read, and the
+  // at classes 2 and 4, and each case sends its requests back to back. The scoreboard checks every read, and the
   // repack count is checked after each case.
   task automatic counterexamples();
     logic [39:0] page_p;
@@ -234,8 +264,8 @@ module cla_tb_directed;
     read_counter(cla_tb.u_software.REG_REPACKS, repacks_seen);
     /*verilator unroll_disable*/
     for (int variant = 0; variant < 6; variant++) begin
-      page_with_pair(page_p, 32'h8A0 + 2 * variant, 'h9A, 0, 3, 4);
-      page_with_pair(page_q, 32'h8A1 + 2 * variant, 'h9A, 0, 3, 4);
+      page_with_pair(page_p, 32'h8A0 + 2 * variant, 'h9A, 0, 2, 4);
+      page_with_pair(page_q, 32'h8A1 + 2 * variant, 'h9A, 0, 2, 4);
       touch(page_p);
       touch(page_q);
       case (variant)
@@ -248,7 +278,7 @@ module cla_tb_directed;
         1: begin
           cla_tb.u_software.send_write(at(page_p, 1), 5);
           cla_tb.u_software.send_write(at(page_q, 0), 4);
-          cla_tb.u_software.send_write(at(page_p, 0), 3);
+          cla_tb.u_software.send_write(at(page_p, 0), 1);
         end
         // request directly behind an overflowing write
         2: begin
diff --git a/tb/cla_tb_memory.sv b/tb/cla_tb_memory.sv
--- a/tb/cla_tb_memory.sv
+++ b/tb/cla_tb_memory.sv
@@ -185,8 +185,9 @@ module cla_tb_memory (
       if (code != 2'b00) splits++;
       if (even_class > 8 || odd_class > 8)
         error($sformatf("%s: pair %0d has classes %0d and %0d", where, i, even_class, odd_class));
-      else if (code == 2'b00 && even_class + odd_class > 8)
-        error($sformatf("%s: shared pair %0d holds classes %0d + %0d > 8", where, i, even_class, odd_class));
+      else if (code == 2'b00 && !cla_tb.u_software.pair_fits(even_class, odd_class))
+        error($sformatf("%s: shared pair %0d holds classes %0d and %0d, which do not fit", where, i, even_class,
+                        odd_class));
     end
     if (count != 32 + splits) error($sformatf("%s: bin count %0d with %0d split pairs", where, count, splits));
     if (capacity < 32 || capacity > 64) error($sformatf("%s: bin capacity %0d", where, capacity));
diff --git a/tb/cla_tb_software.sv b/tb/cla_tb_software.sv
--- a/tb/cla_tb_software.sv
+++ b/tb/cla_tb_software.sv
@@ -114,6 +114,18 @@ module cla_tb_software;
     return layout;
   endfunction
 
+  // fit rule of the borrowing change, and the largest class that fits beside a buddy
+  function automatic bit pair_fits(int first, int second);
+    return first + second <= 7 || (first + second == 8 && (first == 4 || first == 0 || second == 0));
+  endfunction
+
+  function automatic int room_beside(int buddy);
+    int room;
+    room = 8;
+    while (room > 0 && !pair_fits(room, buddy)) room--;
+    return room;
+  endfunction
+
   // random classes; split pairs with the given percentage, shared pairs always within the fit rule
   function automatic layout_t random_layout(int split_percent, int max_class = 8);
     layout_t layout;
@@ -128,7 +140,7 @@ module cla_tb_software;
         odd_class = random_below(max_class + 1);
       end else begin
         even_class = random_below(max_class + 1);
-        odd_class = random_below(9 - even_class);
+        odd_class = random_below(room_beside(even_class) + 1);
         if (odd_class > max_class) odd_class = max_class;
       end
       set_class(layout, 2 * i, even_class);
@@ -402,7 +414,7 @@ module cla_tb_software;
     if (!layouts.exists(page)) return;
     layout = layouts[page];
     pair = line_index / 2;
-    overflow = !layout.split[pair] && line_class + class_of(layout, line_index ^ 1) > 8;
+    overflow = !layout.split[pair] && !pair_fits(line_class, class_of(layout, line_index ^ 1));
     set_class(layout, line_index, line_class);
     if (overflow) begin
       expected_repack_t repack;
@@ -414,7 +426,7 @@ module cla_tb_software;
       repack.old_ticket = ticket_of(page);
       repack.old_count = 32 + split_count(layout);
       /*verilator unroll_disable*/
-      for (int i = 0; i < 32; i++) new_split[i] = class_of(layout, 2 * i) + class_of(layout, 2 * i + 1) > 8;
+      for (int i = 0; i < 32; i++) new_split[i] = !pair_fits(class_of(layout, 2 * i), class_of(layout, 2 * i + 1));
       new_count = 32;
       /*verilator unroll_disable*/
       for (int i = 0; i < 32; i++) new_count += int'(new_split[i]);
@@ -735,17 +747,17 @@ module cla_tb_software;
   // a class that fits beside the buddy line as it will stand, so the write never overflows
   function automatic int fitting_class(logic [45:0] addr, int lowest = 0);
     int room;
-    room = 8 - planned_class(addr ^ 46'd1);
+    room = room_beside(planned_class(addr ^ 46'd1));
     if (lowest > room) lowest = room;
     return lowest + random_below(room - lowest + 1);
   endfunction
 
   // a class that does not fit beside the buddy line, or -1 when the buddy is empty
   function automatic int overflowing_class(logic [45:0] addr);
-    int buddy;
-    buddy = planned_class(addr ^ 46'd1);
-    if (buddy == 0) return -1;
-    return 9 - buddy + random_below(buddy);
+    int room;
+    room = room_beside(planned_class(addr ^ 46'd1));
+    if (room == 8) return -1;
+    return room + 1 + random_below(8 - room);
   endfunction
 
   // register access

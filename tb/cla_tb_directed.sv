// Directed review cases and register runs of the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_directed;

  function automatic void error(string text);
    cla_tb.error(text);
  endfunction

  function automatic logic [45:0] at(logic [39:0] page, int line);
    return cla_tb.u_software.line_address(page, line);
  endfunction

  task automatic new_page(output logic [39:0] page, input int tag, input int set, input int splits = -1,
                          input int capacity = 64);
    page = cla_tb.u_software.page_number(tag, set);
    if (splits < 0) cla_tb.u_software.install_fresh(page, capacity);
    else cla_tb.u_software.install_split(page, splits, capacity);
  endtask

  // a page whose pair holds the given classes, shared
  task automatic page_with_pair(output logic [39:0] page, input int tag, input int set, input int pair,
                                input int even_class, input int odd_class, input int splits = 0);
    page = cla_tb.u_software.page_number(tag, set);
    cla_tb.u_software.install_with_pair(page, splits, pair, even_class, odd_class);
  endtask

  task automatic touch(logic [39:0] page);
    cla_tb.u_software.send_read(at(page, 0));
    cla_tb.u_host.wait_done();
  endtask

  function automatic int full_writes_in(logic [39:0] page);
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++) n += cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[page].base + 34'(b));
    return n;
  endfunction

  // waits for the block to settle, then checks how many repacks the last case started
  int repacks_seen = 0;

  task automatic expect_repacks(int expected, string what);
    int value;
    cla_tb.u_host.wait_done();
    cla_tb.u_traffic.wait_memory_quiet();
    read_counter(cla_tb.u_software.REG_REPACKS, value);
    if (value - repacks_seen != expected)
      error($sformatf("%s: %0d repacks, expected %0d", what, value - repacks_seen, expected));
    repacks_seen = value;
  endtask

  task automatic read_counter(logic [11:0] address, output int value);
    logic [31:0] data;
    cla_tb.u_software.read_register(address, data);
    value = int'(data);
  endtask

  task automatic review();
    logic [39:0] page_a;
    logic [39:0] page_b;
    logic [39:0] page_p;
    logic [39:0] page_q;
    logic [39:0] page_r;
    logic [39:0] page_f;
    logic [39:0] page_z;
    logic [39:0] page_w;
    logic [39:0] page_h;
    longint      first;
    longint      last;
    int          repacks_before;
    int          repacks_after;
    int          earlier;
    int          reissues;

    cla_tb.u_software.configure();
    cla_tb.u_software.push_free(4);
    cla_tb.u_memory.ready_percent = 100;
    cla_tb.u_memory.latency_min = 5;
    cla_tb.u_memory.latency_max = 25;
    cla_tb.u_host.gap_percent = 0;
    cla_tb.u_host.ready_percent = 100;

    new_page(page_a, 32'h800, 'h90);
    touch(page_a);
    cla_tb.u_traffic.probe_latency(page_a);
    read_counter(cla_tb.u_software.REG_REPACKS, repacks_seen);

    // write page A line 2, one request to page B, write A line 3, then read both: once where the correct record
    // makes the second write overflow, once where both views fit, and with a read or a write to B
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 4; variant++) begin
      page_with_pair(page_a, 32'h810 + variant, 'h91, 1, 2, 2, 4);
      new_page(page_b, 32'h820 + variant, 'h92 + variant % 2, 3);
      touch(page_a);
      touch(page_b);
      cla_tb.u_software.send_write(at(page_a, 2), 5);
      if (variant % 2 == 0) cla_tb.u_software.send_read(at(page_b, 7));
      else cla_tb.u_software.send_write(at(page_b, 7), cla_tb.u_software.fitting_class(at(page_b, 7)));
      cla_tb.u_software.send_write(at(page_a, 3), variant < 2 ? 4 : 3);
      cla_tb.u_software.send_read(at(page_a, 2));
      cla_tb.u_software.send_read(at(page_a, 3));
      cla_tb.u_software.send_read(at(page_b, 7));
      expect_repacks(variant < 2 ? 1 : 0, "write A, request B, write A's buddy");
    end

    // pages P, Q, R, P single writes in successive cycles, then reads; the two P writes share a pair
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 3; variant++) begin
      page_with_pair(page_p, 32'h830 + variant, 'h93, 4, 2, 2, 2);
      new_page(page_q, 32'h840 + variant, 'h94, 2);
      new_page(page_r, 32'h850 + variant, 'h95, 2);
      touch(page_p);
      touch(page_q);
      touch(page_r);
      cla_tb.u_software.send_write(at(page_p, 8), variant == 1 ? 6 : 5);
      if (variant == 2) cla_tb.u_software.send_read(at(page_q, 1));
      else cla_tb.u_software.send_write(at(page_q, 0), 3);
      cla_tb.u_software.send_write(at(page_r, 0), 2);
      cla_tb.u_software.send_write(at(page_p, 9), variant == 1 ? 2 : 4);
      cla_tb.u_software.send_read(at(page_p, 8));
      cla_tb.u_software.send_read(at(page_p, 9));
      cla_tb.u_software.send_read(at(page_q, 0));
      cla_tb.u_software.send_read(at(page_r, 0));
      expect_repacks(variant == 1 ? 0 : 1, "writes to P, Q, R, P");
    end

    // a write whose pair overflows while eight reads of its odd buddy line are parked, and a write to that buddy
    // line follows; first with the reads parked early, then parked after the pair's new bins went out
    cla_tb.u_memory.latency_min = 40;
    cla_tb.u_memory.latency_max = 70;
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 2; variant++) begin
      page_with_pair(page_f, 32'h860 + variant, 'h96, 0, 3, 5, 28);
      touch(page_f);
      earlier = cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[page_f].base + 34'd1);
      cla_tb.u_software.send_write(at(page_f, 0), 4);
      if (variant == 1) begin
        cla_tb.u_host.wait_accepted();
        while (cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[page_f].base + 34'd1) == earlier)
          @(posedge cla_tb.clk);
      end
      reissues = cla_tb.u_memory.reads_by_kind[3];
      repeat (8) cla_tb.u_software.send_read(at(page_f, 1));
      cla_tb.u_software.send_write(at(page_f, 1), 2);
      cla_tb.u_software.send_read(at(page_f, 1));
      cla_tb.u_software.send_read(at(page_f, 0));
      expect_repacks(1, "overflow with eight reads of the buddy parked");
      if (cla_tb.u_memory.reads_by_kind[3] - reissues != (variant == 1 ? 8 : 0))
        error($sformatf("%0d of eight reads parked %s were reissued", cla_tb.u_memory.reads_by_kind[3] - reissues,
                        variant == 1 ? "after their bin went out" : "before their bin went out"));
    end

    // a read parked early in a long repack (captured) and one parked late (reissued)
    new_page(page_h, 32'h870, 'h97, 28);
    touch(page_h);
    earlier = cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[page_h].base);
    reissues = cla_tb.u_memory.reads_by_kind[3];
    cla_tb.u_software.send_write(at(page_h, 60), cla_tb.u_software.overflowing_class(at(page_h, 60)));
    cla_tb.u_software.send_read(at(page_h, 61));
    cla_tb.u_host.wait_accepted();
    while (cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[page_h].base) == earlier) @(posedge cla_tb.clk);
    cla_tb.u_software.send_read(at(page_h, 0));
    cla_tb.u_host.wait_done();
    if (cla_tb.u_memory.reads_by_kind[3] - reissues != 1)
      error($sformatf("%0d reads reissued after a long repack with one read parked early and one late",
                      cla_tb.u_memory.reads_by_kind[3] - reissues));
    cla_tb.u_memory.latency_min = 5;
    cla_tb.u_memory.latency_max = 25;

    counterexamples();

    // zero a fresh page, then write one nonzero line: no repack
    new_page(page_z, 32'h880, 'h98);
    touch(page_z);
    read_counter(cla_tb.u_software.REG_REPACKS, repacks_before);
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) cla_tb.u_software.send_write(at(page_z, j), 0);
    cla_tb.u_software.send_write(at(page_z, 7), 5);
    cla_tb.u_software.send_read(at(page_z, 6));
    cla_tb.u_software.send_read(at(page_z, 7));
    cla_tb.u_host.wait_done();
    read_counter(cla_tb.u_software.REG_REPACKS, repacks_after);
    if (repacks_after != repacks_before || full_writes_in(page_z) != 0)
      error($sformatf("zeroing a fresh page and writing one line repacked it (%0d repacks, %0d full-bin writes)",
                      repacks_after - repacks_before, full_writes_in(page_z)));

    // A fresh page written in order, lines 0 to 63 with class 4: no repack, one line a cycle. Its first read is a
    // miss, which closes the open page, so no run end falls among the 64 writes.
    new_page(page_w, 32'h890, 'h99);
    touch(page_w);
    cla_tb.u_scoreboard.accept_edges.delete();
    cla_tb.u_scoreboard.record_edges = 1'b1;
    cla_tb.u_memory.write_edges.delete();
    cla_tb.u_memory.record_writes = 1'b1;
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) cla_tb.u_software.send_write(at(page_w, j), 4);
    cla_tb.u_host.wait_accepted();
    cla_tb.u_scoreboard.record_edges = 1'b0;
    first = cla_tb.u_scoreboard.accept_edges[0];
    last = cla_tb.u_scoreboard.accept_edges[63];
    $display("FIGURE fresh_page_cycles %0d", last - first + 1);
    if (last - first + 1 != 64) error($sformatf("64 writes to a fresh page took %0d cycles", last - first + 1));

    // one request a cycle outside a repack: the 64 masked writes leave in 64 successive cycles
    cla_tb.u_traffic.wait_memory_quiet();
    cla_tb.u_memory.record_writes = 1'b0;
    if (cla_tb.u_memory.write_edges.size() != 64)
      error($sformatf("64 writes to a fresh page gave %0d memory writes", cla_tb.u_memory.write_edges.size()));
    else if (cla_tb.u_memory.write_edges[63] - cla_tb.u_memory.write_edges[0] != 63)
      error($sformatf("64 writes to a fresh page left for memory over %0d cycles, expected 64",
                      cla_tb.u_memory.write_edges[63] - cla_tb.u_memory.write_edges[0] + 1));
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) cla_tb.u_software.send_read(at(page_w, j));
    cla_tb.u_host.wait_done();
    read_counter(cla_tb.u_software.REG_REPACKS, repacks_after);
    if (repacks_after != repacks_before || full_writes_in(page_w) != 0)
      error($sformatf("writing a fresh page in order repacked it (%0d repacks, %0d full-bin writes)",
                      repacks_after - repacks_before, full_writes_in(page_w)));
  endtask

  // The protocol models' counterexamples at the ports. Pages P and Q are resident in one set, with pair 0 shared
  // at classes 3 and 4, and each case sends its requests back to back. The scoreboard checks every read, and the
  // repack count is checked after each case.
  task automatic counterexamples();
    logic [39:0] page_p;
    logic [39:0] page_q;
    int          earlier;

    cla_tb.u_memory.latency_min = 5;
    cla_tb.u_memory.latency_max = 25;
    cla_tb.u_host.wait_done();
    cla_tb.u_traffic.wait_memory_quiet();
    read_counter(cla_tb.u_software.REG_REPACKS, repacks_seen);
    /*verilator unroll_disable*/
    for (int variant = 0; variant < 6; variant++) begin
      page_with_pair(page_p, 32'h8A0 + 2 * variant, 'h9A, 0, 3, 4);
      page_with_pair(page_q, 32'h8A1 + 2 * variant, 'h9A, 0, 3, 4);
      touch(page_p);
      touch(page_q);
      case (variant)
        // open page matched in TS while FT closes it, as the model found it and with Q's record unlike P's
        0: begin
          cla_tb.u_software.send_write(at(page_p, 1), 5);
          cla_tb.u_software.send_write(at(page_q, 1), 5);
          cla_tb.u_software.send_write(at(page_p, 0), 5);
        end
        1: begin
          cla_tb.u_software.send_write(at(page_p, 1), 5);
          cla_tb.u_software.send_write(at(page_q, 0), 4);
          cla_tb.u_software.send_write(at(page_p, 0), 3);
        end
        // request directly behind an overflowing write
        2: begin
          cla_tb.u_software.send_write(at(page_p, 0), 5);
          cla_tb.u_software.send_write(at(page_p, 1), 5);
          cla_tb.u_software.send_read(at(page_p, 0));
        end
        // drain: a fitting write still on its way when the next write overflows
        3: begin
          cla_tb.u_software.send_write(at(page_p, 1), 5);
          cla_tb.u_software.send_write(at(page_p, 0), 5);
        end
        // reads every cycle across the repack's update and end, so one meets each
        4: begin
          cla_tb.u_software.send_write(at(page_p, 0), 5);
          /*verilator unroll_disable*/
          for (int k = 0; k < 160; k++) cla_tb.u_software.send_read(at(page_p, k % 4));
        end
        // write held behind an overflow of its own line, and a read after the metadata update
        default: begin
          earlier = cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[page_p].base + 34'd32);
          cla_tb.u_software.send_write(at(page_p, 0), 5);
          cla_tb.u_software.send_write(at(page_p, 0), 5);
          cla_tb.u_host.wait_accepted();
          while (cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[page_p].base + 34'd32) == earlier)
            @(posedge cla_tb.clk);
          cla_tb.u_software.send_read(at(page_p, 0));
        end
      endcase
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++) begin
        cla_tb.u_software.send_read(at(page_p, j));
        cla_tb.u_software.send_read(at(page_q, j));
      end
      expect_repacks(variant == 1 ? 0 : 1, $sformatf("protocol model counterexample %0d", variant));
    end
  endtask

  task automatic axi();
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          count;
    int          misses;
    logic [39:0] pages [$];
    logic [39:0] page;
    int          old_region;
    bit          valid;
    int          region;
    int          expected_writes;

    // identification, read-only and unmapped addresses
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_ID, 32'h434C_4101);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_ID, 32'hFFFF_FFFF);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_ID, 32'h434C_4101, '1, "after a write");
    cla_tb.u_software.write_register(cla_tb.u_software.REG_WRITES, 32'h55);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_WRITES, 32'h0, '1, "after a write");
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      logic [11:0] address;
      address = k == 0 ? 12'h03C : (k == 1 ? 12'h400 : 12'hFFC);
      cla_tb.u_software.read_register(address, value, cla_tb.u_software.DECERR);
      cla_tb.u_software.write_register(address, 32'h1, cla_tb.u_software.DECERR);
    end

    // read-write registers with byte strobes
    cla_tb.u_software.write_register(cla_tb.u_software.REG_META_BASE_LO, 32'h89AB_CDEF);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_META_BASE_LO, 32'h89AB_CDEF);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_META_BASE_LO, 32'h0000_5500, cla_tb.u_software.OKAY, 4'b0010);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_META_BASE_LO, 32'h89AB_55EF, '1, "after a strobed write");
    cla_tb.u_software.write_register(cla_tb.u_software.REG_META_BASE_HI, 32'hFFFF_FFFF);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_META_BASE_HI, 32'h3, 32'h3);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'h6);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'h6, 32'hF);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_CONTROL, 32'h1);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_CONTROL, 32'h1, 32'h1);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_CONTROL, 32'h0);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_CONTROL, 32'h0, 32'h1);

    // a write and a read in one cycle: the write is taken first
    cla_tb.u_axi.write_and_read(cla_tb.u_software.REG_META_BASE_LO, 32'h2468_ACE0, cla_tb.u_software.REG_META_BASE_LO,
                                value, write_response, read_response);
    if (value !== 32'h2468_ACE0 || write_response !== 2'b00 || read_response !== 2'b00)
      error($sformatf("write and read in one cycle: read %h (%b), write %b", value, read_response, write_response));

    // requests wait while CONTROL.enable is clear
    cla_tb.u_software.configure(1'b0);
    cla_tb.u_host.gap_percent = 0;
    cla_tb.u_host.ready_percent = 100;
    cla_tb.u_memory.ready_percent = 100;
    new_page(page, 32'h8F0, 'h9F, 2);
    pages.push_back(page);
    cla_tb.u_software.send_read(at(page, 1));
    cla_tb.wait_cycles(300);
    if (cla_tb.u_scoreboard.reads != 0 || !cla_tb.cmp_valid) error("a request was accepted with CONTROL.enable clear");
    cla_tb.u_software.write_register(cla_tb.u_software.REG_CONTROL, 32'h1);
    cla_tb.u_host.wait_done();

    // region queues
    cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'h0);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h0, 32'h0F0F, "at start");
    cla_tb.u_software.pop_released(valid, region);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_RELEASED_POP, 32'h0, '1, "with the queue empty");
    cla_tb.u_software.push_free(8);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h8, 32'h0F0F, "after eight pushes");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h0, 32'hF, "after eight pushes");
    cla_tb.u_software.push_free(1);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h8, 32'h0F0F, "after a ninth push");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h4, 32'hF, "after a ninth push");
    if (cla_tb.axi_irq !== 1'b0) error("axi_irq high with every interrupt disabled");
    cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'h4);
    cla_tb.wait_cycles(4);
    if (cla_tb.axi_irq !== 1'b1) error("axi_irq low with free_overflow set and enabled");
    cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h4);
    cla_tb.wait_cycles(4);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h0, 32'hF, "after its clear");
    if (cla_tb.axi_irq !== 1'b0) error("axi_irq high after the status was cleared");

    // class errors: dropped, counted and flagged
    cla_tb.u_memory.ready_percent = 100;
    cla_tb.u_memory.latency_min = 5;
    cla_tb.u_memory.latency_max = 25;
    cla_tb.u_host.gap_percent = 0;
    cla_tb.u_host.ready_percent = 100;
    new_page(page, 32'h900, 'hA0, 3);
    pages.push_back(page);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'h1);
    /*verilator unroll_disable*/
    for (int k = 0; k < 7; k++) begin
      cla_tb.u_software.send_write(at(page, 10 + k), 9 + k);
      cla_tb.u_software.send_write(at(page, 20 + k), cla_tb.u_software.fitting_class(at(page, 20 + k)));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 7; k++) cla_tb.u_software.send_read(at(page, 10 + k));
    cla_tb.u_host.wait_done();
    cla_tb.wait_cycles(10);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_CLASS_ERRORS, 32'd7);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h1, 32'hF, "after class errors");
    if (cla_tb.axi_irq !== 1'b1) error("axi_irq low with class_error set and enabled");

    // a clear that meets a stream of new class errors leaves the bit set
    /*verilator unroll_disable*/
    for (int k = 0; k < 300; k++) cla_tb.u_software.send_write(at(page, k % 64), 15);
    cla_tb.wait_cycles(20);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h1);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h1, 32'h1, "with class errors still arriving");
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_CLASS_ERRORS, "while class errors stream in");
    cla_tb.u_host.wait_done();
    cla_tb.wait_cycles(10);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_CLASS_ERRORS, 32'd307);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h1);
    cla_tb.wait_cycles(4);
    if (cla_tb.axi_irq !== 1'b0) error("axi_irq high after the class_error bit was cleared");

    // misses, repacks and relocations
    read_counter(cla_tb.u_software.REG_MISSES, misses);
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      new_page(page, 32'h910 + k, 'hA1 + k, 4, k == 5 ? 0 : 64);
      pages.push_back(page);
      cla_tb.u_software.send_read(at(pages[k + 2], 9));
    end
    cla_tb.u_host.wait_done();
    read_counter(cla_tb.u_software.REG_MISSES, count);
    if (count - misses != 6) error($sformatf("six misses counted as %0d", count - misses));
    cla_tb.u_software.send_write(at(pages[2], 8), cla_tb.u_software.overflowing_class(at(pages[2], 8)));
    cla_tb.u_software.send_read(at(pages[2], 8));
    cla_tb.u_host.wait_done();
    cla_tb.u_traffic.wait_memory_quiet();
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_REPACKS, 32'd1);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_RELOCATIONS, 32'd0);
    old_region = int'(cla_tb.u_software.layouts[pages[7]].base >> 6);
    cla_tb.u_software.send_write(at(pages[7], 10), cla_tb.u_software.overflowing_class(at(pages[7], 10)));
    cla_tb.u_software.send_read(at(pages[7], 10));
    cla_tb.u_host.wait_done();
    cla_tb.u_traffic.wait_memory_quiet();
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_REPACKS, 32'd2);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_RELOCATIONS, 32'd1);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h0107, 32'h0F0F, "after a relocation");
    cla_tb.u_software.pop_released(valid, region);
    if (!valid || region != old_region)
      error($sformatf("RELEASED_POP gave valid %b region %h, expected %h", valid, region, old_region));

    // counter reads while requests stream in
    /*verilator unroll_disable*/
    for (int k = 0; k < 400; k++) begin
      logic [45:0] addr;
      addr = at(pages[k % 8], k % 64);
      if (k % 3 == 0) cla_tb.u_software.send_read(addr);
      else if (k % 7 == 5) cla_tb.u_software.send_write(addr, 9 + (k / 7) % 7);
      else cla_tb.u_software.send_write(addr, cla_tb.u_software.fitting_class(addr));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 24; k++) begin
      cla_tb.u_software.check_event_counter(k % 3 == 0 ? cla_tb.u_software.REG_WRITES
                                            : (k % 3 == 1 ? cla_tb.u_software.REG_READS
                                               : cla_tb.u_software.REG_CLASS_ERRORS), "while requests stream in");
    end
    cla_tb.u_host.wait_done();
    cla_tb.wait_cycles(10);

    // reads and writes counted
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_WRITES, "after the stream");
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_READS, "after the stream");
    foreach (pages[p]) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 64; j += 5) cla_tb.u_software.send_read(at(pages[p], j));
    end
    cla_tb.u_host.wait_done();

    // scan test mode presents clk itself at axi_aclk; the falling edges are judged by the clock check
    // Test mode is set a quarter period after a falling edge, because the clock check samples it at that edge.
    @(negedge cla_tb.clk);
    #(cla_tb.period_ns / 4.0);
    cla_tb.test_mode = 1'b1;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      @(posedge cla_tb.clk);
      #(cla_tb.period_ns / 4.0);
      if (cla_tb.axi_aclk !== 1'b1) error("axi_aclk low while clk is high in test_mode");
    end
    @(negedge cla_tb.clk);
    cla_tb.test_mode = 1'b0;
    cla_tb.wait_cycles(10);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_ID, 32'h434C_4101, '1, "after test_mode");
  endtask

  initial begin : run_review
    @(cla_tb.start_test);
    if (cla_tb.test_name == "review") begin
      review();
      cla_tb.test_done = 1'b1;
    end
  end

  initial begin : run_axi
    @(cla_tb.start_test);
    if (cla_tb.test_name == "axi") begin
      axi();
      cla_tb.test_done = 1'b1;
    end
  end

endmodule

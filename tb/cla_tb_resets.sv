// Core reset and AXI reset runs of the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_resets;

  logic [39:0] pages [$];
  bit          background_done = 1'b0;

  function automatic void error(string text);
    cla_tb.error(text);
  endfunction

  function automatic logic [45:0] line_of(int page, int line);
    return cla_tb.u_software.line_address(pages[page], line);
  endfunction

  // the even line of a shared pair whose odd buddy is not empty, or -1
  function automatic int overflow_line(logic [39:0] page, int first_pair = 0);
    /*verilator unroll_disable*/
    for (int i = first_pair; i < 32; i++) begin
      logic [45:0] addr;
      addr = cla_tb.u_software.line_address(page, 2 * i);
      if (!cla_tb.u_software.layouts[page].split[i] && cla_tb.u_software.planned_class(addr ^ 46'd1) > 0) return 2 * i;
    end
    return -1;
  endfunction

  task automatic background(int count);
    background_done = 1'b0;
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) begin
      logic [45:0] addr;
      int pick;
      addr = line_of(cla_tb.u_software.random_below(pages.size()), cla_tb.u_software.random_below(64));
      pick = cla_tb.u_software.random_below(100);
      if (pick < 55) cla_tb.u_software.send_read(addr);
      else if (pick < 58) cla_tb.u_software.send_write(addr, 12);
      else cla_tb.u_software.send_write(addr, cla_tb.u_software.fitting_class(addr));
      while (cla_tb.u_host.pending.size() > 8) @(posedge cla_tb.clk);
    end
    cla_tb.u_host.wait_done();
    background_done = 1'b1;
  endtask

  // Core reset alone, with a repack, a fill and host reads in flight. Their responses are held across the reset
  // and returned well after it, when the block must take and drop them.
  task automatic reset_core();
    logic [31:0] value;
    logic [39:0] fill_page;
    logic [39:0] fresh_page;
    logic [39:0] long_page;
    int written;
    int line;
    int waited;

    cla_tb.u_software.configure();
    cla_tb.u_software.push_free(2);
    cla_tb.u_memory.ready_percent = 100;
    cla_tb.u_memory.latency_min = 150;
    cla_tb.u_memory.latency_max = 250;
    cla_tb.u_host.gap_percent = 0;
    cla_tb.u_host.ready_percent = 100;

    pages.delete();
    pages.push_back(cla_tb.u_software.page_number(32'h400, 'h50));
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) pages.push_back(cla_tb.u_software.page_number(32'h401 + k, 'h51));
    foreach (pages[p]) cla_tb.u_software.install_random(pages[p], 30);
    fill_page = cla_tb.u_software.page_number(32'h410, 'h52);
    fresh_page = cla_tb.u_software.page_number(32'h411, 'h53);
    cla_tb.u_software.install_random(fill_page, 30);
    cla_tb.u_software.install_fresh(fresh_page);

    // resident and dirty
    foreach (pages[p]) cla_tb.u_software.send_read(line_of(p, 0));
    cla_tb.u_host.wait_done();
    /*verilator unroll_disable*/
    for (int k = 0; k < 16; k++) cla_tb.u_software.send_write(line_of(k % 5, 20 + k), cla_tb.u_software.fitting_class(line_of(k % 5, 20 + k)));
    cla_tb.u_host.wait_accepted();

    // a repack of page 0, host reads of the others, a fill, and parked reads
    line = overflow_line(pages[0]);
    if (line < 0) error("no pair to overflow in the reset page");
    cla_tb.u_software.send_write(line_of(0, line), cla_tb.u_software.overflowing_class(line_of(0, line)));
    /*verilator unroll_disable*/
    for (int p = 1; p < 5; p++) cla_tb.u_software.send_read(line_of(p, 5));
    cla_tb.u_software.send_read(cla_tb.u_software.line_address(fill_page, 1));
    cla_tb.u_software.send_read(line_of(0, 3));
    cla_tb.u_software.send_read(line_of(0, 63));
    cla_tb.u_host.wait_accepted();
    waited = 0;
    while (cla_tb.u_memory.fills_at(cla_tb.u_software.record_address(fill_page)) == 0 && waited < 2000) begin
      @(posedge cla_tb.clk);
      waited++;
    end
    if (waited >= 2000) error("the fill for the reset case never went out");
    cla_tb.u_memory.hold = 1'b1;
    cla_tb.wait_cycles(3);
    $display("reset_core: core reset at cycle %0d with %0d memory reads in flight, %0d reads outstanding",
             cla_tb.cycle, cla_tb.u_memory.pending_reads, cla_tb.u_scoreboard.outstanding_reads());
    if (cla_tb.u_memory.pending_reads < 4) error("too few memory reads in flight at the core reset");

    cla_tb.assert_core_reset();
    cla_tb.u_host.flush();

    // AXI writes attempted while only the core domain is in reset must not be accepted
    fork
      cla_tb.u_software.write_register(cla_tb.u_software.REG_META_BASE_LO, 32'h1234_5600);
    join_none
    cla_tb.wait_cycles(10);
    if (cla_tb.axi_awvalid !== 1'b1) error("the AXI write attempted in core reset is not pending");

    // a response offered during the reset must wait
    cla_tb.u_memory.hold = 1'b0;
    cla_tb.wait_cycles(20);
    cla_tb.u_memory.hold = 1'b1;

    // expectations from what memory holds now that the cache is lost
    foreach (pages[p]) cla_tb.u_software.resync_page(pages[p]);
    cla_tb.u_software.resync_page(fill_page);
    cla_tb.u_software.resync_page(fresh_page);

    // an access in the first cycle after the reset ends: a miss to an absent page, waiting while old fills drain
    cla_tb.u_software.send_read(cla_tb.u_software.line_address(fresh_page, 0));
    cla_tb.wait_cycles(10);
    cla_tb.release_core_reset();
    @(posedge cla_tb.clk);
    if (!cla_tb.cmp_valid) error("no request presented in the first cycle after the core reset");

    // registers are back at their reset values while old responses are still held
    cla_tb.wait_cycles(300);
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_META_BASE_LO, 32'h1234_5600, '1, "written at the reset's end");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_META_BASE_HI, 32'h0, 32'h3, "after core reset");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_CONTROL, 32'h0, 32'h1, "after core reset");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h0, 32'h0F0F, "after core reset");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'h0, 32'hF, "after core reset");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_WRITES, 32'h0, '1, "after core reset");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_READS, 32'h0, '1, "after core reset");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_REPACKS, 32'h0, '1, "after core reset");
    cla_tb.u_software.configure();
    cla_tb.u_software.push_free(2);
    cla_tb.wait_cycles(100);
    if (cla_tb.u_scoreboard.reads != 0) error("a request was accepted while old responses were outstanding");

    // old responses now come back and must be dropped
    $display("reset_core: releasing %0d held responses at cycle %0d", cla_tb.u_memory.pending_reads, cla_tb.cycle);
    cla_tb.u_memory.latency_min = 2;
    cla_tb.u_memory.latency_max = 40;
    cla_tb.u_memory.hold = 1'b0;
    cla_tb.u_host.wait_done();

    // the block works again, a repack included
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) begin
      foreach (pages[p]) cla_tb.u_software.send_read(line_of(p, j));
      cla_tb.u_software.send_read(cla_tb.u_software.line_address(fill_page, j));
      cla_tb.u_software.send_read(cla_tb.u_software.line_address(fresh_page, j));
    end
    cla_tb.u_host.wait_done();
    line = overflow_line(pages[0]);
    if (line >= 0) begin
      cla_tb.u_software.send_write(line_of(0, line), cla_tb.u_software.overflowing_class(line_of(0, line)));
      /*verilator unroll_disable*/
      for (int j = 0; j < 64; j += 3) cla_tb.u_software.send_read(line_of(0, j));
    end
    /*verilator unroll_disable*/
    for (int k = 0; k < 32; k++) cla_tb.u_software.send_write(line_of(k % 5, k), cla_tb.u_software.fitting_class(line_of(k % 5, k)));
    foreach (pages[p]) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 40; j++) cla_tb.u_software.send_read(line_of(p, j));
    end
    cla_tb.u_host.wait_done();
    cla_tb.wait_cycles(20);
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_READS, "after reset");
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_WRITES, "after reset");

    // a second core reset while a long repack writes its new bins, with reads parked on it
    cla_tb.u_memory.latency_min = 5;
    cla_tb.u_memory.latency_max = 20;
    long_page = cla_tb.u_software.page_number(32'h420, 'h54);
    cla_tb.u_software.install_split(long_page, 28);
    cla_tb.u_software.send_read(cla_tb.u_software.line_address(long_page, 0));
    cla_tb.u_host.wait_done();
    written = cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[long_page].base + 34'd8);
    cla_tb.u_software.send_write(cla_tb.u_software.line_address(long_page, 60),
                                 cla_tb.u_software.overflowing_class(cla_tb.u_software.line_address(long_page, 60)));
    for (int j = 0; j < 64; j += 9) cla_tb.u_software.send_read(cla_tb.u_software.line_address(long_page, j));
    waited = 0;
    while (cla_tb.u_memory.full_writes_at(cla_tb.u_software.layouts[long_page].base + 34'd8) == written && waited < 5000) begin
      @(posedge cla_tb.clk);
      waited++;
    end
    if (waited >= 5000) error("the long repack never reached its write phase");
    cla_tb.assert_core_reset();
    cla_tb.u_host.flush();
    cla_tb.wait_cycles(30);
    cla_tb.u_software.resync_page(long_page);
    foreach (pages[p]) cla_tb.u_software.resync_page(pages[p]);
    cla_tb.release_core_reset();
    cla_tb.u_software.configure();
    cla_tb.u_software.push_free(2);
    for (int j = 0; j < 64; j++) cla_tb.u_software.send_read(cla_tb.u_software.line_address(long_page, j));
    foreach (pages[p]) cla_tb.u_software.send_read(line_of(p, 7));
    cla_tb.u_host.wait_done();
    pages.push_back(long_page);

    // a third core reset while returns wait inside the block (the decompressor takes nothing) and an AXI read waits
    // for its handshake, and a fourth while an AXI write is past its handshake
    stalled_returns_reset();
    axi_access_reset();
  endtask

  // asserts rst_n at the falling edge under way, and drops the requests not yet presented
  task automatic core_reset_now();
    cla_tb.rst_n = 1'b0;
    cla_tb.u_memory.epoch++;
    cla_tb.u_host.flush();
  endtask

  task automatic restart_after_reset();
    cla_tb.wait_cycles(20);
    foreach (pages[p]) cla_tb.u_software.resync_page(pages[p]);
    cla_tb.release_core_reset();
    cla_tb.u_software.configure();
    cla_tb.u_software.push_free(2);
  endtask

  // Responses to reads from before a core reset that were already inside the block must not come out after it:
  // the scoreboard flags any return whose tag has no outstanding read.
  task automatic stalled_returns_reset();
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    longint      responses;

    cla_tb.u_memory.latency_min = 2;
    cla_tb.u_memory.latency_max = 6;
    cla_tb.u_host.ready_percent = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < 24; j++) cla_tb.u_software.send_read(line_of(j % 5, 2 * j + 1));
    cla_tb.wait_cycles(150);
    responses = cla_tb.u_memory.responses;
    if (responses == 0 || cla_tb.u_scoreboard.outstanding_reads() == 0 || !cla_tb.dcp_valid)
      error("no return waits at the decompressor port before the third core reset");
    fork
      cla_tb.u_axi.read(cla_tb.u_software.REG_READS, value, response, completed);
    join_none
    @(negedge cla_tb.clk);
    while (!cla_tb.axi_arready) @(negedge cla_tb.clk);
    core_reset_now();
    cla_tb.wait_cycles(20);
    if (!completed || response !== cla_tb.u_software.SLVERR)
      error($sformatf("AXI read whose handshake met the core reset: completed %b response %b, expected SLVERR",
                      completed, response));
    cla_tb.u_host.ready_percent = 100;
    restart_after_reset();
    cla_tb.wait_cycles(400);
    foreach (pages[p]) cla_tb.u_software.send_read(line_of(p, 11));
    cla_tb.u_host.wait_done();
  endtask

  task automatic axi_access_reset();
    logic [1:0]  response;
    bit          completed;

    fork
      cla_tb.u_axi.write(cla_tb.u_software.REG_IRQ_ENABLE, 32'h5, 4'hF, response, completed);
    join_none
    @(negedge cla_tb.clk);
    while (!cla_tb.axi_awready) @(negedge cla_tb.clk);
    while (cla_tb.axi_awready) @(negedge cla_tb.clk);
    core_reset_now();
    cla_tb.wait_cycles(20);
    if (!completed || response !== cla_tb.u_software.SLVERR)
      error($sformatf("AXI write past its handshake at the core reset: completed %b response %b, expected SLVERR",
                      completed, response));
    restart_after_reset();
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'hF, 32'hF, "after the reset and set-up");
    foreach (pages[p]) cla_tb.u_software.send_read(line_of(p, 13));
    cla_tb.u_host.wait_done();
  endtask

  // AXI reset alone, twice in mid-traffic: once during a register read and once during a register write.
  task automatic reset_axi();
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    longint      earlier;
    longint      released;
    realtime     release_time;
    real         taken_periods;

    cla_tb.u_software.configure();
    cla_tb.u_software.push_free(3);
    cla_tb.u_software.write_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'h5);
    cla_tb.u_memory.ready_percent = 70;
    cla_tb.u_memory.latency_min = 2;
    cla_tb.u_memory.latency_max = 60;
    cla_tb.u_host.gap_percent = 10;
    cla_tb.u_host.ready_percent = 70;

    pages.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      pages.push_back(cla_tb.u_software.page_number(32'h500 + k, 'h60 + k % 3));
      cla_tb.u_software.install_random(pages[k], 20);
      cla_tb.u_software.send_read(line_of(k, 0));
    end
    cla_tb.u_host.wait_done();
    fork
      background(2500);
    join_none
    cla_tb.wait_cycles(300);

    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      // a transfer in progress when the reset comes
      fork
        if (round == 0) cla_tb.u_axi.read(cla_tb.u_software.REG_WRITES, value, response, completed);
        else cla_tb.u_axi.write(cla_tb.u_software.REG_IRQ_ENABLE, 32'h3, 4'hF, response, completed);
      join_none
      while (!(cla_tb.axi_arvalid || cla_tb.axi_awvalid)) @(posedge cla_tb.clk);
      cla_tb.wait_cycles(round == 0 ? 1 : 4);
      earlier = cla_tb.u_scoreboard.writes + cla_tb.u_scoreboard.reads + cla_tb.u_scoreboard.returns;
      cla_tb.assert_axi_reset();
      cla_tb.wait_cycles(150);
      if (cla_tb.u_scoreboard.writes + cla_tb.u_scoreboard.reads + cla_tb.u_scoreboard.returns < earlier + 20)
        error("core traffic stopped during the AXI reset");
      cla_tb.release_axi_reset();
      released = cla_tb.cycle;

      // An access in the first cycle after the reset ends, which the slave must take two to four axi_clk periods
      // after it. The reset ends at the first clk edge that sees the release, because the release is synchronous.
      fork
        begin
          @(posedge cla_tb.clk);
          release_time = $realtime;
          do @(posedge cla_tb.axi_aclk); while (!(cla_tb.axi_awvalid && cla_tb.axi_awready));
          taken_periods = ($realtime - release_time) / (2.0 * cla_tb.period_ns);
        end
      join_none
      cla_tb.u_axi.write(cla_tb.u_software.REG_IRQ_ENABLE, 32'hA, 4'hF, response, completed);
      if (!completed || response !== 2'b00)
        error($sformatf("AXI write after the AXI reset: completed %b response %b", completed, response));
      else if (taken_periods < 2.0 || taken_periods > 4.0)
        error($sformatf("AXI write after the AXI reset taken %0.2f axi_clk periods after it ended, expected 2 to 4",
                        taken_periods));
      $display("reset_axi: first write after the AXI reset taken %0.2f axi_clk periods after it ended", taken_periods);

      // configuration and queues survive
      cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_ENABLE, 32'hA, 32'hF, "after AXI reset");
      cla_tb.u_software.expect_register(cla_tb.u_software.REG_META_BASE_LO, cla_tb.u_software.META_BASE[31:0], '1,
                                        "after AXI reset");
      cla_tb.u_software.expect_register(cla_tb.u_software.REG_META_BASE_HI, 32'(cla_tb.u_software.META_BASE[33:32]),
                                        32'h3, "after AXI reset");
      cla_tb.u_software.expect_register(cla_tb.u_software.REG_CONTROL, 32'h1, 32'h1, "after AXI reset");
      cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h3, 32'h0F0F, "after AXI reset");
      cla_tb.wait_cycles(200);
    end

    while (!background_done) @(posedge cla_tb.clk);
    cla_tb.wait_cycles(20);
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_WRITES, "after the AXI resets");
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_READS, "after the AXI resets");
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_CLASS_ERRORS, "after the AXI resets");
  endtask

  initial begin : run_reset_core
    @(cla_tb.start_test);
    if (cla_tb.test_name == "reset_core") begin
      reset_core();
      cla_tb.test_done = 1'b1;
    end
  end

  initial begin : run_reset_axi
    @(cla_tb.start_test);
    if (cla_tb.test_name == "reset_axi") begin
      reset_axi();
      cla_tb.test_done = 1'b1;
    end
  end

endmodule

// Power-up reset, class 0 read, RELEASED_POP and tracker depth cases of the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_corners;

  // TRACKER_DEPTH as the specification gives it
  localparam int TRACKER_ENTRIES = 8;

  function automatic void error(string text);
    cla_tb.error(text);
  endfunction

  function automatic logic [45:0] at(logic [39:0] page, int line);
    return cla_tb.u_software.line_address(page, line);
  endfunction

  function automatic logic [33:0] base_of(logic [39:0] page);
    return cla_tb.u_software.layouts[page].base;
  endfunction

  task automatic touch(logic [39:0] page);
    cla_tb.u_software.send_read(at(page, 0));
    cla_tb.u_host.wait_done();
  endtask

  task automatic wait_axi_idle();
    int waited;
    waited = 0;
    while (cla_tb.u_axi.finished != cla_tb.u_axi.issued && waited < 2000) begin
      @(posedge cla_tb.clk);
      waited++;
    end
    if (waited >= 2000) error("AXI master still busy");
  endtask

  // AXI outputs while a reset is held
  bit     watching = 1'b0;
  string  watch_round = "";
  longint watch_start = 0;
  int     watch_samples = 0;
  int     watch_high = 0;

  function automatic string raised_outputs();
    string names;
    names = "";
    if (cla_tb.axi_awready !== 1'b0) names = {names, " axi_awready"};
    if (cla_tb.axi_wready !== 1'b0) names = {names, " axi_wready"};
    if (cla_tb.axi_arready !== 1'b0) names = {names, " axi_arready"};
    if (cla_tb.axi_bvalid !== 1'b0) names = {names, " axi_bvalid"};
    if (cla_tb.axi_rvalid !== 1'b0) names = {names, " axi_rvalid"};
    if (cla_tb.axi_irq !== 1'b0) names = {names, " axi_irq"};
    return names;
  endfunction

  function automatic void check_outputs(string where);
    string names;
    if (!watching) return;
    watch_samples++;
    names = raised_outputs();
    if (names == "") return;
    watch_high++;
    if (watch_high == 1)
      error($sformatf("power-up reset, %s:%s not low %s %0d clk cycles after the first edge that saw the reset",
                      watch_round, names, where, cla_tb.cycle - watch_start));
  endfunction

  always @(negedge cla_tb.clk) check_outputs("at a falling clk edge");
  always @(posedge cla_tb.axi_aclk) check_outputs("at an axi_aclk edge");

  // Both resets asserted together, as at power-up, while a response waits for a master that does not take it and
  // an interrupt is raised. axi_aclk stops for the hold, so only the clk edges can clear the AXI outputs. Order 0
  // releases both pins together, order 1 rst_n first and order 2 axi_aresetn first.
  task automatic power_up_round(int order, bit read_pending);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    int          waited;

    cla_tb.u_software.configure();
    cla_tb.u_software.push_free(9);
    cla_tb.wait_cycles(4);
    if (cla_tb.axi_irq !== 1'b1) error("axi_irq low after a ninth FREE_PUSH with free_overflow enabled");

    // a response left waiting
    cla_tb.u_axi.hold_responses = 1'b1;
    fork
      if (read_pending) cla_tb.u_axi.read(cla_tb.u_software.REG_ID, value, response, completed);
      else cla_tb.u_axi.write(cla_tb.u_software.REG_IRQ_ENABLE, 32'hF, 4'hF, response, completed);
    join_none
    waited = 0;
    while (!(read_pending ? cla_tb.axi_rvalid : cla_tb.axi_bvalid) && waited < 200) begin
      @(negedge cla_tb.clk);
      waited++;
    end
    if (waited >= 200) error("no AXI response waiting before the power-up reset");
    cla_tb.wait_cycles(3);

    // both resets from one falling edge
    @(negedge cla_tb.clk);
    cla_tb.rst_n = 1'b0;
    cla_tb.axi_aresetn = 1'b0;
    cla_tb.u_memory.epoch++;
    cla_tb.u_host.flush();
    @(posedge cla_tb.clk);
    if (read_pending) watch_round = "read pending";
    else watch_round = "write pending";
    if (order == 0) watch_round = {watch_round, ", released together"};
    else if (order == 1) watch_round = {watch_round, ", rst_n released first"};
    else watch_round = {watch_round, ", axi_aresetn released first"};
    watch_start = cla_tb.cycle;
    watch_samples = 0;
    watch_high = 0;
    watching = 1'b1;
    cla_tb.wait_cycles(40);

    // release, then the first axi_aclk edges after it
    @(negedge cla_tb.clk);
    if (order != 2) cla_tb.rst_n = 1'b1;
    if (order != 1) cla_tb.axi_aresetn = 1'b1;
    if (order != 0) begin
      cla_tb.wait_cycles(10);
      @(negedge cla_tb.clk);
      cla_tb.rst_n = 1'b1;
      cla_tb.axi_aresetn = 1'b1;
    end
    repeat (2) @(posedge cla_tb.axi_aclk);
    @(negedge cla_tb.clk);
    watching = 1'b0;
    if (watch_high > 0)
      error($sformatf("power-up reset, %s: AXI outputs high in %0d of %0d samples", watch_round, watch_high,
                      watch_samples));
    $display("corners: power-up reset, %s, %0d samples of the AXI outputs, %0d with one high", watch_round,
             watch_samples, watch_high);
    cla_tb.u_axi.hold_responses = 1'b0;
    wait_axi_idle();
    if (completed) error($sformatf("power-up reset, %s: the waiting response completed across it", watch_round));
  endtask

  task automatic power_up();
    power_up_round(0, 1'b0);
    power_up_round(1, 1'b1);
    power_up_round(2, 1'b0);
    cla_tb.u_software.configure();
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h0, 32'h0F0F,
                                      "after the power-up resets");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h0, 32'hF, "after the power-up resets");
  endtask

  // Reads of a resident page one a cycle, with one class 0 read among them, must keep the rate of one a cycle.
  task automatic zero_read_throughput();
    logic [39:0] page;
    logic [39:0] other;
    longint      cycles;

    cla_tb.u_memory.ready_percent = 100;
    cla_tb.u_memory.latency_min = 8;
    cla_tb.u_memory.latency_max = 8;
    cla_tb.u_host.gap_percent = 0;
    cla_tb.u_host.ready_percent = 100;
    page = cla_tb.u_software.page_number(32'hC00, 'hB0);
    other = cla_tb.u_software.page_number(32'hC01, 'hB1);
    cla_tb.u_software.install_split(page, 0);
    cla_tb.u_software.install_random(other, 20);
    touch(page);
    cla_tb.u_software.send_write(at(page, 0), 0);
    touch(other);
    cla_tb.u_traffic.wait_memory_quiet();

    // Odd lines are never class 0 in this layout, and line 0 now is.
    cla_tb.u_scoreboard.accept_edges.delete();
    cla_tb.u_scoreboard.record_edges = 1'b1;
    /*verilator unroll_disable*/
    for (int j = 0; j < 81; j++) cla_tb.u_software.send_read(j == 40 ? at(page, 0) : at(page, 2 * (j % 32) + 1));
    cla_tb.u_host.wait_accepted();
    cla_tb.u_scoreboard.record_edges = 1'b0;
    cycles = cla_tb.u_scoreboard.accept_edges[80] - cla_tb.u_scoreboard.accept_edges[0] + 1;
    $display("corners: 81 reads with one class 0 read accepted in %0d cycles", cycles);
    if (cycles != 81)
      error($sformatf("81 reads of a resident page, the 41st of a class 0 line, accepted in %0d cycles, expected 81",
                      cycles));
    cla_tb.u_host.wait_done();
  endtask

  // A RELEASED_POP read whose response an AXI reset of 2 to 5 cycles drops must leave the region queued.
  task automatic released_pop_reset();
    logic [39:0] page;
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    bit          valid;
    int          region;
    int          old_region;
    int          waited;

    cla_tb.u_memory.ready_percent = 100;
    cla_tb.u_memory.latency_min = 5;
    cla_tb.u_memory.latency_max = 20;
    /*verilator unroll_disable*/
    for (int length = 2; length <= 5; length++) begin
      page = cla_tb.u_software.page_number(32'hC10 + length, 'hB2);
      cla_tb.u_software.install_split(page, 2, 0);
      old_region = int'(base_of(page) >> 6);
      cla_tb.u_software.push_free(1);
      touch(page);
      cla_tb.u_software.send_write(at(page, 4), cla_tb.u_software.overflowing_class(at(page, 4)));
      cla_tb.u_host.wait_done();
      cla_tb.u_traffic.wait_memory_quiet();
      cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h0100, 32'h0F0F,
                                        "with one released region");

      // read response left waiting, then the AXI reset
      cla_tb.u_axi.hold_responses = 1'b1;
      fork
        cla_tb.u_axi.read(cla_tb.u_software.REG_RELEASED_POP, value, response, completed);
      join_none
      waited = 0;
      while (!cla_tb.axi_rvalid && waited < 200) begin
        @(negedge cla_tb.clk);
        waited++;
      end
      if (waited >= 200) error("no RELEASED_POP response waiting before the AXI reset");
      cla_tb.assert_axi_reset();
      cla_tb.wait_cycles(length);
      cla_tb.release_axi_reset();
      cla_tb.u_axi.hold_responses = 1'b0;
      wait_axi_idle();

      cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h0100, 32'h0F0F,
                                        $sformatf("after a RELEASED_POP read dropped by a %0d-cycle AXI reset",
                                                  length));
      cla_tb.u_software.pop_released(valid, region);
      if (!valid || region != old_region)
        error($sformatf("RELEASED_POP after one dropped by a %0d-cycle AXI reset gave valid %b region %h, expected %h",
                        length, valid, region, old_region));
      cla_tb.u_software.expect_register(cla_tb.u_software.REG_QUEUE_STATUS, 32'h0, 32'h0F0F, "after the pop");
    end
  endtask

  // reads of one watched page at the west edge, and host reads of its region at the memory port
  bit          counting = 1'b0;
  logic [39:0] watched_page = '0;
  logic [27:0] watched_region = '0;
  int          page_reads = 0;
  int          host_reads = 0;

  always @(posedge cla_tb.clk) begin : read_count
    if (counting && cla_tb.cmp_valid && cla_tb.cmp_ready && !cla_tb.cmp_write
        && cla_tb.cmp_addr[45:6] == watched_page)
      page_reads++;
    if (counting && cla_tb.mem_req_valid && cla_tb.mem_req_ready && !cla_tb.mem_req_write
        && cla_tb.mem_req_id[14:13] == 2'b00 && cla_tb.mem_req_addr[33:6] == watched_region)
      host_reads++;
  end

  // Sixteen reads of a page under a long repack, with a read of another page after every third. The tracker must
  // park as many as it has entries, and only the others replay and go to memory as host reads after the repack.
  task automatic tracker_last_entry();
    logic [39:0] page;
    logic [39:0] other;
    int          earlier;
    int          waited;
    int          parked;

    cla_tb.u_memory.ready_percent = 100;
    cla_tb.u_memory.latency_min = 20;
    cla_tb.u_memory.latency_max = 80;
    page = cla_tb.u_software.page_number(32'hC20, 'hB3);
    other = cla_tb.u_software.page_number(32'hC21, 'hB4);
    cla_tb.u_software.install_split(page, 20);
    cla_tb.u_software.install_random(other, 20);
    touch(page);
    touch(other);
    cla_tb.u_traffic.wait_memory_quiet();

    cla_tb.u_memory.ready_percent = 30;
    watched_page = page;
    watched_region = 28'(base_of(page) >> 6);
    page_reads = 0;
    host_reads = 0;
    counting = 1'b1;
    earlier = cla_tb.u_memory.full_writes_at(base_of(page));
    cla_tb.u_software.send_write(at(page, 40), cla_tb.u_software.overflowing_class(at(page, 40)));
    /*verilator unroll_disable*/
    for (int j = 0; j < 16; j++) begin
      cla_tb.u_software.send_read(at(page, j));
      if (j % 3 == 0) cla_tb.u_software.send_read(at(other, j));
    end
    waited = 0;
    while (cla_tb.u_memory.full_writes_at(base_of(page)) == earlier && waited < 5000) begin
      @(posedge cla_tb.clk);
      waited++;
    end
    if (waited >= 5000) error("the repack of the tracker case never wrote its first new bin");
    if (page_reads <= TRACKER_ENTRIES)
      error($sformatf("%0d reads of the page accepted before the repack's first new bin, too few to fill the tracker",
                      page_reads));
    cla_tb.u_host.wait_done();
    cla_tb.u_traffic.wait_memory_quiet();
    counting = 1'b0;
    cla_tb.u_memory.ready_percent = 100;

    // Reads accepted after the repack go to memory as host reads too, so the parked ones are the rest.
    parked = 16 - host_reads;
    $display("corners: %0d of 16 reads of a page under repack parked, %0d went to memory as host reads", parked,
             host_reads);
    if (parked < TRACKER_ENTRIES)
      error($sformatf("%0d of 16 reads of a page under repack parked (%0d host reads), expected at least %0d",
                      parked, host_reads, TRACKER_ENTRIES));
  endtask

  initial begin : run_corners
    @(cla_tb.start_test);
    if (cla_tb.test_name == "corners") begin
      power_up();
      zero_read_throughput();
      released_pop_reset();
      tracker_last_entry();
      cla_tb.test_done = 1'b1;
    end
  end

endmodule

// Sharjah-CLA top-level testbench
`timescale 1ns/1ps

module cla_tb;

  localparam longint CYCLE_LIMIT = 400000;
  localparam longint STALL_LIMIT = 6000;

  real    period_ns = 1.0;
  string  test_name = "";
  int     seed = 1;
  longint cycle = 0;
  int     errors = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_aresetn = 1'b1;

  // compressor and decompressor
  logic         cmp_valid;
  logic         cmp_ready;
  logic         cmp_write;
  logic [45:0]  cmp_addr;
  logic [3:0]   cmp_class;
  logic [7:0]   cmp_tag;
  logic [511:0] cmp_line;
  logic         dcp_valid;
  logic         dcp_ready;
  logic [3:0]   dcp_class;
  logic [7:0]   dcp_tag;
  logic [511:0] dcp_line;

  // memory side
  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [33:0]  mem_req_addr;
  logic [14:0]  mem_req_id;
  logic [63:0]  mem_req_mask;
  logic [511:0] mem_req_data;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [14:0]  mem_rsp_id;
  logic [511:0] mem_rsp_data;

  // AXI4-Lite
  logic         axi_aclk;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;

  logic [15:0]  scan_out;
  logic         test_mode = 1'b0;

  cla dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .cmp_valid     (cmp_valid),
    .cmp_ready     (cmp_ready),
    .cmp_write     (cmp_write),
    .cmp_addr      (cmp_addr),
    .cmp_class     (cmp_class),
    .cmp_tag       (cmp_tag),
    .cmp_line      (cmp_line),
    .dcp_valid     (dcp_valid),
    .dcp_ready     (dcp_ready),
    .dcp_class     (dcp_class),
    .dcp_tag       (dcp_tag),
    .dcp_line      (dcp_line),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_id    (mem_req_id),
    .mem_req_mask  (mem_req_mask),
    .mem_req_data  (mem_req_data),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_data  (mem_rsp_data),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_irq       (axi_irq)
  );

  cla_tb_stimulus u_host (
    .clk (clk), .rst_n (rst_n),
    .cmp_valid (cmp_valid), .cmp_ready (cmp_ready), .cmp_write (cmp_write), .cmp_addr (cmp_addr),
    .cmp_class (cmp_class), .cmp_tag (cmp_tag), .cmp_line (cmp_line),
    .dcp_valid (dcp_valid), .dcp_ready (dcp_ready), .dcp_tag (dcp_tag)
  );

  cla_tb_scoreboard u_scoreboard (
    .clk (clk), .rst_n (rst_n),
    .cmp_valid (cmp_valid), .cmp_ready (cmp_ready), .cmp_write (cmp_write), .cmp_addr (cmp_addr),
    .cmp_class (cmp_class), .cmp_tag (cmp_tag), .cmp_line (cmp_line),
    .dcp_valid (dcp_valid), .dcp_ready (dcp_ready), .dcp_class (dcp_class), .dcp_tag (dcp_tag),
    .dcp_line (dcp_line)
  );

  cla_tb_memory u_memory (
    .clk (clk), .rst_n (rst_n),
    .mem_req_valid (mem_req_valid), .mem_req_ready (mem_req_ready), .mem_req_write (mem_req_write),
    .mem_req_addr (mem_req_addr), .mem_req_id (mem_req_id), .mem_req_mask (mem_req_mask),
    .mem_req_data (mem_req_data),
    .mem_rsp_valid (mem_rsp_valid), .mem_rsp_ready (mem_rsp_ready), .mem_rsp_id (mem_rsp_id),
    .mem_rsp_data (mem_rsp_data)
  );

  cla_tb_axi u_axi (
    .axi_aclk (axi_aclk), .rst_n (rst_n), .axi_aresetn (axi_aresetn),
    .axi_awvalid (axi_awvalid), .axi_awready (axi_awready), .axi_awaddr (axi_awaddr),
    .axi_wvalid (axi_wvalid), .axi_wready (axi_wready), .axi_wdata (axi_wdata), .axi_wstrb (axi_wstrb),
    .axi_bvalid (axi_bvalid), .axi_bready (axi_bready), .axi_bresp (axi_bresp),
    .axi_arvalid (axi_arvalid), .axi_arready (axi_arready), .axi_araddr (axi_araddr),
    .axi_rvalid (axi_rvalid), .axi_rready (axi_rready), .axi_rdata (axi_rdata), .axi_rresp (axi_rresp),
    .axi_irq (axi_irq)
  );

  cla_tb_software u_software ();
  cla_tb_traffic  u_traffic ();
  cla_tb_resets   u_resets ();
  cla_tb_repack   u_repack ();
  cla_tb_directed u_directed ();
  cla_tb_corners  u_corners ();

  // Every test runs in a process of its own in its module, started by this event, which keeps the compiled
  // processes small. For the same reason the bench's loops carry Verilator's unroll_disable: unrolled and inlined at
  // every call, the bench took over half an hour to compile.
  event start_test;
  bit   test_done = 1'b0;

  // clock from +period_ns
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Number of the clk edge at the current time, the value that cycle holds while that edge's processes run. It
  // serves processes on axi_aclk, which rises in a later delta of the same time step than clk.
  function automatic longint clock_edge();
    return longint'($rtoi($realtime / period_ns));
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_scoreboard.errors + u_memory.errors + u_axi.errors + u_host.errors + u_software.errors;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Resets change between edges, so that no edge sees them change. At power-up they fall before the first clk
  // edge, because the synchronizers only act on a falling edge and would otherwise pass on their start state.
  task automatic power_up();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    axi_aresetn = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);
  endtask

  task automatic assert_core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    u_memory.epoch++;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic assert_axi_reset();
    @(negedge clk);
    axi_aresetn = 1'b0;
  endtask

  task automatic release_axi_reset();
    @(negedge clk);
    axi_aresetn = 1'b1;
  endtask

  // port trace between +trace_from and +trace_to cycles
  longint trace_from = -1;
  longint trace_to = -1;
  initial begin
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = trace_from + 200;
  end

  always @(posedge clk) begin : port_trace
    if (trace_from >= 0 && cycle >= trace_from && cycle <= trace_to)
      $display("trace %0d: rst %b cmp %b%b w%b %h c%0d t%h | dcp %b%b c%0d t%h | req %b%b w%b %h id %h m %h | rsp %b%b id %h",
               cycle, rst_n, cmp_valid, cmp_ready, cmp_write, cmp_addr, cmp_class, cmp_tag, dcp_valid, dcp_ready,
               dcp_class, dcp_tag, mem_req_valid, mem_req_ready, mem_req_write, mem_req_addr, mem_req_id, mem_req_mask,
               mem_rsp_valid, mem_rsp_ready, mem_rsp_id);
  end

  // axi_aclk is low while both resets are asserted and otherwise toggles at every clk edge. It is sampled at the
  // falling clk edge. The divider flop takes its reset at the second rising edge of power-up (synchronizer, then
  // divider), and restarts two to three edges after power-up ends, so those edges are not judged.
  int   both_reset_edges = 0;
  int   running_edges = 0;
  logic previous_aclk = 1'b0;

  always @(posedge clk) begin : reset_edges
    both_reset_edges = (!rst_n && !axi_aresetn) ? both_reset_edges + 1 : 0;
    running_edges = ((!rst_n && !axi_aresetn) || test_mode) ? 0 : running_edges + 1;
  end

  always @(negedge clk) begin : aclk_check
    if (test_mode) begin
      if (axi_aclk !== 1'b0) error("axi_aclk is not clk while test_mode is set (high at a falling clk edge)");
    end else if (both_reset_edges >= 3) begin
      if (axi_aclk !== 1'b0) error($sformatf("axi_aclk is %b while both resets are asserted", axi_aclk));
    end else if (running_edges >= 4) begin
      if ($isunknown(axi_aclk) || axi_aclk === previous_aclk)
        error($sformatf("axi_aclk is %b for a second clk cycle (rst_n %b, axi_aresetn %b)", axi_aclk, rst_n,
                        axi_aresetn));
    end
    previous_aclk = axi_aclk;
  end

  // watchdog
  longint last_progress = 0;
  always @(posedge clk) begin : watchdog
    if ((cmp_valid && cmp_ready) || (dcp_valid && dcp_ready) || (mem_req_valid && mem_req_ready)
        || (mem_rsp_valid && mem_rsp_ready) || u_host.idle() && u_host.tags_in_use() == 0)
      last_progress = cycle;
    if (cycle - last_progress > STALL_LIMIT) begin
      error($sformatf("no transfer on any port for %0d cycles with %0d requests queued and %0d reads outstanding",
                      STALL_LIMIT, u_host.pending.size() + int'(u_host.presenting), u_host.tags_in_use()));
      u_scoreboard.list_outstanding();
      finish();
    end
    if (cycle > CYCLE_LIMIT) begin
      error($sformatf("test %s did not finish within %0d cycles", test_name, CYCLE_LIMIT));
      finish();
    end
  end

  function automatic void finish();
    int total;
    total = total_errors();
    $display("FIGURE cycles %0d", cycle);
    $display("summary: test %s seed %0d, %0d writes, %0d reads, %0d returns, %0d memory requests, %0d errors",
             test_name, seed, u_scoreboard.writes, u_scoreboard.reads, u_scoreboard.returns, u_memory.requests, total);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", total, test_name);
    $finish;
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    u_host.set_seed(seed);
    u_memory.set_seed(seed);
    u_axi.set_seed(seed);
    u_software.set_seed(seed);
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    power_up();
    if (!(test_name inside {"workload", "random", "reset_core", "reset_axi", "repack", "miss", "fill", "review", "axi",
                          "corners"}))
      error($sformatf("unknown test %s", test_name));
    else begin
      -> start_test;
      while (!test_done) @(posedge clk);
    end

    // every read returns exactly once, and every predicted memory write arrives
    u_host.wait_done();
    wait_cycles(50);
    begin
      int waited;
      waited = 0;
      while (u_software.model_pending() != 0 && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
    end
    u_software.model_report();

    // A core reset loses the repacks and misses in flight, which the models do not follow, so that run is left out.
    if (test_name != "reset_core") u_software.check_counters();
    if (u_scoreboard.outstanding_reads() != 0) u_scoreboard.list_outstanding();
    if (u_memory.pending_reads != 0 && u_memory.stale_pending == 0)
      error($sformatf("%0d memory responses never taken", u_memory.pending_reads));
    finish();
  end

endmodule

// Workload and random traffic runs of the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_traffic;

  localparam int RUN_LINES = 16;
  localparam int WORKLOAD_PAGES = 8;

  logic [39:0] pages [$];

  function automatic void error(string text);
    cla_tb.error(text);
  endfunction

  function automatic void set_memory(int ready_percent, int latency_min, int latency_max);
    cla_tb.u_memory.ready_percent = ready_percent;
    cla_tb.u_memory.latency_min = latency_min;
    cla_tb.u_memory.latency_max = latency_max;
  endfunction

  function automatic void set_host(int gap_percent, int ready_percent);
    cla_tb.u_host.gap_percent = gap_percent;
    cla_tb.u_host.ready_percent = ready_percent;
  endfunction

  task automatic wait_memory_quiet(int timeout = 20000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 20) begin
      @(posedge cla_tb.clk);
      quiet = (cla_tb.mem_req_valid || cla_tb.u_memory.pending_reads != 0) ? 0 : quiet + 1;
      waited++;
      if (waited > timeout) begin
        error("memory side not quiet");
        return;
      end
    end
  endtask

  // Latency without contention: one write and one read to a resident page that has not been repacked, on an idle
  // block with both neighbours ready. Edges come from the monitors, which sample as the block's flops do.
  // waits until the memory has taken the given number of requests, or the scoreboard has seen that many returns
  task automatic wait_for(bit returns, longint target, string what);
    int waited;
    waited = 0;
    while ((returns ? cla_tb.u_scoreboard.returns : cla_tb.u_memory.requests) < target && waited < 300) begin
      @(posedge cla_tb.clk);
      waited++;
    end
    if (waited >= 300) error($sformatf("latency probe: no %s", what));
  endtask

  task automatic probe_latency(logic [39:0] page);
    logic [45:0]  addr;
    logic [511:0] line;
    logic [63:0]  mask;
    longint       requests;
    longint       returns;
    int           line_class;
    int           write_cycle;
    int           read_cycle;
    int           return_cycle;
    int           zero_cycle;

    cla_tb.u_host.wait_done();
    wait_memory_quiet();
    set_memory(100, 8, 8);
    set_host(0, 100);

    // write: its request must carry the line at its offset, at the bin of the set-up layout
    addr = cla_tb.u_software.line_address(page, 6);
    line_class = cla_tb.u_software.fitting_class(addr, 1);
    line = {8{64'hA5A5_0000_0000_0000 | 64'(cla_tb.cycle)}};
    requests = cla_tb.u_memory.requests;
    cla_tb.u_software.send_line(addr, line_class, line);
    wait_for(1'b0, requests + 1, "memory request for the write");
    write_cycle = int'(cla_tb.u_memory.last_request_edge - cla_tb.u_scoreboard.last_accept_edge - 1);
    mask = (line_class == 8) ? '1 : ((64'd1 << (8 * line_class)) - 64'd1);
    if (!cla_tb.u_memory.last_request_write || cla_tb.u_memory.last_request_addr != cla_tb.u_software.bin_address(page, 6)
        || cla_tb.u_memory.last_request_mask != mask
        || (cla_tb.u_memory.last_request_data & mask_bits(mask)) != (cla_tb.u_software.place_line('0, line, line_class, 1'b0)
                                                                      & mask_bits(mask)))
      error($sformatf("write of class %0d to page %h line 6 went out as write %b address %h mask %h, expected %h and %h",
                      line_class, page, cla_tb.u_memory.last_request_write, cla_tb.u_memory.last_request_addr,
                      cla_tb.u_memory.last_request_mask, cla_tb.u_software.bin_address(page, 6), mask));
    if (write_cycle != 5) error($sformatf("write hit reached mem_req_valid in cycle %0d, expected 5", write_cycle));
    cla_tb.u_host.wait_done();
    wait_memory_quiet();

    // read of a nonzero line of the same page
    addr = cla_tb.u_software.line_address(page, 9);
    if (cla_tb.u_scoreboard.class_of(addr) == 0) begin
      cla_tb.u_software.send_write(addr, cla_tb.u_software.fitting_class(addr, 1));
      cla_tb.u_host.wait_done();
      wait_memory_quiet();
    end
    requests = cla_tb.u_memory.requests;
    returns = cla_tb.u_scoreboard.returns;
    cla_tb.u_software.send_read(addr);
    wait_for(1'b1, returns + 1, "return of the read");
    if (cla_tb.u_memory.requests != requests + 1 || cla_tb.u_memory.last_request_write
        || cla_tb.u_memory.last_request_addr != cla_tb.u_software.bin_address(page, 9))
      error($sformatf("read of page %h line 9 went out as %0d requests, last to %h, expected one read of %h", page,
                      cla_tb.u_memory.requests - requests, cla_tb.u_memory.last_request_addr,
                      cla_tb.u_software.bin_address(page, 9)));
    read_cycle = int'(cla_tb.u_memory.last_request_edge - cla_tb.u_scoreboard.last_accept_edge - 1);
    return_cycle = int'(cla_tb.u_scoreboard.last_return_edge - cla_tb.u_memory.last_response_edge - 1);
    if (read_cycle != 5) error($sformatf("read hit reached mem_req_valid in cycle %0d, expected 5", read_cycle));
    if (return_cycle != 2) error($sformatf("memory response reached dcp_valid in cycle %0d, expected 2", return_cycle));
    cla_tb.u_host.wait_done();

    // class 0 read, answered without memory
    addr = cla_tb.u_software.line_address(page, 12);
    cla_tb.u_software.send_write(addr, 0);
    cla_tb.u_host.wait_done();
    cla_tb.wait_cycles(8);
    requests = cla_tb.u_memory.requests;
    returns = cla_tb.u_scoreboard.returns;
    cla_tb.u_software.send_read(addr);
    wait_for(1'b1, returns + 1, "return of the class 0 read");
    zero_cycle = int'(cla_tb.u_scoreboard.last_return_edge - cla_tb.u_scoreboard.last_accept_edge - 1);
    if (cla_tb.u_memory.requests != requests) error("class 0 read went to memory");
    if (zero_cycle != 6) error($sformatf("class 0 read reached dcp_valid in cycle %0d, expected 6", zero_cycle));
    cla_tb.u_host.wait_done();
    $display("FIGURE hit_write_cycle %0d", write_cycle);
    $display("FIGURE hit_read_cycle %0d", read_cycle);
    $display("FIGURE return_cycle %0d", return_cycle);
    $display("FIGURE zero_read_cycle %0d", zero_cycle);
  endtask

  function automatic logic [511:0] mask_bits(logic [63:0] mask);
    logic [511:0] bits;
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++) bits[8 * b +: 8] = {8{mask[b]}};
    return bits;
  endfunction

  task automatic workload();
    longint window_start;
    longint window_end;
    longint lines;
    longint rate;
    int     first;
    int     last;

    cla_tb.u_software.configure();
    set_memory(100, 20, 40);
    set_host(0, 100);

    // eight resident pages in eight sets
    pages.delete();
    /*verilator unroll_disable*/
    for (int p = 0; p < WORKLOAD_PAGES; p++) begin
      logic [39:0] page;
      page = cla_tb.u_software.page_number(32'h100 + p, 'h10 + p);
      cla_tb.u_software.install_random(page, 25);
      pages.push_back(page);
    end
    foreach (pages[p]) cla_tb.u_software.send_read(cla_tb.u_software.line_address(pages[p], 0));
    cla_tb.u_host.wait_done();
    probe_latency(pages[0]);

    // steady state: runs of 16 writes, one page after another
    cla_tb.u_scoreboard.accept_edges.delete();
    cla_tb.u_scoreboard.record_edges = 1'b1;
    /*verilator unroll_disable*/
    for (int r = 0; r < 96; r++) begin
      logic [39:0] page;
      page = pages[r % WORKLOAD_PAGES];
      /*verilator unroll_disable*/
      for (int k = 0; k < RUN_LINES; k++) begin
        logic [45:0] addr;
        addr = cla_tb.u_software.line_address(page, RUN_LINES * ((r / WORKLOAD_PAGES) % 4) + k);
        cla_tb.u_software.send_write(addr, cla_tb.u_software.fitting_class(addr));
      end
    end
    cla_tb.u_host.wait_accepted();
    cla_tb.u_scoreboard.record_edges = 1'b0;
    first = 8 * RUN_LINES;
    last = 88 * RUN_LINES;
    window_start = cla_tb.u_scoreboard.accept_edges[first];
    window_end = cla_tb.u_scoreboard.accept_edges[last];
    lines = last - first;
    rate = lines * 1000 / (window_end - window_start);
    $display("workload: %0d lines in %0d cycles from cycle %0d", lines, window_end - window_start, window_start);
    $display("FIGURE lines_per_kcycle %0d", rate);
    if (window_end - window_start != 17 * (last - first) / RUN_LINES)
      error($sformatf("workload took %0d cycles for %0d runs of %0d writes, expected %0d", window_end - window_start,
                      (last - first) / RUN_LINES, RUN_LINES, 17 * (last - first) / RUN_LINES));

    // the request queue is full by now, so every run and its run end take exactly 17 cycles at the west edge
    /*verilator unroll_disable*/
    for (int r = first / RUN_LINES; r < last / RUN_LINES; r++) begin
      longint run_cycles;
      run_cycles = cla_tb.u_scoreboard.accept_edges[RUN_LINES * (r + 1)] - cla_tb.u_scoreboard.accept_edges[RUN_LINES * r];
      if (run_cycles != RUN_LINES + 1) begin
        error($sformatf("workload run %0d took %0d cycles, expected %0d", r, run_cycles, RUN_LINES + 1));
        break;
      end
    end

    // read everything back, interleaved with more writes
    cla_tb.u_host.wait_done();
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      foreach (pages[p]) begin
        logic [45:0] addr;
        addr = cla_tb.u_software.line_address(pages[p], k);
        cla_tb.u_software.send_read(addr);
        if (k % 4 == 0) cla_tb.u_software.send_write(addr ^ 46'd2, cla_tb.u_software.fitting_class(addr ^ 46'd2));
      end
    end
    cla_tb.u_host.wait_done();

    miss_stream();
  endtask

  // one write to each of 48 absent pages in the workload's sets, so every victim is dirty
  task automatic miss_stream();
    logic [39:0] missing [$];
    longint window;
    longint rate;
    /*verilator unroll_disable*/
    for (int k = 0; k < 48; k++) begin
      logic [39:0] page;
      page = cla_tb.u_software.page_number(32'h200 + k / WORKLOAD_PAGES, 'h10 + k % WORKLOAD_PAGES);
      cla_tb.u_software.install_random(page, 25);
      missing.push_back(page);
    end
    cla_tb.u_host.wait_done();
    wait_memory_quiet();
    set_memory(100, 20, 40);
    cla_tb.u_scoreboard.accept_edges.delete();
    cla_tb.u_scoreboard.record_edges = 1'b1;
    foreach (missing[k]) begin
      logic [45:0] addr;
      addr = cla_tb.u_software.line_address(missing[k], 3 * k % 64);
      cla_tb.u_software.send_write(addr, cla_tb.u_software.fitting_class(addr));
    end
    cla_tb.u_host.wait_accepted();
    cla_tb.u_scoreboard.record_edges = 1'b0;
    window = cla_tb.u_scoreboard.accept_edges[47] - cla_tb.u_scoreboard.accept_edges[0];
    rate = 47 * 1000 / window;
    $display("miss stream: 47 lines in %0d cycles", window);
    $display("FIGURE miss_lines_per_kcycle %0d", rate);

    // the evicted pages come back from their written-back records
    foreach (missing[k]) cla_tb.u_software.send_read(cla_tb.u_software.line_address(missing[k], 3 * k % 64));
    foreach (pages[p]) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 64; j += 7) cla_tb.u_software.send_read(cla_tb.u_software.line_address(pages[p], j));
    end
    cla_tb.u_host.wait_done();
    if (cla_tb.u_memory.meta_writes == 0) error("the miss stream wrote back no dirty record");
  endtask

  // Random traffic with back-pressure from both sides. Half the pages share one set, so misses evict dirty pages,
  // and a third of the pages have no spare bin, so that splits relocate them.
  task automatic random_traffic();
    int phases [4][5] = '{'{80, 80, 20, 2, 30}, '{30, 90, 0, 10, 80}, '{90, 25, 50, 1, 20}, '{60, 60, 10, 1, 150}};
    logic [31:0] value;
    int          page_count;
    int          hot_lines;
    int          requests;

    if (!$value$plusargs("pages=%d", page_count)) page_count = 12;
    if (!$value$plusargs("hot_lines=%d", hot_lines)) hot_lines = 8;
    if (!$value$plusargs("requests=%d", requests)) requests = 1000;
    $display("random: %0d pages, %0d hot lines, %0d requests a phase", page_count, hot_lines, requests);

    cla_tb.u_software.configure();
    cla_tb.u_software.push_free(4);
    cla_tb.u_software.service_enable = 1'b1;
    fork
      cla_tb.u_software.service();
    join_none

    pages.delete();
    /*verilator unroll_disable*/
    for (int k = 0; k < page_count; k++) begin
      logic [39:0] page;
      page = cla_tb.u_software.page_number(32'h300 + k, k < page_count / 2 ? 'h40 : 'h40 + k);
      if (k % 4 == 3) cla_tb.u_software.install_fresh(page, 32);
      else cla_tb.u_software.install_random(page, 20, k % 3 == 0 ? 0 : 64);
      pages.push_back(page);
    end

    foreach (phases[phase]) begin
      set_memory(phases[phase][0], phases[phase][3], phases[phase][4]);
      set_host(phases[phase][2], phases[phase][1]);
      /*verilator unroll_disable*/
      for (int n = 0; n < requests; n++) begin
        logic [45:0] addr;
        int pick;
        int line;
        line = cla_tb.u_software.random_below(4) == 0 ? cla_tb.u_software.random_below(64)
                                                        : cla_tb.u_software.random_below(hot_lines);
        addr = cla_tb.u_software.line_address(pages[cla_tb.u_software.random_below(page_count)], line);
        pick = cla_tb.u_software.random_below(100);
        if (pick < 50) cla_tb.u_software.send_read(addr);
        else if (pick < 53) cla_tb.u_software.send_write(addr, 9 + cla_tb.u_software.random_below(7));
        else if (pick < 80) cla_tb.u_software.send_write(addr, cla_tb.u_software.fitting_class(addr));
        else cla_tb.u_software.send_write(addr, cla_tb.u_software.random_below(9));
        // keep the queue short, so that the phase's settings meet the traffic they are meant for
        while (cla_tb.u_host.pending.size() > 16) @(posedge cla_tb.clk);
      end
    end

    // every line once more
    set_memory(100, 1, 20);
    set_host(0, 100);
    cla_tb.u_host.wait_done();
    foreach (pages[p]) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 64; j++) cla_tb.u_software.send_read(cla_tb.u_software.line_address(pages[p], j));
    end
    cla_tb.u_host.wait_done();
    cla_tb.u_software.stop_service();
    cla_tb.wait_cycles(20);

    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_WRITES, "after the traffic");
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_READS, "after the traffic");
    cla_tb.u_software.check_event_counter(cla_tb.u_software.REG_CLASS_ERRORS, "after the traffic");
    cla_tb.u_software.expect_register(cla_tb.u_software.REG_IRQ_STATUS, 32'h1, 32'h1, "class_error bit");
    cla_tb.u_software.read_register(cla_tb.u_software.REG_REPACKS, value);
    $display("random: %0d repacks", value);
    $display("FIGURE repacks %0d", value);
    cla_tb.u_software.read_register(cla_tb.u_software.REG_RELOCATIONS, value);
    $display("random: %0d relocations", value);
    cla_tb.u_software.read_register(cla_tb.u_software.REG_MISSES, value);
    $display("random: %0d misses", value);
    if (!cla_tb.axi_irq) error("axi_irq low with class_error status set and enabled");
  endtask

  initial begin : run_workload
    @(cla_tb.start_test);
    if (cla_tb.test_name == "workload") begin
      workload();
      cla_tb.test_done = 1'b1;
    end
  end

  initial begin : run_random_traffic
    @(cla_tb.start_test);
    if (cla_tb.test_name == "random") begin
      random_traffic();
      cla_tb.test_done = 1'b1;
    end
  end

endmodule

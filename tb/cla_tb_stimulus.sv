// Compressor driver and decompressor sink for the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_stimulus (
  input  logic         clk,
  input  logic         rst_n,

  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic         cmp_write,
  output logic [45:0]  cmp_addr,
  output logic [3:0]   cmp_class,
  output logic [7:0]   cmp_tag,
  output logic [511:0] cmp_line,

  input  logic         dcp_valid,
  output logic         dcp_ready,
  input  logic [7:0]   dcp_tag
);

  typedef struct packed {
    logic         write;
    logic         has_line;
    logic [45:0]  addr;
    logic [3:0]   line_class;
    logic [511:0] line;
  } request_t;

  request_t pending [$];

  // settings written by the test
  int gap_percent = 0;
  int ready_percent = 100;

  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  bit      tag_busy [256];
  bit      tag_stale [256];
  int      next_tag = 0;
  bit      presenting = 1'b0;
  request_t current = '0;
  longint  accepted = 0;
  longint  cycle = 0;
  int      errors = 0;
  int      quiet_after_reset = 0;
  int      reads_in_flight = 0;

  initial begin
    cmp_valid = 1'b0;
    cmp_write = 1'b0;
    cmp_addr = '0;
    cmp_class = '0;
    cmp_tag = '0;
    cmp_line = '0;
    dcp_ready = 1'b0;
    /*verilator unroll_disable*/
    for (int t = 0; t < 256; t++) begin
      tag_busy[t] = 1'b0;
      tag_stale[t] = 1'b0;
    end
  end

  function automatic void set_seed(int seed);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) line[64 * k +: 64] = next_random();
    return line;
  endfunction

  function automatic int free_tag();
    /*verilator unroll_disable*/
    for (int k = 0; k < 256; k++) begin
      int t;
      t = (next_tag + k) % 256;
      if (!tag_busy[t] && !tag_stale[t]) return t;
    end
    return -1;
  endfunction

  function automatic int tags_in_use();
    return reads_in_flight;
  endfunction

  // requests, queued in order
  function automatic void write_line(logic [45:0] addr, int line_class, logic [511:0] line);
    request_t request;
    request.write = 1'b1;
    request.has_line = 1'b1;
    request.addr = addr;
    request.line_class = 4'(line_class);
    request.line = line;
    pending.push_back(request);
  endfunction

  // The random line is drawn when the request is presented, which keeps the code at each call small.
  function automatic void write(logic [45:0] addr, int line_class);
    request_t request;
    request = '0;
    request.write = 1'b1;
    request.addr = addr;
    request.line_class = 4'(line_class);
    pending.push_back(request);
  endfunction

  function automatic void read(logic [45:0] addr);
    request_t request;
    request = '0;
    request.addr = addr;
    request.line_class = 4'hF;
    pending.push_back(request);
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !presenting;
  endfunction

  // drops the requests not yet presented; a presented one stays valid until it is taken
  function automatic void flush();
    pending.delete();
  endfunction

  task automatic wait_accepted(int timeout = 20000);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        errors++;
        $display("ERROR cycle %0d compressor: %0d requests not accepted after %0d cycles (cmp_ready %b)",
                 cycle, pending.size() + int'(presenting), timeout, cmp_ready);
        pending.delete();
        return;
      end
    end
  endtask

  task automatic wait_done(int timeout = 20000);
    int waited;
    wait_accepted(timeout);
    waited = 0;
    while (tags_in_use() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        errors++;
        $display("ERROR cycle %0d compressor: %0d reads not returned after %0d cycles", cycle, tags_in_use(), timeout);
        cla_tb.u_scoreboard.list_outstanding();
        /*verilator unroll_disable*/
        for (int t = 0; t < 256; t++) tag_busy[t] = 1'b0;
        reads_in_flight = 0;
        return;
      end
    end
  endtask

  always @(posedge clk) begin : drive
    // transfer of the presented request
    if (presenting && cmp_ready) begin
      presenting = 1'b0;
      accepted++;
      if (!current.write) begin
        tag_busy[int'(cmp_tag)] = 1'b1;
        reads_in_flight++;
      end
    end

    // Reads lost in a core reset keep their tags aside until every old response has drained, so that a late return
    // of one of them can never match a new read.
    if (!rst_n) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < 256; t++) begin
        if (tag_busy[t]) tag_stale[t] = 1'b1;
        tag_busy[t] = 1'b0;
      end
      reads_in_flight = 0;
      quiet_after_reset = 0;
    end else if (cla_tb.u_memory.stale_pending == 0) begin
      if (quiet_after_reset < 200) quiet_after_reset++;
      if (quiet_after_reset == 200) begin
        /*verilator unroll_disable*/
        for (int t = 0; t < 256; t++) tag_stale[t] = 1'b0;
      end
    end else begin
      quiet_after_reset = 0;
    end

    // returns
    if (dcp_valid && dcp_ready && tag_busy[int'(dcp_tag)]) begin
      tag_busy[int'(dcp_tag)] = 1'b0;
      reads_in_flight--;
    end

    // next request
    if (!presenting && pending.size() > 0 && random_below(100) >= gap_percent) begin
      int tag;
      tag = pending[0].write ? random_below(256) : free_tag();
      if (tag >= 0) begin
        current = pending.pop_front();
        if (!current.has_line) current.line = random_line();
        if (!current.write) current.line_class = 4'(next_random());
        presenting = 1'b1;
        if (!current.write) next_tag = (tag + 1) % 256;
        cmp_write <= current.write;
        cmp_addr <= current.addr;
        cmp_class <= current.line_class;
        cmp_tag <= 8'(tag);
        cmp_line <= current.line;
      end
    end
    cmp_valid <= presenting;

    dcp_ready <= random_below(100) < ready_percent;
    cycle <= cycle + 1;
  end

endmodule

// Line scoreboard and stream checks for the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_scoreboard (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmp_valid,
  input  logic         cmp_ready,
  input  logic         cmp_write,
  input  logic [45:0]  cmp_addr,
  input  logic [3:0]   cmp_class,
  input  logic [7:0]   cmp_tag,
  input  logic [511:0] cmp_line,

  input  logic         dcp_valid,
  input  logic         dcp_ready,
  input  logic [3:0]   dcp_class,
  input  logic [7:0]   dcp_tag,
  input  logic [511:0] dcp_line
);

  localparam longint SWEEP_CYCLES = 256;

  typedef struct packed {
    logic [3:0]   line_class;
    logic [511:0] data;
  } line_t;

  typedef struct packed {
    logic [45:0]  addr;
    logic [3:0]   line_class;
    logic [511:0] data;
    logic [63:0]  accepted;
  } read_t;

  // youngest accepted write of every known line
  line_t  lines [logic [45:0]];
  read_t  outstanding [int];

  // counts since the last core reset, as the block's counters should see them
  longint writes = 0;
  longint reads = 0;
  longint class_errors = 0;
  longint returns = 0;

  // acceptance cycle of every counted event, oldest first
  longint write_cycles [$];
  longint read_cycles [$];
  longint class_error_cycles [$];

  // acceptance record for throughput and latency figures
  bit      record_edges = 1'b0;
  longint  accept_edges [$];
  longint  last_accept_edge = -1;
  longint  last_return_edge = -1;
  int      last_return_tag = -1;

  longint  cycle = 0;
  int      errors = 0;
  longint  reset_end_edge = -1;
  bit      reset_previous = 1'b1;
  bit      dcp_held = 1'b0;
  logic [3:0]   held_class = '0;
  logic [7:0]   held_tag = '0;
  logic [511:0] held_line = '0;

  function automatic void error(string text);
    errors++;
    if (errors <= 30) $display("ERROR cycle %0d scoreboard: %s", cycle, text);
  endfunction

  function automatic logic [511:0] keep_granules(logic [511:0] data, int line_class);
    logic [511:0] kept;
    kept = '0;
    /*verilator unroll_disable*/
    for (int g = 0; g < 8; g++) begin
      if (g < line_class) kept[64 * g +: 64] = data[64 * g +: 64];
    end
    return kept;
  endfunction

  function automatic string where(logic [45:0] addr);
    return $sformatf("page %h line %0d", addr[45:6], addr[5:0]);
  endfunction

  // expectations set by page set-up, a resync or a test
  function automatic void preload(logic [45:0] addr, int line_class, logic [511:0] data);
    line_t entry;
    entry.line_class = 4'(line_class);
    entry.data = keep_granules(data, line_class);
    lines[addr] = entry;
  endfunction

  function automatic bit known(logic [45:0] addr);
    return lines.exists(addr);
  endfunction

  function automatic int class_of(logic [45:0] addr);
    if (!lines.exists(addr)) return 0;
    return int'(lines[addr].line_class);
  endfunction

  function automatic int outstanding_reads();
    return outstanding.num();
  endfunction

  // events in the log accepted at an edge before the given one
  function automatic longint accepted_before(ref longint accepted [$], input longint edge_cycle);
    int low;
    int high;
    low = 0;
    high = accepted.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (accepted[middle] < edge_cycle) low = middle + 1;
      else high = middle;
    end
    return longint'(low);
  endfunction

  function automatic longint writes_before(longint edge_cycle);
    return accepted_before(write_cycles, edge_cycle);
  endfunction

  function automatic longint reads_before(longint edge_cycle);
    return accepted_before(read_cycles, edge_cycle);
  endfunction

  function automatic longint class_errors_before(longint edge_cycle);
    return accepted_before(class_error_cycles, edge_cycle);
  endfunction

  function automatic void list_outstanding();
    int shown;
    shown = 0;
    foreach (outstanding[tag]) begin
      if (shown < 8)
        error($sformatf("read of %s with tag %h accepted at cycle %0d never returned",
                        where(outstanding[tag].addr), tag, outstanding[tag].accepted));
      shown++;
    end
  endfunction

  function automatic void compare(read_t expected, int tag);
    if (dcp_class !== expected.line_class) begin
      error($sformatf("read of %s (tag %h, accepted at cycle %0d) returned class %0d, expected %0d",
                      where(expected.addr), tag, expected.accepted, dcp_class, expected.line_class));
      return;
    end
    /*verilator unroll_disable*/
    for (int g = 0; g < 8; g++) begin
      if (dcp_line[64 * g +: 64] !== expected.data[64 * g +: 64]) begin
        error($sformatf("read of %s (tag %h, class %0d, accepted at cycle %0d): granule %0d is %h, expected %h",
                        where(expected.addr), tag, expected.line_class, expected.accepted, g,
                        dcp_line[64 * g +: 64], expected.data[64 * g +: 64]));
        return;
      end
    end
  endfunction

  always @(posedge clk) begin : observe
    bit in_reset;
    in_reset = !rst_n && !reset_previous;

    // reset state
    if (rst_n && !reset_previous) reset_end_edge = cycle;
    if (!rst_n) begin
      cla_tb.u_software.model_reset();
      outstanding.delete();
      writes = 0;
      reads = 0;
      class_errors = 0;
      write_cycles.delete();
      read_cycles.delete();
      class_error_cycles.delete();
    end
    if (in_reset && cmp_ready) error("cmp_ready high during core reset");
    if (in_reset && dcp_valid) error("dcp_valid high during core reset");
    if (rst_n && reset_previous && $isunknown({cmp_ready, dcp_valid})) error("cmp_ready or dcp_valid unknown");

    // compressor side
    if (cmp_valid && cmp_ready && rst_n) begin
      if (reset_end_edge >= 0 && cycle - reset_end_edge < SWEEP_CYCLES)
        error($sformatf("request accepted %0d cycles after the core reset ended, before the tag sweep",
                        cycle - reset_end_edge));
      if (cla_tb.u_memory.stale_pending != 0)
        error($sformatf("request accepted while %0d responses to reads from before the core reset are outstanding",
                        cla_tb.u_memory.stale_pending));
      last_accept_edge = cycle;
      if (record_edges) accept_edges.push_back(cycle);
      if (cmp_write) begin
        if (cmp_class > 4'd8) begin
          class_errors++;
          class_error_cycles.push_back(cycle);
        end else begin
          line_t entry;
          entry.line_class = cmp_class;
          entry.data = keep_granules(cmp_line, int'(cmp_class));
          lines[cmp_addr] = entry;
          writes++;
          write_cycles.push_back(cycle);
          cla_tb.u_software.model_write(cmp_addr, int'(cmp_class), cmp_line);
        end
      end else begin
        read_t entry;
        if (outstanding.exists(int'(cmp_tag)))
          error($sformatf("bench reused tag %h while a read with it is outstanding", cmp_tag));
        if (!lines.exists(cmp_addr)) error($sformatf("bench read of %s, which was never set up", where(cmp_addr)));
        entry.addr = cmp_addr;
        entry.line_class = lines.exists(cmp_addr) ? lines[cmp_addr].line_class : 4'd0;
        entry.data = lines.exists(cmp_addr) ? lines[cmp_addr].data : '0;
        entry.accepted = 64'(cycle);
        outstanding[int'(cmp_tag)] = entry;
        reads++;
        read_cycles.push_back(cycle);
        cla_tb.u_software.model_read(cmp_addr, int'(cmp_tag), int'(entry.line_class));
      end
    end

    // decompressor side
    if (dcp_held && rst_n && reset_previous) begin
      if (!dcp_valid) error($sformatf("dcp_valid fell before its transfer (tag %h)", held_tag));
      else if (dcp_class !== held_class || dcp_tag !== held_tag || dcp_line !== held_line)
        error($sformatf("return payload changed before its transfer (tag %h)", held_tag));
    end
    if (dcp_valid && dcp_ready && rst_n) begin
      if ($isunknown({dcp_class, dcp_tag})) begin
        error("return with unknown class or tag");
      end else if (!outstanding.exists(int'(dcp_tag))) begin
        error($sformatf("return with tag %h and class %0d, but no read with that tag is outstanding", dcp_tag, dcp_class));
      end else begin
        compare(outstanding[int'(dcp_tag)], int'(dcp_tag));
        outstanding.delete(int'(dcp_tag));
      end
      returns++;
      last_return_edge = cycle;
      last_return_tag = int'(dcp_tag);
    end
    dcp_held = dcp_valid && !dcp_ready && rst_n;
    held_class = dcp_class;
    held_tag = dcp_tag;
    held_line = dcp_line;

    reset_previous = rst_n;
    cycle <= cycle + 1;
  end

endmodule

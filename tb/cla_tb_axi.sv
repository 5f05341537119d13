// AXI4-Lite master and AXI-side checks for the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_axi (
  input  logic        axi_aclk,
  input  logic        rst_n,
  input  logic        axi_aresetn,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_irq
);

  localparam int TIMEOUT = 4000;

  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int WRITE_AND_READ = 2;

  typedef struct packed {
    int          kind;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [11:0] read_address;
  } command_t;

  typedef struct packed {
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  read_response;
    logic        completed;
    logic [63:0] present_cycle;
    logic [63:0] data_cycle;
  } result_t;

  // Commands run one at a time in the clocked process below, which samples the handshakes as the slave's flops
  // see them. Callers queue a command and wait for its ticket.
  command_t commands [$];
  result_t  results [int];
  int       issued = 0;
  int       finished = 0;

  longint unsigned random_state = 64'hD1B5_4A32_D192_ED03;
  int     errors = 0;
  longint edges = 0;
  bit     trace = 1'b0;

  bit       active = 1'b0;
  command_t current = '0;
  result_t  outcome = '0;
  int       waited = 0;
  bit       address_done = 1'b0;
  bit       data_done = 1'b0;
  bit       read_address_done = 1'b0;
  bit       read_data_seen = 1'b0;
  bit       write_finished = 1'b0;
  bit       read_finished = 1'b0;

  int     settled = 0;
  bit     axi_reset_previous = 1'b1;
  bit     core_reset_previous = 1'b1;
  bit     b_held = 1'b0;
  bit     r_held = 1'b0;
  logic [1:0]  held_bresp = '0;
  logic [1:0]  held_rresp = '0;
  logic [31:0] held_rdata = '0;

  // A reset that both asserts and ends between two axi_aclk edges is still seen, because axi_aclk stops while both
  // resets are asserted.
  bit     axi_reset_pulse = 1'b0;
  bit     core_reset_pulse = 1'b0;

  always @(negedge axi_aresetn) axi_reset_pulse = 1'b1;
  always @(negedge rst_n) core_reset_pulse = 1'b1;

  // set by a test to leave every response untaken
  bit     hold_responses = 1'b0;

  initial begin
    trace = $test$plusargs("trace_axi");
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  function automatic void set_seed(int seed);
    random_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) * 64'h94D0_49BB_1331_11EB);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR axi edge %0d: %s", edges, text);
  endfunction

  task automatic execute(command_t command, output result_t result);
    int ticket;
    commands.push_back(command);
    issued++;
    ticket = issued;
    while (finished < ticket) @(posedge axi_aclk);
    result = results[ticket];
    results.delete(ticket);
  endtask

  // one write; completed is clear when an AXI reset dropped it or it timed out
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, output bit completed);
    command_t command;
    result_t result;
    command = '0;
    command.kind = WRITE;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    execute(command, result);
    response = result.response;
    completed = result.completed;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      output bit completed);
    command_t command;
    result_t result;
    command = '0;
    command.kind = READ;
    command.address = address;
    execute(command, result);
    data = result.data;
    response = result.response;
    completed = result.completed;
  endtask

  // a read with the first clk edge that sees its address valid and the edge at which its data is first seen
  task automatic read_with_window(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                                  output bit completed, output longint present_cycle, output longint data_cycle);
    command_t command;
    result_t result;
    command = '0;
    command.kind = READ;
    command.address = address;
    execute(command, result);
    data = result.data;
    response = result.response;
    completed = result.completed;
    present_cycle = longint'(result.present_cycle);
    data_cycle = longint'(result.data_cycle);
  endtask

  // a write and a read presented in the same cycle
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output logic [31:0] read_data,
                                output logic [1:0] write_response, output logic [1:0] read_response);
    command_t command;
    result_t result;
    command = '0;
    command.kind = WRITE_AND_READ;
    command.address = write_address;
    command.data = data;
    command.strobe = 4'hF;
    command.read_address = read_address;
    execute(command, result);
    read_data = result.data;
    write_response = result.response;
    read_response = result.read_response;
  endtask

  function automatic void finish_command(bit completed);
    outcome.completed = completed;
    finished++;
    results[finished] = outcome;
    active = 1'b0;
  endfunction

  always @(posedge axi_aclk) begin : master
    bit axi_in_reset;
    bit core_in_reset;
    axi_in_reset = !axi_aresetn && !axi_reset_previous;
    core_in_reset = !rst_n && !core_reset_previous;

    // reset checks
    if (axi_in_reset && (axi_awready || axi_wready || axi_arready))
      error("an AXI ready is high during the AXI reset");
    if (axi_in_reset && (axi_bvalid || axi_rvalid))
      error("axi_bvalid or axi_rvalid high during the AXI reset");
    if (core_in_reset && (axi_awready || axi_wready || axi_arready))
      error("an AXI ready is high during the core reset");
    if (core_in_reset && ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)))
      error("an AXI transfer was accepted during the core reset");
    // The slave's own reset lasts two axi_aclk periods beyond the reset inputs, so its outputs are judged only after
    // that.
    if (axi_aresetn && rst_n && !axi_reset_pulse && !core_reset_pulse) settled = settled < 4 ? settled + 1 : settled;
    else settled = 0;
    if (settled == 4 && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_irq}))
      error("AXI control output unknown");

    // a response, once valid, holds until it is taken
    if (settled == 4) begin
      if (b_held && (!axi_bvalid || axi_bresp != held_bresp)) error("write response changed before it was taken");
      if (r_held && (!axi_rvalid || axi_rresp != held_rresp || axi_rdata != held_rdata))
        error("read response changed before it was taken");
    end
    if (trace)
      $display("axi edge %0d: aw %b%b w %b%b b %b%b/%b ar %b%b r %b%b/%b data %h", edges, axi_awvalid, axi_awready,
               axi_wvalid, axi_wready, axi_bvalid, axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_rvalid,
               axi_rready, axi_rresp, axi_rdata);
    b_held = axi_bvalid && !axi_bready;
    r_held = axi_rvalid && !axi_rready;
    held_bresp = axi_bresp;
    held_rresp = axi_rresp;
    held_rdata = axi_rdata;

    // the command in progress
    if (active) begin
      waited++;
      if (!axi_aresetn || axi_reset_pulse) begin
        finish_command(1'b0);
      end else begin
        if (axi_awvalid && axi_awready) address_done = 1'b1;
        if (axi_wvalid && axi_wready) data_done = 1'b1;
        if (axi_arvalid && axi_arready) read_address_done = 1'b1;
        if (axi_rvalid && read_address_done && !read_data_seen) begin
          read_data_seen = 1'b1;
          outcome.data_cycle = 64'(cla_tb.clock_edge());
        end
        if (axi_bvalid && axi_bready && !write_finished) begin
          outcome.response = axi_bresp;
          write_finished = 1'b1;
        end
        if (axi_rvalid && axi_rready && !read_finished) begin
          outcome.data = axi_rdata;
          if (current.kind == READ) outcome.response = axi_rresp;
          else outcome.read_response = axi_rresp;
          read_finished = 1'b1;
        end
        if (write_finished && read_finished) finish_command(1'b1);
        else if (waited > TIMEOUT) begin
          error($sformatf("access to %h not finished after %0d axi_aclk cycles", current.address, TIMEOUT));
          finish_command(1'b0);
        end
      end
    end

    // next command
    if (!active && commands.size() > 0 && axi_aresetn) begin
      current = commands.pop_front();
      outcome = '0;
      waited = 0;
      active = 1'b1;
      address_done = current.kind == READ;
      data_done = current.kind == READ;
      write_finished = current.kind == READ;
      read_address_done = current.kind == WRITE;
      read_data_seen = 1'b0;
      read_finished = current.kind == WRITE;
      // The address goes out after this edge, so the clk edge halfway to the next axi_aclk edge already sees it.
      outcome.present_cycle = 64'(cla_tb.clock_edge() + 1);
      axi_awaddr <= current.address;
      axi_wdata <= current.data;
      axi_wstrb <= current.strobe;
      axi_araddr <= current.kind == WRITE_AND_READ ? current.read_address : current.address;
    end

    // outputs for the next edge
    axi_awvalid <= active && !address_done;
    axi_wvalid <= active && !data_done;
    axi_arvalid <= active && !read_address_done;
    axi_bready <= active && address_done && data_done && !write_finished
                  && (current.kind == WRITE_AND_READ || next_random() % 3 != 0) && !hold_responses;
    axi_rready <= active && read_address_done && !read_finished
                  && (current.kind == WRITE_AND_READ || next_random() % 3 != 0) && !hold_responses;

    axi_reset_previous = axi_aresetn;
    core_reset_previous = rst_n;
    axi_reset_pulse = 1'b0;
    core_reset_pulse = 1'b0;
    edges++;
  end

endmodule

// Four-state power-up check: no control output of cla is unknown from the first clk edge of the reset on
`timescale 1ns/1ps
module xcheck_tb;
  localparam int HOLD_CYCLES = 40;
  localparam int GAP_CYCLES = 10;
  localparam int AFTER_CYCLES = 300;
  localparam int CONTROL_COUNT = 11;

  logic clk = 1'b0;
  logic rst_n;
  logic axi_aresetn;
  always #0.5 clk = ~clk;

  logic         cmp_ready;
  logic         dcp_valid;
  logic [3:0]   dcp_class;
  logic [7:0]   dcp_tag;
  logic [511:0] dcp_line;
  logic         mem_req_valid;
  logic         mem_req_write;
  logic [33:0]  mem_req_addr;
  logic [14:0]  mem_req_id;
  logic [63:0]  mem_req_mask;
  logic [511:0] mem_req_data;
  logic         mem_rsp_ready;
  logic         axi_aclk;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_irq;
  logic [15:0]  scan_out;

  cla dut (
    .clk(clk), .rst_n(rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .cmp_valid(1'b0), .cmp_ready(cmp_ready), .cmp_write(1'b0), .cmp_addr(46'h0), .cmp_class(4'h0),
    .cmp_tag(8'h0), .cmp_line(512'h0),
    .dcp_valid(dcp_valid), .dcp_ready(1'b1), .dcp_class(dcp_class), .dcp_tag(dcp_tag), .dcp_line(dcp_line),
    .mem_req_valid(mem_req_valid), .mem_req_ready(1'b1), .mem_req_write(mem_req_write),
    .mem_req_addr(mem_req_addr), .mem_req_id(mem_req_id), .mem_req_mask(mem_req_mask),
    .mem_req_data(mem_req_data),
    .mem_rsp_valid(1'b0), .mem_rsp_ready(mem_rsp_ready), .mem_rsp_id(15'h0), .mem_rsp_data(512'h0),
    .axi_aclk(axi_aclk), .axi_aresetn(axi_aresetn),
    .axi_awvalid(1'b0), .axi_awready(axi_awready), .axi_awaddr(12'h0),
    .axi_wvalid(1'b0), .axi_wready(axi_wready), .axi_wdata(32'h0), .axi_wstrb(4'h0),
    .axi_bvalid(axi_bvalid), .axi_bready(1'b1), .axi_bresp(axi_bresp),
    .axi_arvalid(1'b0), .axi_arready(axi_arready), .axi_araddr(12'h0),
    .axi_rvalid(axi_rvalid), .axi_rready(1'b1), .axi_rdata(axi_rdata), .axi_rresp(axi_rresp),
    .axi_irq(axi_irq)
  );

  // Control outputs
  // The specification gives each of these a value through the whole reset: the readies and valids and axi_irq are
  // low, and axi_aclk is low while both pins are held and runs once either is released. None is exempt. The payload
  // outputs (dcp_class, dcp_tag, dcp_line, mem_req_write and the other mem_req_ fields, axi_bresp, axi_rresp and
  // axi_rdata) are read only with their valid, and scan_out carries chain data, so they are not checked.
  wire [CONTROL_COUNT-1:0] controls = {cmp_ready, dcp_valid, mem_req_valid, mem_rsp_ready, axi_awready, axi_wready,
                                       axi_bvalid, axi_arready, axi_rvalid, axi_irq, axi_aclk};

  function automatic string control_name(input int index);
    case (index)
      10: control_name = "cmp_ready";
      9: control_name = "dcp_valid";
      8: control_name = "mem_req_valid";
      7: control_name = "mem_rsp_ready";
      6: control_name = "axi_awready";
      5: control_name = "axi_wready";
      4: control_name = "axi_bvalid";
      3: control_name = "axi_arready";
      2: control_name = "axi_rvalid";
      1: control_name = "axi_irq";
      default: control_name = "axi_aclk";
    endcase
  endfunction

  // Release order
  string order;
  int second_release;
  int last_edge;

  initial begin
    if (!$value$plusargs("release=%s", order)) begin
      $display("XCHECK ERROR no +release= order given");
      $fatal(1);
    end
    if (order == "together")
      second_release = HOLD_CYCLES;
    else if (order == "core_first" || order == "axi_first")
      second_release = HOLD_CYCLES + GAP_CYCLES;
    else begin
      $display("XCHECK ERROR unknown release order %s", order);
      $fatal(1);
    end
    last_edge = second_release + AFTER_CYCLES;
  end

  // Power-up
  // The pins start unknown and fall before the first clk edge, so the synchronizers assert at once and edge 1 is the
  // first edge at which the reset is seen. Releases fall between edges, as an asynchronous pin would.
  string phase = "both pins held";
  int clock_edge = 0;

  always @(posedge clk)
    clock_edge <= clock_edge + 1;

  initial begin
    #0.1;
    rst_n = 1'b0;
    axi_aresetn = 1'b0;

    wait (clock_edge == HOLD_CYCLES);
    #0.2;
    if (order != "axi_first")
      rst_n = 1'b1;
    if (order != "core_first")
      axi_aresetn = 1'b1;
    if (order == "core_first")
      phase = "rst_n released";
    else if (order == "axi_first")
      phase = "axi_aresetn released";
    else
      phase = "both pins released";

    wait (clock_edge == second_release);
    #0.2;
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    phase = "both pins released";
  end

  // Check after every edge
  // Each edge's outputs are sampled at the falling edge that follows it, from edge 1 to AFTER_CYCLES past the last
  // release.
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int first_edge = 0;
  string first_phase;
  string first_names;

  always @(negedge clk) begin
    if (clock_edge >= 1 && clock_edge <= last_edge) begin
      checked_cycles = checked_cycles + 1;
      if (^controls === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (first_edge == 0) begin
          first_edge = clock_edge;
          first_phase = phase;
          first_names = "";
          for (int index = CONTROL_COUNT - 1; index >= 0; index--)
            if (controls[index] !== 1'b0 && controls[index] !== 1'b1)
              first_names = {first_names, " ", control_name(index)};
        end
      end
    end

    if (clock_edge == last_edge) begin
      if (unknown_cycles == 0 && checked_cycles == last_edge)
        $display("XCHECK PASS %s: %0d cycles from clk edge 1, release at edges %0d and %0d", order, checked_cycles,
                 HOLD_CYCLES, second_release);
      else if (unknown_cycles == 0)
        $display("XCHECK FAIL %s: %0d of %0d cycles checked", order, checked_cycles, last_edge);
      else
        $display("XCHECK FAIL %s:%s unknown after clk edge %0d (%s), %0d of %0d cycles with an unknown control output",
                 order, first_names, first_edge, first_phase, unknown_cycles, checked_cycles);
      $finish;
    end
  end
endmodule

// Four-state reset check: no control output of cla is unknown after a power-up reset
`timescale 1ns/1ps
module xcheck_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_aresetn = 1'b0;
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

  wire [10:0] controls = {cmp_ready, dcp_valid, mem_req_valid, mem_rsp_ready, axi_awready, axi_wready,
                          axi_bvalid, axi_arready, axi_rvalid, axi_irq, axi_aclk};
  integer unknown_cycles = 0;
  integer checked_cycles = 0;

  // Both resets together, then 400 cycles covering the tag sweep
  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);
    repeat (400) begin
      @(negedge clk);
      checked_cycles = checked_cycles + 1;
      if (^controls === 1'bx) begin
        if (unknown_cycles < 5)
          $display("XCHECK unknown control output at %0t: %b", $time, controls);
        unknown_cycles = unknown_cycles + 1;
      end
    end
    if (unknown_cycles == 0 && checked_cycles == 400)
      $display("XCHECK PASS %0d cycles", checked_cycles);
    else
      $display("XCHECK FAIL %0d of %0d cycles with an unknown control output", unknown_cycles, checked_cycles);
    $finish;
  end
endmodule

module cla #(
  parameter int TRACKER_DEPTH = 16
) (
  // clock, reset, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // compressor requests
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic         cmp_write,
  input  logic [45:0]  cmp_addr,
  input  logic [3:0]   cmp_class,
  input  logic [7:0]   cmp_tag,
  input  logic [511:0] cmp_line,

  // decompressor returns
  output logic         dcp_valid,
  input  logic         dcp_ready,
  output logic [3:0]   dcp_class,
  output logic [7:0]   dcp_tag,
  output logic [511:0] dcp_line,

  // memory requests
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [33:0]  mem_req_addr,
  output logic [14:0]  mem_req_id,
  output logic [63:0]  mem_req_mask,
  output logic [511:0] mem_req_data,

  // memory responses
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [14:0]  mem_rsp_id,
  input  logic [511:0] mem_rsp_data,

  // AXI4-Lite
  output logic         axi_aclk,
  input  logic         axi_aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_irq
);

endmodule

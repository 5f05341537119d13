// Bad input of the four-state check: rtl/cla_axi_slave.sv with the reset gates taken off its outputs
// AXI4-Lite handshake on axi_clk, one transfer at a time, handed to the core-domain registers.
// A transfer is accepted in two steps: valids seen in IDLE raise the readies from flops for one cycle, and the
// handshake then happens at the next edge. The access is passed on as a level (access_valid) that is held until the
// core side answers with access_done, and a new access waits until access_done has fallen again.
module cla_axi_slave (
  input  logic         axi_clk,
  input  logic         reset,
  input  logic         core_reset,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:2]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:2]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  // the master has taken a read response, high for one axi_clk period
  output logic         read_taken,

  // the flops behind the gated outputs are all low, for an assertion
  output logic         outputs_clear,

  // access to the core domain
  output logic         access_valid,
  output logic         access_write,
  output logic [9:0]   access_address,
  output logic [31:0]  access_data,
  output logic [3:0]   access_strobe,
  input  logic         access_done,
  input  logic [31:0]  access_read_data,
  input  logic [1:0]   access_response,
  input  logic         interrupt_pending
);

  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    ACCESS,
    RESPONSE
  } phase_t;

  phase_t phase;
  logic   awready_q;
  logic   wready_q;
  logic   arready_q;
  logic   bvalid_q;
  logic   rvalid_q;
  logic   irq_q;

  assign axi_awready = awready_q;
  assign axi_wready = wready_q;
  assign axi_arready = arready_q;
  assign axi_bvalid = bvalid_q;
  assign axi_rvalid = rvalid_q;
  assign irq = irq_q;
  assign outputs_clear = ~|{awready_q, wready_q, arready_q, bvalid_q, rvalid_q, irq_q};

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      phase <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      read_taken <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end
    else begin
      read_taken <= 1'b0;
      case (phase)
        // writes go first
        IDLE: begin
          if (!core_reset && !access_done && axi_awvalid && axi_wvalid) begin
            phase <= ADDRESS;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            access_write <= 1'b1;
          end
          else if (!core_reset && !access_done && axi_arvalid) begin
            phase <= ADDRESS;
            arready_q <= 1'b1;
            access_write <= 1'b0;
          end
        end

        // handshake at this edge, SLVERR if a core reset has begun meanwhile
        ADDRESS: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          arready_q <= 1'b0;
          if (core_reset) begin
            phase <= RESPONSE;
            bvalid_q <= access_write;
            rvalid_q <= !access_write;
          end
          else begin
            phase <= ACCESS;
            access_valid <= 1'b1;
          end
        end

        ACCESS: begin
          if (core_reset || access_done) begin
            phase <= RESPONSE;
            access_valid <= 1'b0;
            bvalid_q <= access_write;
            rvalid_q <= !access_write;
          end
        end

        RESPONSE: begin
          if ((bvalid_q && axi_bready) || (rvalid_q && axi_rready)) begin
            phase <= IDLE;
            read_taken <= rvalid_q;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // request payload
  always_ff @(posedge axi_clk) begin
    if (phase == ADDRESS) begin
      access_address <= access_write ? axi_awaddr : axi_araddr;
      access_data <= axi_wdata;
      access_strobe <= axi_wstrb;
    end
  end

  // response payload
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      axi_bresp <= 2'b00;
      axi_rresp <= 2'b00;
      axi_rdata <= '0;
    end
    else if ((phase == ADDRESS && core_reset) || (phase == ACCESS && core_reset)) begin
      axi_bresp <= SLVERR;
      axi_rresp <= SLVERR;
      axi_rdata <= '0;
    end
    else if (phase == ACCESS && access_done) begin
      axi_bresp <= access_response;
      axi_rresp <= access_response;
      axi_rdata <= access_read_data;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (reset)
      irq_q <= 1'b0;
    else
      irq_q <= interrupt_pending;
  end

endmodule

// The register file holds the configuration, the free and released region queues, the event counters and the
// interrupt state, all on clk under the core reset. The AXI4-Lite handshake lives in cla_axi_slave on axi_clk and
// passes each access here as a level request, which we carry out once and answer with a level done.
// We also stretch the AXI domain's reset by two axi_clk periods, so that the AXI flops still see it once the divider
// restarts after power-up. The stretched reset is a clk flop that is set at the first clk edge that sees the AXI
// reset, and the AXI slave holds its handshake outputs and irq low while it is set.
module cla_register_file (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         core_reset,
  input  logic         axi_reset,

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

  // configuration
  output logic [33:0]  meta_base,
  output logic         enable,

  // free-region queue
  output logic         free_valid,
  output logic [27:0]  free_region,
  input  logic         free_pop,

  // released-region queue
  input  logic         released_push,
  input  logic [27:0]  released_region,
  output logic         released_ready,

  // events, one cycle each
  input  logic         class_error,
  input  logic         write_accepted,
  input  logic         read_accepted,
  input  logic         repack_done,
  input  logic         miss,
  input  logic         relocation,
  input  logic         free_empty,
  input  logic         released_full
);

  // register word addresses
  localparam logic [9:0] ID_ADDRESS           = 10'h000;
  localparam logic [9:0] CONTROL_ADDRESS      = 10'h001;
  localparam logic [9:0] META_BASE_LO_ADDRESS = 10'h002;
  localparam logic [9:0] META_BASE_HI_ADDRESS = 10'h003;
  localparam logic [9:0] FREE_PUSH_ADDRESS    = 10'h004;
  localparam logic [9:0] RELEASED_POP_ADDRESS = 10'h005;
  localparam logic [9:0] QUEUE_STATUS_ADDRESS = 10'h006;
  localparam logic [9:0] IRQ_STATUS_ADDRESS   = 10'h007;
  localparam logic [9:0] IRQ_ENABLE_ADDRESS   = 10'h008;
  localparam logic [9:0] CLASS_ERRORS_ADDRESS = 10'h009;
  localparam logic [9:0] WRITES_ADDRESS       = 10'h00A;
  localparam logic [9:0] READS_ADDRESS        = 10'h00B;
  localparam logic [9:0] REPACKS_ADDRESS      = 10'h00C;
  localparam logic [9:0] MISSES_ADDRESS       = 10'h00D;
  localparam logic [9:0] RELOCATIONS_ADDRESS  = 10'h00E;

  localparam logic [31:0] ID_VALUE = 32'h434C_4101;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  DECERR   = 2'b11;

  logic        axi_domain_reset;
  logic [3:0]  axi_reset_hold;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        access_done;
  logic [31:0] access_read_data;
  logic [1:0]  access_response;
  logic        interrupt_pending;
  logic        access_start;
  logic        register_write;
  logic        register_read;

  logic [31:0] meta_base_low;
  logic [1:0]  meta_base_high;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [31:0] class_error_count;
  logic [31:0] write_count;
  logic [31:0] read_count;
  logic [31:0] repack_count;
  logic [31:0] miss_count;
  logic [31:0] relocation_count;

  logic [7:0][27:0] free_entries;
  logic [7:0][27:0] free_shifted;
  logic [3:0]       free_tail;
  logic [3:0]       free_count;
  logic             free_push;
  logic             free_take;
  logic             free_accept;
  logic             free_overflow;
  logic [7:0][27:0] released_entries;
  logic [7:0][27:0] released_shifted;
  logic [3:0]       released_tail;
  logic [3:0]       released_count;
  logic             released_take;
  logic             released_pop_read;
  logic             pop_pending;
  logic             read_taken;
  logic             axi_outputs_clear;
  logic [27:0]      released_head;
  logic             released_accept;
  logic [31:0]      read_value;
  logic             read_mapped;

  // AXI domain reset, held four clk cycles past axi_reset so that the AXI flops see two axi_clk edges of it after
  // the divider restarts at power-up
  always_ff @(posedge clk) begin
    if (axi_reset)
      axi_reset_hold <= 4'b1111;
    else
      axi_reset_hold <= {axi_reset_hold[2:0], 1'b0};
  end

  assign axi_domain_reset = axi_reset_hold[3];

  // The constraints leave the paths from the stretched reset through the output gates of cla_axi_slave untimed. They
  // close the gates only while the AXI domain is in reset, and open them only when the flops behind them are clear,
  // so an output never changes when a gate opens.
  always_ff @(posedge clk) begin
    if (axi_reset_hold == 4'b1000) begin
      assert (axi_outputs_clear);
    end
  end

  cla_axi_slave u_axi_slave (
    .axi_clk           (axi_clk),
    .reset             (axi_domain_reset),
    .core_reset        (core_reset),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .irq               (irq),
    .read_taken        (read_taken),
    .outputs_clear     (axi_outputs_clear),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_strobe     (access_strobe),
    .access_done       (access_done),
    .access_read_data  (access_read_data),
    .access_response   (access_response),
    .interrupt_pending (interrupt_pending)
  );

  // access handshake, once per access_valid
  assign access_start = access_valid && !access_done && !axi_domain_reset;
  assign register_write = access_start && access_write;
  assign register_read = access_start && !access_write;

  always_ff @(posedge clk) begin
    if (core_reset)
      access_done <= 1'b0;
    else if (access_start)
      access_done <= 1'b1;
    else if (!access_valid)
      access_done <= 1'b0;
  end

  // configuration
  always_ff @(posedge clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      meta_base_low <= '0;
      meta_base_high <= '0;
      irq_enable <= '0;
    end
    else if (register_write) begin
      if (access_address == CONTROL_ADDRESS && access_strobe[0])
        enable <= access_data[0];
      for (int b = 0; b < 4; b++) begin
        if (access_address == META_BASE_LO_ADDRESS && access_strobe[b])
          meta_base_low[8*b +: 8] <= access_data[8*b +: 8];
      end
      if (access_address == META_BASE_HI_ADDRESS && access_strobe[0])
        meta_base_high <= access_data[1:0];
      if (access_address == IRQ_ENABLE_ADDRESS && access_strobe[0])
        irq_enable <= access_data[3:0];
    end
  end

  assign meta_base = {meta_base_high, meta_base_low};

  // free-region queue, head in entry 0, and a push that meets a pop of the full queue is kept
  assign free_push = register_write && access_address == FREE_PUSH_ADDRESS;
  assign free_take = free_pop && free_valid;
  assign free_accept = free_push && (free_count != 4'd8 || free_take);
  assign free_overflow = free_push && !free_accept;
  assign free_valid = free_count != 4'd0;
  assign free_region = free_entries[0];

  assign free_shifted = free_take ? {28'b0, free_entries[7:1]} : free_entries;
  assign free_tail = free_count - 4'(free_take);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (free_accept && free_tail == 4'(k))
        free_entries[k] <= access_data[27:0];
      else
        free_entries[k] <= free_shifted[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      free_count <= '0;
    else
      free_count <= free_count + 4'(free_accept) - 4'(free_take);
  end

  // released-region queue, head in entry 0
  assign released_ready = released_count != 4'd8;
  assign released_head = released_entries[0];
  assign released_accept = released_push && released_ready;
  // A RELEASED_POP read returns the head, and the head leaves the queue only once the master has taken that read
  // response. An AXI reset before then drops the read and keeps the region queued.
  assign released_pop_read = register_read && access_address == RELEASED_POP_ADDRESS && released_count != 4'd0;
  assign released_take = pop_pending && read_taken;

  always_ff @(posedge clk) begin
    if (core_reset)
      pop_pending <= 1'b0;
    else if (released_take || axi_domain_reset)
      pop_pending <= 1'b0;
    else if (released_pop_read)
      pop_pending <= 1'b1;
  end

  assign released_shifted = released_take ? {28'b0, released_entries[7:1]} : released_entries;
  assign released_tail = released_count - 4'(released_take);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (released_accept && released_tail == 4'(k))
        released_entries[k] <= released_region;
      else
        released_entries[k] <= released_shifted[k];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      released_count <= '0;
    else
      released_count <= released_count + 4'(released_accept) - 4'(released_take);
  end

  // interrupt status, a new event wins over its clear
  assign irq_set = {released_full, free_overflow, free_empty, class_error};
  assign irq_clear = (register_write && access_address == IRQ_STATUS_ADDRESS && access_strobe[0]) ? access_data[3:0] : 4'b0;
  assign interrupt_pending = |(irq_status & irq_enable);

  always_ff @(posedge clk) begin
    if (core_reset)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  // event counters
  always_ff @(posedge clk) begin
    if (core_reset) begin
      class_error_count <= '0;
      write_count <= '0;
      read_count <= '0;
      repack_count <= '0;
      miss_count <= '0;
      relocation_count <= '0;
    end
    else begin
      class_error_count <= class_error_count + 32'(class_error);
      write_count <= write_count + 32'(write_accepted);
      read_count <= read_count + 32'(read_accepted);
      repack_count <= repack_count + 32'(repack_done);
      miss_count <= miss_count + 32'(miss);
      relocation_count <= relocation_count + 32'(relocation);
    end
  end

  // read data and response
  always_comb begin
    read_value = '0;
    read_mapped = 1'b1;
    case (access_address)
      ID_ADDRESS:           read_value = ID_VALUE;
      CONTROL_ADDRESS:      read_value = {31'b0, enable};
      META_BASE_LO_ADDRESS: read_value = meta_base_low;
      META_BASE_HI_ADDRESS: read_value = {30'b0, meta_base_high};
      FREE_PUSH_ADDRESS:    read_value = '0;
      RELEASED_POP_ADDRESS: read_value = released_count != 4'd0 ? {1'b1, 3'b0, released_head} : '0;
      QUEUE_STATUS_ADDRESS: read_value = {20'b0, released_count, 4'b0, free_count};
      IRQ_STATUS_ADDRESS:   read_value = {28'b0, irq_status};
      IRQ_ENABLE_ADDRESS:   read_value = {28'b0, irq_enable};
      CLASS_ERRORS_ADDRESS: read_value = class_error_count;
      WRITES_ADDRESS:       read_value = write_count;
      READS_ADDRESS:        read_value = read_count;
      REPACKS_ADDRESS:      read_value = repack_count;
      MISSES_ADDRESS:       read_value = miss_count;
      RELOCATIONS_ADDRESS:  read_value = relocation_count;
      default:              read_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_start) begin
      access_read_data <= access_write ? 32'b0 : read_value;
      access_response <= read_mapped ? OKAY : DECERR;
    end
  end

endmodule

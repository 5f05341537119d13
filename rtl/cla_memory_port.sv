// Memory port at the east edge. Host requests from AD wait in a five-entry queue behind the memory request
// register, and the miss handler, the repack engine and tracker reissues take that register first, in this order.
// Responses are registered on entry and routed by the kind in their ID. Host and reissued reads leave through a
// return register with one skid entry, class 0 reads join them there from the queue, and responses to reads issued
// before a core reset are dropped until the outstanding-read count has drained.
module cla_memory_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         power_up_reset,
  input  logic         scan_en,

  // host requests from AD
  input  logic         host_valid,
  input  logic         host_write,
  input  logic         host_null,
  input  logic [33:0]  host_addr,
  input  logic [12:0]  host_id,
  input  logic [7:0]   host_granule_mask,
  input  logic [511:0] host_data,
  output logic         host_room,

  // miss handler
  input  logic         meta_req_valid,
  output logic         meta_req_ready,
  input  logic         meta_req_write,
  input  logic [33:0]  meta_req_addr,
  input  logic [383:0] meta_req_data,
  output logic         meta_rsp_valid,
  output logic [383:0] meta_rsp_data,

  // repack engine
  input  logic         rp_req_valid,
  output logic         rp_req_ready,
  input  logic         rp_req_write,
  input  logic [33:0]  rp_req_addr,
  input  logic [14:0]  rp_req_id,
  input  logic [511:0] rp_req_data,
  output logic         rp_rsp_valid,
  output logic [5:0]   rp_rsp_bin,
  output logic [511:0] rp_rsp_data,
  input  logic         repack_start,
  output logic         repack_drained,

  // tracker reissue
  input  logic         ri_valid,
  output logic         ri_ready,
  input  logic [33:0]  ri_addr,
  input  logic [14:0]  ri_id,

  // return path
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [7:0]   ret_tag,
  output logic [3:0]   ret_class,
  output logic         ret_odd,
  output logic         ret_null,
  output logic [511:0] ret_data,
  output logic         quiet,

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
  input  logic [511:0] mem_rsp_data
);

  // host_room is decided on the queue count after each edge. Requests in RD to AD (four) and the one issued next
  // must fit while the request register holds a stalled request, hence five entries behind that register. With
  // mem_req_ready high the register drains one request a cycle and the queue stays empty.
  localparam int QUEUE_DEPTH = 5;
  localparam int IN_FLIGHT = 4;

  // Reads outstanding at once stay below 512: 256 host tags (reissues reuse a parked read's tag), 64 repack reads
  // and one fill. After a core reset no new read is issued until the count has drained.
  localparam int OUTSTANDING_BITS = 9;

  localparam logic [1:0] KIND_HOST = 2'b00;
  localparam logic [1:0] KIND_FILL = 2'b01;
  localparam logic [1:0] KIND_REPACK = 2'b10;
  localparam logic [1:0] KIND_REISSUE = 2'b11;

  // host request queue
  logic [QUEUE_DEPTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0] read_pointer;
  logic [2:0]             queue_count;
  logic [2:0]             queue_count_next;
  logic                   queue_empty;
  logic                   queue_push;
  logic                   queue_pop;

  localparam int ENTRY_BITS = 1 + 1 + 34 + 13 + 8 + 512;

  logic [ENTRY_BITS-1:0]  host_entry;
  logic [ENTRY_BITS-1:0]  queue_slot [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]  head_entry;

  logic                   head_write;
  logic                   head_null;
  logic [33:0]            head_addr;
  logic [12:0]            head_id;
  logic [7:0]             head_granule_mask;
  logic [511:0]           head_data;

  assign host_entry = {host_write, host_null, host_addr, host_id, host_granule_mask, host_data};

  // An entry is written whenever a host request arrives, since the slot at the write pointer is free whether or not
  // the request bypasses the queue. This keeps mem_req_ready out of the clock-gate enables.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    cla_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (host_valid & write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= host_entry;
    end

    assign queue_slot[i] = stored;
  end

  // head select
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_entry |= {ENTRY_BITS{read_pointer[i]}} & queue_slot[i];
    end
  end

  assign {head_write, head_null, head_addr, head_id, head_granule_mask, head_data} = head_entry;

  assign queue_empty = (queue_count == 3'd0);

  // host candidates: the queue head, or the incoming request when the queue is empty
  logic        host_request;
  logic        host_null_request;
  logic [12:0] null_id;

  assign host_request = queue_empty ? (host_valid & ~host_null) : ~head_null;
  assign host_null_request = queue_empty ? (host_valid & host_null) : head_null;
  assign null_id = queue_empty ? host_id : head_id;

  // request arbitration
  logic request_load;
  logic select_meta;
  logic select_repack;
  logic select_reissue;
  logic select_head;
  logic select_bypass;
  logic request_any;

  assign request_load = ~mem_req_valid | mem_req_ready;
  assign select_meta = meta_req_valid;
  assign select_repack = rp_req_valid & ~meta_req_valid;
  assign select_reissue = ri_valid & ~meta_req_valid & ~rp_req_valid;
  assign select_head = host_request & ~queue_empty & ~meta_req_valid & ~rp_req_valid & ~ri_valid;
  assign select_bypass = host_request & queue_empty & ~meta_req_valid & ~rp_req_valid & ~ri_valid;
  assign request_any = meta_req_valid | rp_req_valid | ri_valid | host_request;

  assign meta_req_ready = request_load;
  assign rp_req_ready = request_load & ~meta_req_valid;
  assign ri_ready = request_load & ~meta_req_valid & ~rp_req_valid;

  // next request fields
  logic         next_write;
  logic [33:0]  next_addr;
  logic [14:0]  next_id;
  logic [7:0]   next_granule_mask;
  logic [511:0] next_data;

  always_comb begin
    next_write = 1'b0;
    next_addr = '0;
    next_id = '0;
    next_granule_mask = '0;
    next_data = '0;
    if (select_meta) begin
      next_write = meta_req_write;
      next_addr = meta_req_addr;
      next_id = meta_req_write ? 15'd0 : {KIND_FILL, 13'd0};
      next_granule_mask = {8{meta_req_write}};
      next_data = {128'd0, meta_req_data};
    end
    if (select_repack) begin
      next_write = rp_req_write;
      next_addr = rp_req_addr;
      next_id = rp_req_write ? 15'd0 : rp_req_id;
      next_granule_mask = {8{rp_req_write}};
      next_data = rp_req_data;
    end
    if (select_reissue) begin
      next_addr = ri_addr;
      next_id = ri_id;
    end
    if (select_head) begin
      next_write = head_write;
      next_addr = head_addr;
      next_id = head_write ? 15'd0 : {KIND_HOST, head_id};
      next_granule_mask = {8{head_write}} & head_granule_mask;
      next_data = head_data;
    end
    if (select_bypass) begin
      next_write = host_write;
      next_addr = host_addr;
      next_id = host_write ? 15'd0 : {KIND_HOST, host_id};
      next_granule_mask = {8{host_write}} & host_granule_mask;
      next_data = host_data;
    end
  end

  // memory request register
  logic request_is_host;

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      request_is_host <= 1'b0;
    end else if (request_load) begin
      mem_req_valid <= request_any;
      mem_req_write <= next_write;
      request_is_host <= select_head | select_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load & request_any) begin
      mem_req_addr <= next_addr;
      mem_req_id <= next_id;
      for (int g = 0; g < 8; g++) begin
        mem_req_mask[8*g +: 8] <= {8{next_granule_mask[g]}};
      end
      mem_req_data <= next_data;
    end
  end

  // response entry register
  logic         entry_valid;
  logic [14:0]  entry_response_id;
  logic [511:0] entry_response_data;
  logic [1:0]   entry_kind;
  logic         entry_host;
  logic         entry_keep;

  logic         skid_valid;
  logic         skid_load;
  logic         skid_valid_next;
  logic [12:0]  skid_id;
  logic [511:0] skid_data;

  logic         return_free;
  logic         return_from_skid;
  logic         return_from_entry;
  logic         return_from_null;

  assign entry_kind = entry_response_id[14:13];
  assign entry_host = entry_valid & (entry_kind == KIND_HOST | entry_kind == KIND_REISSUE);
  assign entry_keep = entry_host & ~return_free;

  // Stale responses are taken with mem_rsp_ready high and never marked valid. The entry has to hold only while
  // the skid is full, and mem_rsp_ready is low exactly then.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else if (mem_rsp_ready) begin
      entry_valid <= mem_rsp_valid & quiet;
    end else begin
      entry_valid <= entry_keep;
    end
  end

  // The payload loads on mem_rsp_ready alone, a flop, to keep the late mem_rsp_valid pin off its enables.
  always_ff @(posedge clk) begin
    if (mem_rsp_ready) begin
      entry_response_id <= mem_rsp_id;
      entry_response_data <= mem_rsp_data;
    end
  end

  assign meta_rsp_valid = entry_valid & (entry_kind == KIND_FILL);
  assign meta_rsp_data = entry_response_data[383:0];
  assign rp_rsp_valid = entry_valid & (entry_kind == KIND_REPACK);
  assign rp_rsp_bin = entry_response_id[5:0];
  assign rp_rsp_data = entry_response_data;

  // skid entry
  assign return_free = ~ret_valid | ret_ready;
  assign skid_load = entry_host & (skid_valid ? return_free : ~return_free);
  assign skid_valid_next = skid_load | (skid_valid & ~return_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      mem_rsp_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      mem_rsp_ready <= ~skid_valid_next;
    end
  end

  logic skid_clk;

  cla_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_id <= entry_response_id[12:0];
    skid_data <= entry_response_data;
  end

  // return register
  logic [12:0] return_id;

  assign return_from_skid = return_free & skid_valid;
  assign return_from_entry = return_free & ~skid_valid & entry_host;
  assign return_from_null = return_free & ~skid_valid & ~entry_host & host_null_request;
  assign return_id = return_from_skid ? skid_id : (return_from_entry ? entry_response_id[12:0] : null_id);

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else if (return_free) begin
      ret_valid <= skid_valid | entry_host | host_null_request;
    end
  end

  always_ff @(posedge clk) begin
    if (return_free) begin
      ret_tag <= return_id[12:5];
      ret_odd <= return_id[4];
      ret_class <= return_id[3:0];
      ret_null <= return_from_null;
    end
  end

  logic return_data_clk;

  cla_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_from_skid | return_from_entry),
    .test_enable (scan_en),
    .gated_clk   (return_data_clk)
  );

  // A null entry leaves ret_data as it was, since its class of 0 clears the line in the extract.
  always_ff @(posedge return_data_clk) begin
    ret_data <= return_from_skid ? skid_data : entry_response_data;
  end

  // queue pointers and credit
  logic bypass_taken;

  assign bypass_taken = queue_empty & ((request_load & select_bypass) | return_from_null);
  assign queue_push = host_valid & ~bypass_taken;
  assign queue_pop = ~queue_empty & ((request_load & select_head) | return_from_null);
  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= QUEUE_DEPTH'(1);
      read_pointer <= QUEUE_DEPTH'(1);
      queue_count <= 3'd0;
      host_room <= 1'b0;
    end else begin
      if (queue_push) begin
        write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
      end
      if (queue_pop) begin
        read_pointer <= {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count_next;
      host_room <= (int'(queue_count_next) + IN_FLIGHT + 1 <= QUEUE_DEPTH);
    end
  end

  // credit check
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(host_valid & (queue_count == 3'(QUEUE_DEPTH))));
    end
  end

  // memory handshakes
  // The drain and outstanding-read counts take the handshakes from flops, a cycle late, because the pins arrive
  // late in the cycle. A host request taken at the first reset edge is not counted, since that edge clears the
  // pending count.
  logic       host_sent;
  logic       read_issued;
  logic       read_returned;

  always_ff @(posedge clk) begin
    if (power_up_reset) begin
      host_sent <= 1'b0;
      read_issued <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      host_sent <= mem_req_valid & mem_req_ready & request_is_host & ~reset;
      read_issued <= mem_req_valid & mem_req_ready & ~mem_req_write;
      read_returned <= mem_rsp_valid & mem_rsp_ready;
    end
  end

  // repack drain
  logic [2:0] host_pending;
  logic [2:0] host_pending_next;
  logic [2:0] drain_count;
  logic [2:0] drain_count_next;

  assign host_pending_next = host_pending + {2'd0, host_valid & ~host_null} - {2'd0, host_sent};

  always_comb begin
    drain_count_next = drain_count;
    if (repack_start) begin
      drain_count_next = host_pending_next;
    end else if (host_sent & (drain_count != 3'd0)) begin
      drain_count_next = drain_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      host_pending <= 3'd0;
      drain_count <= 3'd0;
      repack_drained <= 1'b1;
    end else begin
      host_pending <= host_pending_next;
      drain_count <= drain_count_next;
      repack_drained <= (drain_count_next == 3'd0);
    end
  end

  // outstanding reads
  // The count ignores the core reset, because a read taken or a response accepted at the first reset edge still
  // counts. Only the power-up reset clears it.
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [OUTSTANDING_BITS-1:0] outstanding_next;

  assign outstanding_next = outstanding + OUTSTANDING_BITS'(read_issued) - OUTSTANDING_BITS'(read_returned);

  always_ff @(posedge clk) begin
    if (power_up_reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= 1'b0;
    end else begin
      quiet <= quiet | (outstanding_next == '0);
    end
  end
endmodule

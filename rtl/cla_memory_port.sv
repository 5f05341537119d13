// Memory port at the east edge. Host requests from AD wait in a five-entry queue, and the miss handler, the repack
// engine and tracker reissues go ahead of them, in this order. A queued write keeps its line in the front end's
// request queue, which the port reads at the entry's index, and releases it when the request is granted. A granted request enters the memory request register,
// or the request skid register behind it when the register is held, so that mem_req_ready only moves the request
// register and every source's ready comes from the skid's state. Responses are registered on entry and routed by the
// kind in their ID. Host and reissued reads, tracker releases and class 0 reads leave through a return register,
// and responses to reads issued before a core reset are dropped until the outstanding-read count has drained.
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
  input  logic [2:0]   host_index,
  input  logic [511:0] host_data,
  output logic         host_room,

  // lines of queued writes, in the front end's request queue
  output logic [2:0]   port_index,
  input  logic [511:0] port_line,
  output logic         line_taken,
  output logic [2:0]   line_taken_index,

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

  // tracker release
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [7:0]   rel_tag,
  input  logic [3:0]   rel_class,
  input  logic         rel_odd,
  input  logic [511:0] rel_data,

  // return path
  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [7:0]   ret_tag,
  output logic [3:0]   ret_class,
  output logic         ret_odd,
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
  // must fit while the request registers are held, hence five entries. With mem_req_ready high the request
  // register drains one request a cycle and the queue stays empty.
  localparam int QUEUE_DEPTH = 5;
  localparam int IN_FLIGHT = 4;

  // Reads outstanding at once stay below 512: 256 host tags (reissues reuse a parked read's tag), 64 repack reads
  // and one fill. After a core reset no new read is issued until the count has drained.
  localparam int OUTSTANDING_BITS = 9;

  // host request queue
  logic [QUEUE_DEPTH-1:0] write_pointer;
  logic [QUEUE_DEPTH-1:0] read_pointer;
  logic [2:0]             queue_count;
  logic [2:0]             queue_count_next;
  logic                   queue_empty;
  logic                   queue_push;
  logic                   queue_pop;

  localparam int ENTRY_BITS = 1 + 1 + 34 + 13 + 8 + 3;

  logic [ENTRY_BITS-1:0]  host_entry;
  logic [ENTRY_BITS-1:0]  queue_slot [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]  head_entry;

  logic                   head_write;
  logic                   head_null;
  logic [33:0]            head_addr;
  logic [12:0]            head_id;
  logic [7:0]             head_granule_mask;
  logic [2:0]             head_index;

  assign host_entry = {host_write, host_null, host_addr, host_id, host_granule_mask, host_index};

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

  assign {head_write, head_null, head_addr, head_id, head_granule_mask, head_index} = head_entry;
  assign port_index = head_index;

  assign queue_empty = (queue_count == 3'd0);

  // host candidates: the queue head, or the incoming request when the queue is empty
  logic        host_request;
  logic        host_null_request;
  logic [12:0] null_id;

  assign host_request = queue_empty ? (host_valid & ~host_null) : ~head_null;
  assign host_null_request = queue_empty ? (host_valid & host_null) : head_null;
  assign null_id = queue_empty ? host_id : head_id;

  // request arbitration
  logic select_meta;
  logic select_repack;
  logic select_reissue;
  logic select_head;
  logic select_bypass;
  logic request_any;
  logic request_room;
  logic grant;

  assign select_meta = meta_req_valid;
  assign select_repack = rp_req_valid & ~meta_req_valid;
  assign select_reissue = ri_valid & ~meta_req_valid & ~rp_req_valid;
  assign select_head = host_request & ~queue_empty & ~meta_req_valid & ~rp_req_valid & ~ri_valid;
  assign select_bypass = host_request & queue_empty & ~meta_req_valid & ~rp_req_valid & ~ri_valid;
  assign request_any = meta_req_valid | rp_req_valid | ri_valid | host_request;

  // A request is granted while the skid register is empty, so it has a place whatever mem_req_ready does.
  assign grant = request_room & request_any;
  assign meta_req_ready = request_room;
  assign rp_req_ready = request_room & ~meta_req_valid;
  assign ri_ready = request_room & ~meta_req_valid & ~rp_req_valid;

  // next request fields
  logic         next_write;
  logic [33:0]  next_addr;
  logic [14:0]  next_id;
  logic [7:0]   next_granule_mask;
  logic [511:0] next_data;
  logic         next_host;

  always_comb begin
    next_write = 1'b0;
    next_addr = '0;
    next_id = '0;
    next_granule_mask = '0;
    next_data = '0;
    if (select_meta) begin
      next_write = meta_req_write;
      next_addr = meta_req_addr;
      next_id = meta_req_write ? 15'd0 : {cla_pkg::KIND_FILL, 13'd0};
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
      next_id = head_write ? 15'd0 : {cla_pkg::KIND_HOST_READ, head_id};
      next_granule_mask = {8{head_write}} & head_granule_mask;
      next_data = port_line;
    end
    if (select_bypass) begin
      next_write = host_write;
      next_addr = host_addr;
      next_id = host_write ? 15'd0 : {cla_pkg::KIND_HOST_READ, host_id};
      next_granule_mask = {8{host_write}} & host_granule_mask;
      next_data = host_data;
    end
  end

  assign next_host = select_head | select_bypass;

  // A granted write no longer needs its line in the request queue.
  assign line_taken = request_room & ((select_head & head_write) | (select_bypass & host_write));
  assign line_taken_index = select_head ? head_index : host_index;

  // request skid register, filled when a granted request finds the request register held
  logic         skid_request_valid;
  logic         skid_request_load;
  logic         skid_request_clk;
  logic         skid_request_write;
  logic [33:0]  skid_request_addr;
  logic [14:0]  skid_request_id;
  logic [7:0]   skid_request_granule_mask;
  logic [511:0] skid_request_data;
  logic         skid_request_host;

  assign request_room = ~skid_request_valid;
  assign skid_request_load = grant & mem_req_valid;

  cla_clock_gate u_request_skid_gate (
    .clk         (clk),
    .enable      (skid_request_load),
    .test_enable (scan_en),
    .gated_clk   (skid_request_clk)
  );

  always_ff @(posedge skid_request_clk) begin
    skid_request_write <= next_write;
    skid_request_addr <= next_addr;
    skid_request_id <= next_id;
    skid_request_granule_mask <= next_granule_mask;
    skid_request_data <= next_data;
    skid_request_host <= next_host;
  end

  // memory request register
  // mem_req_ready only decides whether the register loads, from the skid register or from the granted request. The
  // skid register is chosen by its own valid flop. The load is the enable of the payload's clock gate, one gate
  // behind the pin, instead of a hold mux on 626 flops.
  logic         request_load;
  logic         request_clk;
  logic         load_write;
  logic [33:0]  load_addr;
  logic [14:0]  load_id;
  logic [7:0]   load_granule_mask;
  logic [511:0] load_data;
  logic         load_host;
  logic         request_is_host;

  assign request_load = ~mem_req_valid | mem_req_ready;

  always_comb begin
    if (skid_request_valid) begin
      load_write = skid_request_write;
      load_addr = skid_request_addr;
      load_id = skid_request_id;
      load_granule_mask = skid_request_granule_mask;
      load_data = skid_request_data;
      load_host = skid_request_host;
    end else begin
      load_write = next_write;
      load_addr = next_addr;
      load_id = next_id;
      load_granule_mask = next_granule_mask;
      load_data = next_data;
      load_host = next_host;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mem_req_valid <= 1'b0;
      mem_req_write <= 1'b0;
      request_is_host <= 1'b0;
      skid_request_valid <= 1'b0;
    end else begin
      if (request_load) begin
        mem_req_valid <= skid_request_valid | request_any;
        mem_req_write <= load_write;
        request_is_host <= load_host;
      end
      skid_request_valid <= skid_request_valid ? ~mem_req_ready : (skid_request_load & ~mem_req_ready);
    end
  end

  cla_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    mem_req_addr <= load_addr;
    mem_req_id <= load_id;
    for (int g = 0; g < 8; g++) begin
      mem_req_mask[8*g +: 8] <= {8{load_granule_mask[g]}};
    end
    mem_req_data <= load_data;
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
  logic         return_open;
  logic         return_from_release;
  logic         return_from_skid;
  logic         return_from_entry;
  logic         return_from_null;

  assign entry_kind = entry_response_id[14:13];
  assign entry_host = entry_valid & (entry_kind == cla_pkg::KIND_HOST_READ | entry_kind == cla_pkg::KIND_REISSUE);
  assign entry_keep = entry_host & ~return_open;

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

  // The payload loads on mem_rsp_ready alone, a flop, to keep the late mem_rsp_valid pin off its clock gate.
  logic response_clk;

  cla_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (mem_rsp_ready),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    entry_response_id <= mem_rsp_id;
    entry_response_data <= mem_rsp_data;
  end

  assign meta_rsp_valid = entry_valid & (entry_kind == cla_pkg::KIND_FILL);
  assign meta_rsp_data = entry_response_data[383:0];
  assign rp_rsp_valid = entry_valid & (entry_kind == cla_pkg::KIND_REPACK_READ);
  assign rp_rsp_bin = entry_response_id[5:0];
  assign rp_rsp_data = entry_response_data;

  // skid entry
  // A tracker release takes the return register first, and a class 0 read at the head of the host requests next.
  // The memory side then keeps its response in the skid entry, and mem_rsp_ready falls behind it. A class 0 read
  // therefore never waits for the responses to run out, and the host requests behind it move on.
  assign return_free = ~ret_valid | ret_ready;
  assign return_open = return_free & ~rel_valid & ~host_null_request;
  assign rel_ready = return_free;
  assign skid_load = entry_host & (skid_valid ? return_open : ~return_open);
  assign skid_valid_next = skid_load | (skid_valid & ~return_open);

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

  assign return_from_release = return_free & rel_valid;
  assign return_from_skid = return_open & skid_valid;
  assign return_from_entry = return_open & ~skid_valid & entry_host;
  assign return_from_null = return_free & ~rel_valid & host_null_request;

  always_comb begin
    if (rel_valid)
      return_id = {rel_tag, rel_odd, rel_class};
    else if (host_null_request)
      return_id = null_id;
    else if (skid_valid)
      return_id = skid_id;
    else
      return_id = entry_response_id[12:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
    end else if (return_free) begin
      ret_valid <= rel_valid | skid_valid | entry_host | host_null_request;
    end
  end

  always_ff @(posedge clk) begin
    if (return_free) begin
      ret_tag <= return_id[12:5];
      ret_odd <= return_id[4];
      ret_class <= return_id[3:0];
    end
  end

  logic return_data_clk;

  cla_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_from_release | return_from_skid | return_from_entry),
    .test_enable (scan_en),
    .gated_clk   (return_data_clk)
  );

  // A null entry leaves ret_data as it was, since its class of 0 clears the line in the extract.
  always_ff @(posedge return_data_clk) begin
    if (rel_valid)
      ret_data <= rel_data;
    else if (skid_valid)
      ret_data <= skid_data;
    else
      ret_data <= entry_response_data;
  end

  // queue pointers and credit
  logic bypass_taken;

  assign bypass_taken = queue_empty & ((request_room & select_bypass) | return_from_null);
  assign queue_push = host_valid & ~bypass_taken;
  assign queue_pop = ~queue_empty & ((request_room & select_head) | return_from_null);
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

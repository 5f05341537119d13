// Memory-side model and checks for the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic         mem_req_write,
  input  logic [33:0]  mem_req_addr,
  input  logic [14:0]  mem_req_id,
  input  logic [63:0]  mem_req_mask,
  input  logic [511:0] mem_req_data,

  output logic         mem_rsp_valid,
  input  logic         mem_rsp_ready,
  output logic [14:0]  mem_rsp_id,
  output logic [511:0] mem_rsp_data
);

  typedef struct packed {
    logic [31:0]  epoch;
    logic [63:0]  due;
    logic [14:0]  id;
    logic [33:0]  addr;
    logic [511:0] data;
  } response_t;

  localparam logic [1:0] KIND_FILL = 2'b01;

  // settings written by the test
  int          ready_percent = 100;
  int          latency_min = 1;
  int          latency_max = 1;
  bit          hold = 1'b0;
  bit [33:0]   meta_base = '0;
  int          epoch = 0;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  // contents and ownership
  logic [511:0] store [bit [33:0]];
  int           region_page [bit [27:0]];
  int           meta_page [bit [33:0]];
  int           write_count [bit [33:0]];
  int           full_write_count [bit [33:0]];
  int           fill_count [bit [33:0]];
  logic [511:0] last_meta_write [bit [33:0]];

  // statistics
  longint cycle = 0;
  int     errors = 0;
  longint requests = 0;
  int     reads_by_kind [4] = '{0, 0, 0, 0};
  int     partial_writes = 0;
  int     full_writes = 0;
  int     meta_writes = 0;
  int     fills_total = 0;
  longint responses = 0;
  longint last_request_edge = 0;
  longint last_response_edge = 0;
  logic [33:0] last_request_addr = '0;
  bit          last_request_write = 1'b0;
  logic [63:0] last_request_mask = '0;
  logic [511:0] last_request_data = '0;
  bit           record_writes = 1'b0;
  longint       write_edges [$];

  // published with a nonblocking update, so that every reader sees the state after the previous edge
  int     stale_pending = 0;
  int     pending_reads = 0;
  longint last_activity = 0;

  response_t   waiting [$];
  response_t   current;
  bit          presenting = 1'b0;
  bit          ready_register = 1'b0;
  bit          reset_previous = 1'b1;
  bit          request_held = 1'b0;
  logic [14:0] held_id = '0;
  logic [33:0] held_addr = '0;
  logic        held_write = 1'b0;
  logic [63:0] held_mask = '0;
  logic [511:0] held_data = '0;

  assign mem_req_ready = ready_register && rst_n;

  function automatic void set_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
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

  function automatic logic [511:0] garbage(bit [33:0] address);
    logic [511:0] value;
    longint unsigned h;
    h = {30'd0, address} * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      h ^= h << 13;
      h ^= h >> 7;
      h ^= h << 17;
      value[64*k +: 64] = h;
    end
    return value;
  endfunction

  function automatic logic [511:0] read_bin(bit [33:0] address);
    if (store.exists(address)) return store[address];
    return garbage(address);
  endfunction

  function automatic void write_bin(bit [33:0] address, logic [511:0] value);
    store[address] = value;
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d memory: %s", cycle, text);
  endfunction

  function automatic int writes_at(bit [33:0] address);
    return write_count.exists(address) ? write_count[address] : 0;
  endfunction

  function automatic int full_writes_at(bit [33:0] address);
    return full_write_count.exists(address) ? full_write_count[address] : 0;
  endfunction

  function automatic int fills_at(bit [33:0] address);
    return fill_count.exists(address) ? fill_count[address] : 0;
  endfunction

  function automatic bit in_region(bit [33:0] address);
    return region_page.exists(address[33:6]);
  endfunction

  // A partial mask must cover one line's granules at its offset: 8c bytes from byte 0 (even line) or up to byte 63
  // (odd line). A full mask is a class 8 line, a repacked bin or a metadata record.
  function automatic bit mask_shape_ok(logic [63:0] mask);
    /*verilator unroll_disable*/
    for (int c = 1; c <= 8; c++) begin
      logic [63:0] low;
      low = (c == 8) ? '1 : ((64'd1 << (8 * c)) - 64'd1);
      if (mask == low) return 1'b1;
      if (mask == (low << (64 - 8 * c))) return 1'b1;
    end
    return 1'b0;
  endfunction

  // record format, from the specification's metadata records
  function automatic void check_record(bit [33:0] address, logic [511:0] record);
    logic [33:0]  base;
    int           capacity;
    int           count;
    int           splits;
    logic [1:0]   code;
    int           even_class;
    int           odd_class;
    string        where;
    where = $sformatf("record write-back at %h (page index %0d)", address, meta_page[address]);
    base = record[33:0];
    capacity = int'(record[40:34]);
    count = int'(record[47:41]);
    splits = 0;
    if (record[511:384] != '0) error($sformatf("%s: bits 511:384 not zero", where));
    if (record[127:112] != '0) error($sformatf("%s: reserved bits 127:112 not zero", where));
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      code = record[48 + 2 * i +: 2];
      even_class = int'(record[128 + 8 * i +: 4]);
      odd_class = int'(record[132 + 8 * i +: 4]);
      if (code[1]) error($sformatf("%s: pair %0d has reserved state code %b", where, i, code));
      if (code != 2'b00) splits++;
      if (even_class > 8 || odd_class > 8)
        error($sformatf("%s: pair %0d has classes %0d and %0d", where, i, even_class, odd_class));
      else if (code == 2'b00 && even_class + odd_class > 8)
        error($sformatf("%s: shared pair %0d holds classes %0d + %0d > 8", where, i, even_class, odd_class));
    end
    if (count != 32 + splits) error($sformatf("%s: bin count %0d with %0d split pairs", where, count, splits));
    if (capacity < 32 || capacity > 64) error($sformatf("%s: bin capacity %0d", where, capacity));
    if (count > capacity) error($sformatf("%s: bin count %0d above capacity %0d", where, count, capacity));
    if (!in_region(base) || !in_region(base + 34'(capacity) - 34'd1))
      error($sformatf("%s: bin base %h and capacity %0d outside every known region", where, base, capacity));
  endfunction

  function automatic void accept_request();
    logic [1:0] kind;
    logic [511:0] merged;
    kind = mem_req_id[14:13];
    requests++;
    last_request_edge = cycle;
    last_request_addr = mem_req_addr;
    last_request_write = mem_req_write;
    last_request_mask = mem_req_mask;
    last_request_data = mem_req_data;
    if (mem_req_write) begin
      if (record_writes) write_edges.push_back(cycle);
      if (mem_req_id != '0) error($sformatf("write to %h carries ID %h", mem_req_addr, mem_req_id));
      if (meta_page.exists(mem_req_addr)) begin
        meta_writes++;
        if (mem_req_mask != '1)
          error($sformatf("record write-back at %h with mask %h", mem_req_addr, mem_req_mask));
        check_record(mem_req_addr, mem_req_data);
        last_meta_write[mem_req_addr] = mem_req_data;
      end else begin
        if (!in_region(mem_req_addr)) error($sformatf("write to %h outside every page region", mem_req_addr));
        if (!mask_shape_ok(mem_req_mask))
          error($sformatf("write to %h with mask %h, which is no line at its offset", mem_req_addr, mem_req_mask));
        if (mem_req_mask == '1) full_writes++;
        else partial_writes++;
        cla_tb.u_software.model_memory_write(mem_req_addr, mem_req_mask, mem_req_data);
      end
      merged = read_bin(mem_req_addr);
      /*verilator unroll_disable*/
      for (int b = 0; b < 64; b++) begin
        if (mem_req_mask[b]) merged[8 * b +: 8] = mem_req_data[8 * b +: 8];
      end
      store[mem_req_addr] = merged;
      write_count[mem_req_addr] = writes_at(mem_req_addr) + 1;
      if (mem_req_mask == '1) full_write_count[mem_req_addr] = full_writes_at(mem_req_addr) + 1;
    end else begin
      response_t entry;
      if (mem_req_mask != '0) error($sformatf("read of %h with mask %h", mem_req_addr, mem_req_mask));
      reads_by_kind[kind]++;
      if (kind == KIND_FILL) begin
        fills_total++;
        fill_count[mem_req_addr] = fills_at(mem_req_addr) + 1;
        if (!meta_page.exists(mem_req_addr)) error($sformatf("fill read of %h, which holds no record", mem_req_addr));
      end else if (!in_region(mem_req_addr)) begin
        error($sformatf("read of kind %b at %h outside every page region", kind, mem_req_addr));
      end else begin
        cla_tb.u_software.model_memory_read(mem_req_addr, mem_req_id);
      end
      entry.epoch = epoch;
      entry.due = cycle + latency_min + random_below(latency_max - latency_min + 1);
      entry.id = mem_req_id;
      entry.addr = mem_req_addr;
      entry.data = read_bin(mem_req_addr);
      waiting.push_back(entry);
    end
  endfunction

  function automatic int count_stale();
    int n;
    n = 0;
    foreach (waiting[k]) if (waiting[k].epoch != epoch) n++;
    if (presenting && current.epoch != epoch) n++;
    return n;
  endfunction

  always @(posedge clk) begin : memory_side
    bit in_reset;
    in_reset = !rst_n && !reset_previous;

    // request stream
    if (request_held && rst_n && reset_previous) begin
      if (!mem_req_valid)
        error($sformatf("mem_req_valid fell before its transfer (address %h)", held_addr));
      else if (mem_req_id != held_id || mem_req_addr != held_addr || mem_req_write != held_write
               || mem_req_mask != held_mask || mem_req_data != held_data)
        error($sformatf("request payload changed before its transfer (address %h to %h)", held_addr, mem_req_addr));
    end
    if (in_reset && mem_req_valid) error("mem_req_valid high during core reset");
    if (in_reset && mem_rsp_ready) error("mem_rsp_ready high during core reset");
    if ($isunknown(mem_req_valid) || $isunknown(mem_rsp_ready)) begin
      if (rst_n && reset_previous) error("memory-side control output unknown");
    end
    if (mem_req_valid && mem_req_ready) begin
      if ($isunknown({mem_req_write, mem_req_addr, mem_req_id, mem_req_mask})) error("request fields unknown");
      accept_request();
      last_activity <= cycle;
    end
    request_held = mem_req_valid && !mem_req_ready;
    held_id = mem_req_id;
    held_addr = mem_req_addr;
    held_write = mem_req_write;
    held_mask = mem_req_mask;
    held_data = mem_req_data;

    // response stream
    if (mem_rsp_valid && mem_rsp_ready) begin
      if (in_reset) error("response accepted during core reset");
      presenting = 1'b0;
      responses++;
      last_response_edge = cycle;
      last_activity <= cycle;
    end
    if (!presenting && !hold) begin
      int choices [$];
      choices.delete();
      foreach (waiting[k]) if (waiting[k].due <= cycle) choices.push_back(k);
      if (choices.size() > 0) begin
        int pick;
        pick = choices[random_below(choices.size())];
        current = waiting[pick];
        waiting.delete(pick);
        presenting = 1'b1;
      end
    end
    mem_rsp_valid <= presenting;
    mem_rsp_id <= presenting ? current.id : 15'(next_random());
    mem_rsp_data <= presenting ? current.data : {8{next_random()}};

    ready_register <= random_below(100) < ready_percent;
    stale_pending <= count_stale();
    pending_reads <= waiting.size() + int'(presenting);
    reset_previous = rst_n;
    cycle <= cycle + 1;
  end

  initial begin
    mem_rsp_valid = 1'b0;
    mem_rsp_id = '0;
    mem_rsp_data = '0;
  end

endmodule

// Repack engine. A write that overflows its pair hands its page here: we read the page's bins into a one-page
// buffer, lay the pairs out again with the fit function, and write every new bin in order, each assembled granule
// by granule from the old bins of its two lines. The page moves to a free region when the new layout outgrows its
// own, and it stays protected until the read tracker has released or reissued every read parked on it.
module cla_repack_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // start from FT, held write from AD
  input  logic         start_valid,
  input  logic [39:0]  start_page,
  input  logic [1:0]   start_way,
  input  logic [127:0] start_state,
  input  logic [255:0] start_classes,
  input  logic [5:0]   start_line,
  input  logic         held_valid,
  input  logic [511:0] held_data,

  // repack record for the pipeline compares
  output logic         busy,
  output logic [39:0]  page,
  output logic [1:0]   way,
  output logic [255:0] record_classes,

  // memory port
  output logic         rp_req_valid,
  input  logic         rp_req_ready,
  output logic         rp_req_write,
  output logic [33:0]  rp_req_addr,
  output logic [14:0]  rp_req_id,
  output logic [511:0] rp_req_data,
  input  logic         rp_rsp_valid,
  input  logic [5:0]   rp_rsp_bin,
  input  logic [511:0] rp_rsp_data,
  input  logic         repack_drained,

  // region queues and events
  input  logic         free_valid,
  input  logic [27:0]  free_region,
  output logic         free_pop,
  input  logic         released_ready,
  output logic         released_push,
  output logic [27:0]  released_region,
  output logic         waiting_free,
  output logic         waiting_released,
  output logic         repack_done,
  output logic         relocation,

  // new record to the write-back register
  output logic         update_valid,
  input  logic         update_ready,
  output logic [127:0] update_state,
  output logic [255:0] update_classes,

  // read tracker
  output logic [63:0]  written,
  output logic         write_valid,
  output logic [4:0]   write_pair,
  output logic [1:0]   write_halves,
  output logic [511:0] write_data,
  output logic         updated,
  input  logic [5:0]   lookup_line,
  output logic [33:0]  lookup_addr,
  input  logic         tracker_idle
);

  // An overflow needs a shared pair, so the old layout has at most 63 bins and the last buffer word is free. The
  // held write's shifted line goes there, and its line is read from that word instead of its old bin, so the held
  // bytes need neither a register nor a byte merge.
  localparam logic [5:0] HELD_WORD = 6'd63;

  typedef enum logic [3:0] {
    IDLE,
    HOLD,
    DRAIN,
    READ,
    PLACE,
    WRITE_EVEN,
    WRITE_ODD,
    WRITE_MERGE,
    WRITE_LAST,
    UPDATE,
    RELEASE,
    FINISH
  } step_t;

  step_t        step;

  // ones in a 32-bit vector, as a balanced adder tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] sum2 [16];
    logic [2:0] sum4 [8];
    logic [3:0] sum8 [4];
    logic [4:0] sum16 [2];
    for (int k = 0; k < 16; k++) begin
      sum2[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 8; k++) begin
      sum4[k] = {1'b0, sum2[2*k]} + {1'b0, sum2[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      sum8[k] = {1'b0, sum4[2*k]} + {1'b0, sum4[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      sum16[k] = {1'b0, sum8[2*k]} + {1'b0, sum8[2*k+1]};
    end
    return {1'b0, sum16[0]} + {1'b0, sum16[1]};
  endfunction

  // repack record, with the old layout reduced to the fields the engine reads
  logic         record_clk;
  logic [5:0]   held_line;
  logic [33:0]  old_base;
  logic [6:0]   capacity;
  logic [6:0]   old_count;
  logic [31:0]  old_split;

  cla_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((step == IDLE) & start_valid),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    page <= start_page;
    way <= start_way;
    record_classes <= start_classes;
    held_line <= start_line;
    old_base <= start_state[cla_pkg::BASE_LSB +: cla_pkg::BASE_WIDTH];
    capacity <= start_state[cla_pkg::CAPACITY_LSB +: cla_pkg::CAPACITY_WIDTH];
    old_count <= start_state[cla_pkg::COUNT_LSB +: cla_pkg::COUNT_WIDTH];
    for (int i = 0; i < 32; i++) begin
      old_split[i] <= cla_pkg::pair_split(start_state[cla_pkg::PAIRS_LSB+2*i +: 2]);
    end
  end

  // new layout
  logic [31:0]  fits;
  logic [31:0]  new_split;
  logic [6:0]   new_count;
  logic         over_capacity;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fits[i] = cla_pkg::pair_fits(record_classes[8*i +: 4], record_classes[8*i+4 +: 4]);
    end
  end

  always_ff @(posedge clk) begin
    if (step == HOLD) begin
      new_split <= ~fits;
    end
    if (step == DRAIN) begin
      new_count <= 7'd32 + {1'b0, count_ones(new_split)};
    end
  end

  assign over_capacity = new_count > capacity;

  // region
  logic [33:0]  new_base;
  logic [6:0]   new_capacity;
  logic         relocated;

  assign waiting_free = (step == PLACE) & over_capacity & ~free_valid;
  assign free_pop = (step == PLACE) & over_capacity & free_valid;

  always_ff @(posedge clk) begin
    if (step == PLACE) begin
      if (over_capacity) begin
        new_base <= {free_region, 6'd0};
        new_capacity <= 7'd64;
        relocated <= 1'b1;
        released_region <= old_base[33:6];
      end else begin
        new_base <= old_base;
        new_capacity <= capacity;
        relocated <= 1'b0;
      end
    end
  end

  // walk over the new bins
  logic [4:0]   pair_index;
  logic         second_bin;
  logic [5:0]   old_position;
  logic [5:0]   bin_index;
  logic         pair_split_new;
  logic         pair_split_old;
  logic         stay_in_pair;
  logic         last_bin;
  logic [4:0]   next_pair_index;
  logic [5:0]   next_old_position;
  logic [5:0]   even_source;
  logic [5:0]   odd_source;
  logic [5:0]   next_even_source;
  logic [3:0]   odd_class;

  assign pair_split_new = new_split[pair_index];
  assign pair_split_old = old_split[pair_index];
  assign stay_in_pair = pair_split_new & ~second_bin;
  assign last_bin = (pair_index == 5'd31) & ~stay_in_pair;
  assign next_pair_index = stay_in_pair ? pair_index : pair_index + 5'd1;
  assign next_old_position = stay_in_pair ? old_position : old_position + 6'd1 + {5'd0, pair_split_old};
  assign even_source = (held_line == {pair_index, 1'b0}) ? HELD_WORD : old_position;
  assign odd_source = (held_line == {pair_index, 1'b1}) ? HELD_WORD : old_position + {5'd0, pair_split_old};
  assign next_even_source = (held_line == {next_pair_index, 1'b0}) ? HELD_WORD : next_old_position;
  assign odd_class = record_classes[8*pair_index+4 +: 4];

  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      pair_index <= 5'd0;
      second_bin <= 1'b0;
      old_position <= 6'd0;
      bin_index <= 6'd0;
    end else if ((step == WRITE_MERGE) & ~last_bin) begin
      pair_index <= next_pair_index;
      second_bin <= stay_in_pair;
      old_position <= next_old_position;
      bin_index <= bin_index + 6'd1;
    end
  end

  // granules of the new bin that come from the odd line's source
  logic [7:0]   from_odd;
  logic [7:0]   odd_granules;
  logic [4:0]   merge_pair;
  logic [1:0]   merge_halves;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      odd_granules[g] = pair_split_new ? second_bin : ({1'b0, odd_class} + 5'(g) >= 5'd8);
    end
  end

  always_ff @(posedge clk) begin
    if (step == WRITE_ODD) begin
      from_odd <= odd_granules;
      merge_pair <= pair_index;
      merge_halves <= pair_split_new ? {second_bin, ~second_bin} : 2'b11;
    end
  end

  // one-page buffer
  logic         buffer_enable;
  logic         buffer_write;
  logic [5:0]   buffer_address;
  logic [511:0] buffer_write_data;
  logic [511:0] buffer_read_data;

  // WRITE_MERGE is entered only when the request register will be free, so a bin is never refused there. A bin
  // that finds the register still waiting in WRITE_ODD is read again.
  always_comb begin
    buffer_enable = rp_rsp_valid;
    buffer_write = 1'b1;
    buffer_address = rp_rsp_bin;
    case (step)
      HOLD: begin
        buffer_enable = held_valid;
        buffer_address = HELD_WORD;
      end
      WRITE_EVEN: begin
        buffer_enable = 1'b1;
        buffer_write = 1'b0;
        buffer_address = even_source;
      end
      WRITE_ODD: begin
        buffer_enable = 1'b1;
        buffer_write = 1'b0;
        buffer_address = odd_source;
      end
      WRITE_MERGE: begin
        buffer_enable = ~last_bin;
        buffer_write = 1'b0;
        buffer_address = next_even_source;
      end
      default: ;
    endcase
  end

  // Two decoded selects let each bit map to one and-or gate instead of a mux.
  logic         write_held;
  logic         write_response;

  assign write_held = step == HOLD;
  assign write_response = step != HOLD;
  assign buffer_write_data = (held_data & {512{write_held}}) | (rp_rsp_data & {512{write_response}});

  for (genvar h = 0; h < 2; h++) begin : gen_half
    cla_sram_64x256 u_buffer_ram (
      .clk        (clk),
      .enable     (buffer_enable),
      .write      (buffer_write),
      .address    (buffer_address),
      .write_data (buffer_write_data[256*h +: 256]),
      .read_data  (buffer_read_data[256*h +: 256])
    );
  end

  // request register
  logic [6:0]   read_index;
  logic [6:0]   received;
  logic         request_free;
  logic         read_load;
  logic         out_clk;
  logic [33:0]  address_base;
  logic [6:0]   address_offset;

  assign request_free = ~rp_req_valid | rp_req_ready;
  assign read_load = (step == READ) & (read_index != old_count) & request_free;
  assign address_base = (step == WRITE_MERGE) ? new_base : old_base;
  assign address_offset = (step == WRITE_MERGE) ? {1'b0, bin_index} : read_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      rp_req_valid <= 1'b0;
    end else begin
      rp_req_valid <= read_load | (step == WRITE_MERGE) | (rp_req_valid & ~rp_req_ready);
    end
  end

  // The request ID of a repack read is its kind, a constant, and the old bin index; only the index is registered,
  // for the reason given at the read tracker's reissue ID.
  logic [5:0]  rp_req_index;

  assign rp_req_id = {cla_pkg::KIND_REPACK_READ, 7'd0, rp_req_index};

  always_ff @(posedge clk) begin
    if (read_load | (step == WRITE_MERGE)) begin
      rp_req_write <= step == WRITE_MERGE;
      rp_req_addr <= address_base + {27'd0, address_offset};
    end
    if (read_load) begin
      rp_req_index <= read_index[5:0];
    end
  end

  // A new bin is assembled in the request register itself. WRITE_ODD loads the even line's source bin whole, once
  // the register is free, and WRITE_MERGE overwrites the granules that come from the odd line's source.
  for (genvar g = 0; g < 8; g++) begin : gen_granule
    logic        granule_clk;
    logic [63:0] granule;

    cla_clock_gate u_granule_gate (
      .clk         (clk),
      .enable      (((step == WRITE_ODD) & request_free) | ((step == WRITE_MERGE) & from_odd[g])),
      .test_enable (scan_en),
      .gated_clk   (granule_clk)
    );

    always_ff @(posedge granule_clk) begin
      granule <= buffer_read_data[64*g +: 64];
    end

    assign rp_req_data[64*g +: 64] = granule;
  end

  cla_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (step == WRITE_MERGE),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    write_pair <= merge_pair;
    write_halves <= merge_halves;
  end

  // A bin is announced in the cycle the port takes it, while the register still holds it.
  assign write_valid = rp_req_valid & rp_req_ready & rp_req_write;
  assign write_data = rp_req_data;

  always_ff @(posedge clk) begin
    if (step == IDLE) begin
      read_index <= 7'd0;
      received <= 7'd0;
    end else begin
      if (read_load) begin
        read_index <= read_index + 7'd1;
      end
      if (rp_rsp_valid) begin
        received <= received + 7'd1;
      end
    end
  end

  // lines written
  always_ff @(posedge clk) begin
    if (reset | (step == IDLE)) begin
      written <= 64'd0;
    end else if (write_valid) begin
      written[2*write_pair] <= written[2*write_pair] | write_halves[0];
      written[2*write_pair+1] <= written[2*write_pair+1] | write_halves[1];
    end
  end

  // new record
  logic [63:0]  new_pair_state;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      new_pair_state[2*i +: 2] = new_split[i] ? cla_pkg::PAIR_SPLIT : cla_pkg::PAIR_SHARED;
    end
  end

  assign update_valid = step == UPDATE;
  assign update_state = {16'd0, new_pair_state, new_count, new_capacity, new_base};
  assign update_classes = record_classes;

  // new address of a parked line
  logic [4:0]   lookup_pair;
  logic [31:0]  lookup_below;
  logic [6:0]   lookup_index;

  assign lookup_pair = lookup_line[5:1];
  assign lookup_below = new_split & ~(32'hFFFF_FFFF << lookup_pair);
  assign lookup_index = {2'd0, lookup_pair} + {1'd0, count_ones(lookup_below)} + {6'd0, lookup_line[0] & new_split[lookup_pair]};
  assign lookup_addr = new_base + {27'd0, lookup_index};

  // release and end
  assign released_push = (step == RELEASE) & released_ready;
  assign waiting_released = (step == RELEASE) & ~released_ready;
  assign updated = step == FINISH;
  assign busy = step != IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      repack_done <= 1'b0;
      relocation <= 1'b0;
    end else begin
      repack_done <= (step == FINISH) & tracker_idle;
      relocation <= free_pop;
    end
  end

  // one repack at a time, held write right behind its start
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~start_valid | (step == IDLE));
      assert (~held_valid | (step == HOLD));
    end
  end

  // steps
  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (start_valid) begin
            step <= HOLD;
          end
        end
        HOLD: begin
          if (held_valid) begin
            step <= DRAIN;
          end
        end
        DRAIN: begin
          if (repack_drained) begin
            step <= READ;
          end
        end
        READ: begin
          if ((read_index == old_count) & (received == old_count)) begin
            step <= PLACE;
          end
        end
        PLACE: begin
          if (~over_capacity | free_valid) begin
            step <= WRITE_EVEN;
          end
        end
        WRITE_EVEN: begin
          step <= WRITE_ODD;
        end
        WRITE_ODD: begin
          if (request_free) begin
            step <= WRITE_MERGE;
          end else begin
            step <= WRITE_EVEN;
          end
        end
        WRITE_MERGE: begin
          if (last_bin) begin
            step <= WRITE_LAST;
          end else begin
            step <= WRITE_ODD;
          end
        end
        WRITE_LAST: begin
          if (~rp_req_valid) begin
            step <= UPDATE;
          end
        end
        UPDATE: begin
          if (update_ready & relocated) begin
            step <= RELEASE;
          end else if (update_ready) begin
            step <= FINISH;
          end
        end
        RELEASE: begin
          if (released_ready) begin
            step <= FINISH;
          end
        end
        FINISH: begin
          if (tracker_idle) begin
            step <= IDLE;
          end
        end
        default: begin
          step <= IDLE;
        end
      endcase
    end
  end

endmodule

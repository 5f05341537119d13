// Metadata cache with the RD, TS and FT stages of the request pipeline. RD reads all 16 macros at the set index, and
// TS compares the tags and loads the request's own record from the hit way, from the write-back or open page
// register, or from the write in FT when that write is to the same page (the same-page bypass). FT runs the buddy fit
// on that one register, updates the open page and closes the previous one into the write-back register, whose macro
// write takes an issue slot planned in TS. A miss is blocking: the pipeline replays, the open page is closed, and the
// victim is written back if dirty before the fill.
module cla_metadata_cache (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // issue from the request queue
  input  logic         issue_valid,
  input  logic         issue_write,
  input  logic [45:0]  issue_addr,
  input  logic [3:0]   issue_class,
  input  logic [7:0]   issue_tag,
  input  logic [2:0]   issue_index,
  output logic         issue_hold,
  output logic         replay,
  output logic         retire,
  output logic         sweep_done,

  // configuration
  input  logic [33:0]  meta_base,

  // miss handler
  output logic         meta_req_valid,
  input  logic         meta_req_ready,
  output logic         meta_req_write,
  output logic [33:0]  meta_req_addr,
  output logic [383:0] meta_req_data,
  input  logic         meta_rsp_valid,
  input  logic [383:0] meta_rsp_data,

  // repack record
  input  logic         repack_busy,
  input  logic [39:0]  repack_page,
  input  logic [1:0]   repack_way,
  input  logic [255:0] repack_classes,

  // repack start
  output logic         start_valid,
  output logic [39:0]  start_page,
  output logic [1:0]   start_way,
  output logic [127:0] start_state,
  output logic [255:0] start_classes,
  output logic [5:0]   start_line,

  // new record from the repack engine
  input  logic         update_valid,
  output logic         update_ready,
  input  logic [127:0] update_state,
  input  logic [255:0] update_classes,

  // tracker room
  input  logic         park_room,

  // FT fit
  output logic [5:0]   fit_line,
  output logic [63:0]  fit_line_select,
  output logic [8:0]   fit_allowed,
  output logic [31:0]  fit_pairs_below,
  output logic [255:0] own_classes,
  output logic [63:0]  own_pairs,
  input  logic         overflow,

  // FT to AD
  output logic         ad_load,
  output logic [2:0]   ad_action,
  output logic [5:0]   ad_line,
  output logic [3:0]   ad_class,
  output logic [7:0]   ad_tag,
  output logic [2:0]   ad_index,
  output logic [33:0]  ad_base,

  // events
  output logic         miss_event
);

  localparam int PAIRS_LSB = cla_pkg::PAIRS_LSB;
  localparam int BASE_LSB = cla_pkg::BASE_LSB;
  localparam int RECORD_CLASSES_LSB = cla_pkg::RECORD_CLASSES_LSB;

  // The record registers keep the packing state below its reserved bits, which are written as 0.
  localparam int STATE_WIDTH = cla_pkg::STATE_WIDTH;
  localparam int RESERVED_WIDTH = RECORD_CLASSES_LSB - STATE_WIDTH;

  // miss handler states
  localparam logic [3:0] MISS_IDLE = 4'd0;
  localparam logic [3:0] MISS_CLOSE = 4'd1;
  localparam logic [3:0] MISS_SETTLE = 4'd2;
  localparam logic [3:0] MISS_READ = 4'd3;
  localparam logic [3:0] MISS_CHOOSE = 4'd4;
  localparam logic [3:0] MISS_VICTIM = 4'd5;
  localparam logic [3:0] MISS_EVICT = 4'd6;
  localparam logic [3:0] MISS_FILL = 4'd7;
  localparam logic [3:0] MISS_WAIT = 4'd8;
  localparam logic [3:0] MISS_WRITE = 4'd9;

  // stage registers
  logic         rd_valid;
  logic         rd_write;
  logic [39:0]  rd_page;
  logic [5:0]   rd_line;
  logic [3:0]   rd_class;
  logic [7:0]   rd_tag;
  logic [2:0]   rd_index;

  logic         ts_valid;
  logic         ts_write;
  logic [39:0]  ts_page;
  logic [5:0]   ts_line;
  logic [3:0]   ts_class;
  logic [7:0]   ts_tag;
  logic [2:0]   ts_index;

  logic         ft_valid;
  logic         ft_write;
  logic [39:0]  ft_page;
  logic [5:0]   ft_line;
  logic [63:0]  ft_line_select;
  logic [8:0]   ft_allowed;
  logic [31:0]  ft_pairs_below;
  logic [3:0]   ft_class;
  logic [7:0]   ft_tag;
  logic [2:0]   ft_index;
  logic         ft_miss;
  logic [1:0]   ft_way;
  logic         ft_follows_write;
  logic         ft_repack_match;
  logic         ft_close;
  logic [STATE_WIDTH-1:0] own_state;
  logic [255:0] own_record_classes;

  // open page
  logic         op_valid;
  logic [39:0]  op_page;
  logic [1:0]   op_way;
  logic [STATE_WIDTH-1:0] op_state;
  logic [255:0] op_classes;

  // write-back register
  logic         wb_write;
  logic         wb_dirty;
  logic [39:0]  wb_page;
  logic [1:0]   wb_way;
  logic [STATE_WIDTH-1:0] wb_state;
  logic [255:0] wb_classes;
  logic         victim_dirty;

  // control
  logic         replay_pending;
  logic         started;
  logic         bubble;
  logic         wait_busy;
  logic         wait_room;
  logic [3:0]   miss_state;
  logic [39:0]  miss_page;
  logic [25:0]  victim_tag_q;
  logic [1:0]   victim_way_q;
  logic [7:0]   sweep_index;
  logic         sweeping;
  logic [2:0]   plru [256];

  assign sweeping = !sweep_done;

  // macros
  logic [3:0]         tag_enable;
  logic [3:0]         record_enable;
  logic               macro_write;
  logic [7:0]         macro_address;
  logic [33:0]        tag_write_data;
  logic [33:0]        tag_read [4];
  logic [127:0]       state_read [4];
  logic [127:0]       class_low_read [4];
  logic [127:0]       class_high_read [4];

  always_comb begin
    tag_enable = '0;
    record_enable = '0;
    macro_write = 1'b0;
    macro_address = rd_page[7:0];
    tag_write_data = {1'b1, wb_dirty, wb_page[39:8]};
    if (sweeping) begin
      tag_enable = 4'b1111;
      macro_write = 1'b1;
      macro_address = sweep_index;
      tag_write_data = '0;
    end else if (wb_write) begin
      tag_enable = 4'b0001 << wb_way;
      record_enable = 4'b0001 << wb_way;
      macro_write = 1'b1;
      macro_address = wb_page[7:0];
    end else if (miss_state == MISS_READ) begin
      tag_enable = 4'b1111;
      record_enable = 4'b1111;
      macro_address = miss_page[7:0];
    end else if (rd_valid) begin
      tag_enable = 4'b1111;
      record_enable = 4'b1111;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : gen_way
    cla_sram_256x34 u_tag_ram (
      .clk        (clk),
      .enable     (tag_enable[w]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (tag_write_data),
      .read_data  (tag_read[w])
    );

    cla_sram_256x128 u_state_ram (
      .clk        (clk),
      .enable     (record_enable[w]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data ({RESERVED_WIDTH'(0), wb_state}),
      .read_data  (state_read[w])
    );

    cla_sram_256x128 u_class_low_ram (
      .clk        (clk),
      .enable     (record_enable[w]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (wb_classes[127:0]),
      .read_data  (class_low_read[w])
    );

    cla_sram_256x128 u_class_high_ram (
      .clk        (clk),
      .enable     (record_enable[w]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (wb_classes[255:128]),
      .read_data  (class_high_read[w])
    );
  end

  // RD
  always_ff @(posedge clk) begin
    if (reset)
      rd_valid <= 1'b0;
    else
      rd_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    rd_write <= issue_write;
    rd_page <= issue_addr[45:6];
    rd_line <= issue_addr[5:0];
    rd_class <= issue_class;
    rd_tag <= issue_tag;
    rd_index <= issue_index;
  end

  // TS: tag compare
  logic [3:0]   hit;
  logic         ts_miss;
  logic [1:0]   hit_way;
  logic [3:0]   victim_select;
  logic [3:0]   way_select;
  logic [STATE_WIDTH-1:0] way_state;
  logic [255:0] way_classes;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit[w] = tag_read[w][cla_pkg::TAG_VALID] && tag_read[w][31:0] == ts_page[39:8];
    end
  end

  assign ts_miss = hit == 4'b0000;
  assign hit_way = {hit[3] | hit[2], hit[3] | hit[1]};

  // Way select, shared with the victim read of a miss. A request whose record comes from a register selects no
  // way, so the register joins the same AND-OR and the late hit vector passes one level only.
  logic         take_follow;
  logic         take_write_back;
  logic         take_open;
  logic [255:0] updated_classes;

  assign way_select = miss_state == MISS_CHOOSE ? victim_select :
                      hit & {4{!take_follow && !take_write_back && !take_open}};

  always_comb begin
    way_state = '0;
    way_classes = '0;
    for (int w = 0; w < 4; w++) begin
      way_state |= {STATE_WIDTH{way_select[w]}} & state_read[w][STATE_WIDTH-1:0];
      way_classes |= {256{way_select[w]}} & {class_high_read[w], class_low_read[w]};
    end
  end

  // TS: page compares against the record registers and the request in FT
  // The compares behind the record select are made in RD, against the registers as they stand then, because the
  // stage registers always advance. TS only picks the compare that matches what each register loaded at the edge.
  logic ts_same_ft;
  logic ts_same_last_ft;
  logic ts_same_last_open;
  logic ts_same_last_repack;
  logic op_reloaded;
  logic wb_from_open;
  logic wb_from_update;
  logic match_open;
  logic match_write_back;
  logic match_repack;
  logic match_ft;
  logic ft_writes;
  logic close_next;
  logic kill;

  always_ff @(posedge clk) begin
    ts_same_ft <= rd_page == ts_page;
    ts_same_last_ft <= rd_page == ft_page;
    ts_same_last_open <= rd_page == op_page;
    ts_same_last_repack <= rd_page == repack_page;
  end

  assign match_open = op_valid && (op_reloaded ? ts_same_last_ft : ts_same_last_open);
  assign match_write_back = wb_write && ((wb_from_open && ts_same_last_open) || (wb_from_update && ts_same_last_repack));
  assign take_follow = ft_writes && match_ft;
  assign take_write_back = match_write_back && !take_follow;
  assign take_open = match_open && !match_write_back && !take_follow;
  assign match_repack = repack_busy && repack_page == ts_page;
  assign match_ft = ts_same_ft;
  assign ft_writes = ft_valid && ft_write;

  // A write closes the page that will be open when it reaches FT, and the macro write of that page needs the issue
  // slot two cycles from now. A close that does not happen in the end only costs that slot.
  assign close_next = ts_write && (ft_writes ? !match_ft : (op_valid && !match_open));

  // FT: replay causes, all from registers
  logic under_repack;
  logic cause_miss;
  logic cause_write;
  logic cause_read;
  logic replay_now;
  logic proceed;

  assign under_repack = ft_repack_match || (ft_follows_write && started);
  assign cause_miss = ft_valid && ft_miss;
  assign cause_write = ft_valid && ft_write && under_repack;
  assign cause_read = ft_valid && !ft_write && under_repack && (!repack_busy || !park_room);
  assign replay_now = !replay_pending && (cause_miss || cause_write || cause_read);
  assign proceed = ft_valid && !replay_pending && !replay_now;
  assign kill = replay_now || replay_pending;

  // TS to FT
  always_ff @(posedge clk) begin
    if (reset) begin
      ts_valid <= 1'b0;
      ft_valid <= 1'b0;
    end else begin
      ts_valid <= rd_valid && !kill;
      ft_valid <= ts_valid && !kill;
    end
  end

  always_ff @(posedge clk) begin
    ts_write <= rd_write;
    ts_page <= rd_page;
    ts_line <= rd_line;
    ts_class <= rd_class;
    ts_tag <= rd_tag;
    ts_index <= rd_index;
  end

  always_ff @(posedge clk) begin
    ft_write <= ts_write;
    ft_page <= ts_page;
    ft_line <= ts_line;
    ft_line_select <= 64'd1 << ts_line;
    ft_pairs_below <= ~(32'hFFFF_FFFF << ts_line[5:1]);
    for (int k = 0; k < 9; k++) begin
      ft_allowed[k] <= cla_pkg::pair_fits(ts_class, 4'(k));
    end
    ft_class <= ts_class;
    ft_tag <= ts_tag;
    ft_index <= ts_index;
    ft_miss <= ts_miss;
    ft_way <= hit_way;
    ft_follows_write <= take_follow;
    ft_repack_match <= match_repack;
    ft_close <= close_next;
  end

  logic own_clk;

  // The victim's record of a miss also passes through here, so the macro outputs feed one register only.
  cla_clock_gate u_own_gate (
    .clk         (clk),
    .enable      (ts_valid || miss_state == MISS_CHOOSE),
    .test_enable (scan_en),
    .gated_clk   (own_clk)
  );

  // A request right behind a write to its page takes that write's updated record, which is newer than any other
  // source, so the fit in FT reads this one register whatever the source.
  always_ff @(posedge own_clk) begin
    own_state <= way_state | ({STATE_WIDTH{take_follow}} & own_state) | ({STATE_WIDTH{take_write_back}} & wb_state) |
                 ({STATE_WIDTH{take_open}} & op_state);
    own_record_classes <= way_classes | ({256{take_follow}} & updated_classes) |
                          ({256{take_write_back}} & wb_classes) | ({256{take_open}} & op_classes);
  end

  // FT: class update and read class
  logic [3:0] read_class;

  // The line index also arrives one-hot, so the class selects and the update stay flat AND-OR trees of low fanout.
  always_comb begin
    read_class = '0;
    for (int j = 0; j < 64; j++) begin
      updated_classes[4*j +: 4] = ft_line_select[j] ? ft_class : own_record_classes[4*j +: 4];
      read_class |= {4{ft_line_select[j]}} & (under_repack ? repack_classes[4*j +: 4] : own_record_classes[4*j +: 4]);
    end
  end

  assign fit_line = ft_line;
  assign fit_line_select = ft_line_select;
  assign fit_allowed = ft_allowed;
  assign fit_pairs_below = ft_pairs_below;
  assign own_classes = own_record_classes;
  assign own_pairs = own_state[PAIRS_LSB +: 64];

  // FT: write decisions
  logic write_ok;
  logic repack_engaged;
  logic write_blocked;
  logic write_start;
  logic write_commit;
  logic close;
  logic read_ok;

  assign write_ok = proceed && ft_write;
  assign repack_engaged = repack_busy || started;
  assign write_blocked = write_ok && overflow && repack_engaged;
  assign write_start = write_ok && overflow && !repack_engaged;
  assign write_commit = write_ok && !overflow;
  assign read_ok = proceed && !ft_write;

  // The close does not wait for the fit: closing a page early is always safe.
  assign close = write_ok && ft_close && op_valid;

  assign start_valid = write_start;
  assign start_page = ft_page;
  assign start_way = ft_way;
  assign start_state = {RESERVED_WIDTH'(0), own_state};
  assign start_classes = updated_classes;
  assign start_line = ft_line;

  // FT to AD
  always_comb begin
    ad_load = 1'b0;
    ad_action = cla_pkg::ACTION_READ;
    if (write_start) begin
      ad_load = 1'b1;
      ad_action = cla_pkg::ACTION_HELD;
    end else if (write_commit) begin
      ad_load = ft_class != 4'd0;
      ad_action = cla_pkg::ACTION_WRITE;
    end else if (read_ok) begin
      ad_load = 1'b1;
      if (read_class == 4'd0)
        ad_action = cla_pkg::ACTION_NULL;
      else if (under_repack)
        ad_action = cla_pkg::ACTION_PARK;
      else
        ad_action = cla_pkg::ACTION_READ;
    end
  end

  assign ad_line = ft_line;
  assign ad_class = ft_write ? ft_class : read_class;
  assign ad_tag = ft_tag;
  assign ad_index = ft_index;
  assign ad_base = own_state[BASE_LSB +: 34];

  // open page
  logic miss_close;
  logic op_clk;

  assign miss_close = miss_state == MISS_CLOSE && op_valid;

  cla_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (write_commit),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_page <= ft_page;
    op_way <= ft_way;
    op_state <= own_state;
    op_classes <= updated_classes;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      op_reloaded <= 1'b0;
    end else begin
      op_valid <= write_commit || (op_valid && !close && !write_start && !miss_close);
      op_reloaded <= write_commit;
    end
  end

  // write-back register
  logic       update_take;
  logic       fill_take;
  logic       wb_load;
  logic       wb_clk;
  logic [1:0] victim_way;

  assign update_take = update_valid && update_ready;
  assign fill_take = miss_state == MISS_WAIT && meta_rsp_valid;
  assign wb_load = close || miss_close || update_take || fill_take;

  cla_clock_gate u_write_back_gate (
    .clk         (clk),
    .enable      (wb_load),
    .test_enable (scan_en),
    .gated_clk   (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    if (close || miss_close) begin
      wb_page <= op_page;
      wb_way <= op_way;
      wb_state <= op_state;
      wb_classes <= op_classes;
    end else if (update_take) begin
      wb_page <= repack_page;
      wb_way <= repack_way;
      wb_state <= update_state[STATE_WIDTH-1:0];
      wb_classes <= update_classes;
    end else begin
      wb_page <= miss_page;
      wb_way <= victim_way_q;
      wb_state <= meta_rsp_data[STATE_WIDTH-1:0];
      wb_classes <= meta_rsp_data[RECORD_CLASSES_LSB +: 256];
    end
  end

  // The write-back register is written to the macros in the cycle after its load, and only then can a request in
  // TS take it. A fill is never taken so, because issue is held through the whole miss.
  always_ff @(posedge clk) begin
    if (reset) begin
      wb_write <= 1'b0;
      wb_dirty <= 1'b0;
      wb_from_open <= 1'b0;
      wb_from_update <= 1'b0;
    end else begin
      wb_write <= close || miss_close || update_take || fill_take;
      wb_from_open <= close || miss_close;
      wb_from_update <= update_take && !close && !miss_close;
      if (wb_load)
        wb_dirty <= !fill_take;
    end
  end

  // Issue slots: a planned close and an accepted repack update each take the slot in which their macro write runs.
  // The update is offered only in a cycle whose slot no close or miss can claim.
  logic bubble_next;
  logic update_ready_next;

  assign bubble_next = ts_valid && !kill && close_next;
  assign update_ready_next = update_valid && !update_ready && !bubble_next && !cause_miss &&
                             miss_state == MISS_IDLE && !sweeping;

  always_ff @(posedge clk) begin
    if (reset) begin
      bubble <= 1'b0;
      update_ready <= 1'b0;
    end else begin
      bubble <= bubble_next;
      update_ready <= update_ready_next;
    end
  end

  // replay and its wait
  always_ff @(posedge clk) begin
    if (reset) begin
      replay_pending <= 1'b0;
      retire <= 1'b0;
      started <= 1'b0;
      wait_busy <= 1'b0;
      wait_room <= 1'b0;
    end else begin
      replay_pending <= write_blocked;
      retire <= proceed && !write_blocked;
      started <= write_start;
      wait_busy <= (wait_busy && repack_busy) || (replay_now && cause_write) || write_blocked;
      wait_room <= (wait_room && repack_busy && !park_room) || (replay_now && cause_read && !cause_write);
    end
  end

  assign replay = kill;
  assign issue_hold = kill || sweeping || miss_state != MISS_IDLE || wait_busy || wait_room || bubble || update_ready;

  // miss handler
  logic [2:0] victim_plru;
  logic [3:0] excluded;
  logic [3:0] invalid_ways;
  logic [1:0] plru_way;
  logic [33:0] victim_tag;
  logic       miss_start;

  assign miss_start = replay_now && cause_miss;
  assign miss_event = miss_start;

  assign victim_plru = plru[miss_page[7:0]];
  assign excluded = (repack_busy && repack_page[7:0] == miss_page[7:0]) ? 4'b0001 << repack_way : 4'b0000;

  // tree PLRU: bit 0 picks the half, bits 1 and 2 the way within it; an excluded way gives way to its neighbor
  always_comb begin
    plru_way = victim_plru[0] ? {1'b1, victim_plru[2]} : {1'b0, victim_plru[1]};
    if (excluded[plru_way])
      plru_way = plru_way ^ 2'd1;
  end

  // Everything but the tag valid bits is settled while the set is read, so CHOOSE sees registers only. No repack
  // can start during a miss, so the excluded way cannot change in between.
  logic [3:0] excluded_q;
  logic [1:0] plru_way_q;

  always_ff @(posedge clk) begin
    if (miss_state == MISS_READ) begin
      excluded_q <= excluded;
      plru_way_q <= plru_way;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      invalid_ways[w] = !tag_read[w][cla_pkg::TAG_VALID] && !excluded_q[w];
    end
  end

  always_comb begin
    if (invalid_ways[0])
      victim_way = 2'd0;
    else if (invalid_ways[1])
      victim_way = 2'd1;
    else if (invalid_ways[2])
      victim_way = 2'd2;
    else if (invalid_ways[3])
      victim_way = 2'd3;
    else
      victim_way = plru_way_q;
  end

  assign victim_select = 4'b0001 << victim_way;
  assign victim_tag = tag_read[victim_way];

  always_ff @(posedge clk) begin
    if (miss_start)
      miss_page <= ft_page;
  end

  always_ff @(posedge clk) begin
    if (miss_state == MISS_CHOOSE) begin
      victim_tag_q <= victim_tag[25:0];
      victim_way_q <= victim_way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_state <= MISS_IDLE;
      victim_dirty <= 1'b0;
    end else begin
      case (miss_state)
        MISS_IDLE:
          if (miss_start)
            miss_state <= MISS_CLOSE;
        MISS_CLOSE:
          miss_state <= MISS_SETTLE;
        MISS_SETTLE:
          miss_state <= MISS_READ;
        MISS_READ:
          miss_state <= MISS_CHOOSE;
        MISS_CHOOSE: begin
          victim_dirty <= victim_tag[cla_pkg::TAG_VALID] && victim_tag[cla_pkg::TAG_DIRTY];
          miss_state <= MISS_VICTIM;
        end
        MISS_VICTIM:
          miss_state <= MISS_EVICT;
        MISS_EVICT:
          if (!victim_dirty || meta_req_ready)
            miss_state <= MISS_FILL;
        MISS_FILL:
          if (meta_req_ready)
            miss_state <= MISS_WAIT;
        MISS_WAIT:
          if (meta_rsp_valid)
            miss_state <= MISS_WRITE;
        default:
          miss_state <= MISS_IDLE;
      endcase
    end
  end

  assign meta_req_valid = (miss_state == MISS_EVICT && victim_dirty) || miss_state == MISS_FILL;
  assign meta_req_write = miss_state == MISS_EVICT;
  // The record address is added one state ahead, so the request leaves from a register.
  logic [33:0] meta_addr_q;

  always_ff @(posedge clk) begin
    if (miss_state == MISS_VICTIM)
      meta_addr_q <= meta_base + {victim_tag_q, miss_page[7:0]};
    else if (miss_state == MISS_EVICT && (!victim_dirty || meta_req_ready))
      meta_addr_q <= meta_base + miss_page[33:0];
  end

  assign meta_req_addr = meta_addr_q;
  // The victim's record stays in the request's own record register from CHOOSE until it is written back, since
  // issue is held through the whole miss.
  assign meta_req_data = {own_record_classes, RESERVED_WIDTH'(0), own_state};

  // PLRU update on every hit in FT and on each fill. The bits have no reset: a set's victim comes from its invalid
  // ways until all four have been filled, and each fill writes the bits that the next choice reads.
  logic       touch;
  logic [7:0] touch_set;
  logic [1:0] touch_way;

  assign touch = (proceed && !ft_miss) || miss_state == MISS_WRITE;
  assign touch_set = miss_state == MISS_WRITE ? miss_page[7:0] : ft_page[7:0];
  assign touch_way = miss_state == MISS_WRITE ? wb_way : ft_way;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 256; s++) begin
      if (touch && touch_set == 8'(s)) begin
        plru[s][0] <= !touch_way[1];
        if (touch_way[1])
          plru[s][2] <= !touch_way[0];
        else
          plru[s][1] <= !touch_way[0];
      end
    end
  end

  // tag sweep after a core reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_index <= 8'd0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 8'd1;
      if (sweep_index == 8'd255)
        sweep_done <= 1'b1;
    end
  end

endmodule

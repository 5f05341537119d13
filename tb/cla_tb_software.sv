// Page set-up and register software for the Sharjah-CLA testbench
`timescale 1ns/1ps

module cla_tb_software;

  localparam logic [33:0] META_BASE = 34'h3_0000_0000;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_META_BASE_LO = 12'h008;
  localparam logic [11:0] REG_META_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_FREE_PUSH    = 12'h010;
  localparam logic [11:0] REG_RELEASED_POP = 12'h014;
  localparam logic [11:0] REG_QUEUE_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h020;
  localparam logic [11:0] REG_CLASS_ERRORS = 12'h024;
  localparam logic [11:0] REG_WRITES       = 12'h028;
  localparam logic [11:0] REG_READS        = 12'h02C;
  localparam logic [11:0] REG_REPACKS      = 12'h030;
  localparam logic [11:0] REG_MISSES       = 12'h034;
  localparam logic [11:0] REG_RELOCATIONS  = 12'h038;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  typedef struct packed {
    logic [33:0]  base;
    logic [6:0]   capacity;
    logic [31:0]  split;
    logic [255:0] classes;
  } layout_t;

  layout_t layouts [logic [39:0]];
  int      region_count = 0;
  bit      region_used [int];
  int      recycled [$];
  bit      service_enable = 1'b0;
  bit      service_running = 1'b0;
  int      errors = 0;
  longint unsigned random_state = 64'h5851_F42D_4C95_7F2D;

  function automatic void set_seed(int seed);
    random_state = 64'h5851_F42D_4C95_7F2D ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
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

  function automatic void error(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d software: %s", cla_tb.cycle, text);
  endfunction

  // addresses
  function automatic logic [39:0] page_number(int tag, int set);
    return {32'(tag), 8'(set)};
  endfunction

  function automatic logic [45:0] line_address(logic [39:0] page, int line);
    return {page, 6'(line)};
  endfunction

  function automatic logic [33:0] record_address(logic [39:0] page);
    return META_BASE + page[33:0];
  endfunction

  // layout arithmetic of pairs and bins
  function automatic int class_of(layout_t layout, int line);
    return int'(layout.classes[4 * line +: 4]);
  endfunction

  function automatic void set_class(inout layout_t layout, input int line, input int line_class);
    layout.classes[4 * line +: 4] = 4'(line_class);
  endfunction

  function automatic int split_count(layout_t layout);
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) n += int'(layout.split[i]);
    return n;
  endfunction

  function automatic int bin_index(layout_t layout, int line);
    int pair;
    int index;
    pair = line / 2;
    index = pair;
    /*verilator unroll_disable*/
    for (int i = 0; i < pair; i++) index += int'(layout.split[i]);
    if (line % 2 == 1 && layout.split[pair]) index++;
    return index;
  endfunction

  function automatic logic [33:0] bin_address(logic [39:0] page, int line);
    return layouts[page].base + 34'(bin_index(layouts[page], line));
  endfunction

  function automatic layout_t fresh_layout();
    layout_t layout;
    layout = '0;
    return layout;
  endfunction

  // random classes; split pairs with the given percentage, shared pairs always within the fit rule
  function automatic layout_t random_layout(int split_percent, int max_class = 8);
    layout_t layout;
    layout = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      int even_class;
      int odd_class;
      if (random_below(100) < split_percent) begin
        layout.split[i] = 1'b1;
        even_class = random_below(max_class + 1);
        odd_class = random_below(max_class + 1);
      end else begin
        even_class = random_below(max_class + 1);
        odd_class = random_below(9 - even_class);
        if (odd_class > max_class) odd_class = max_class;
      end
      set_class(layout, 2 * i, even_class);
      set_class(layout, 2 * i + 1, odd_class);
    end
    return layout;
  endfunction

  // The first pairs are split with classes that never fit again, so a repack keeps every split. The other pairs
  // are shared with a nonzero odd line, so any of them can be made to overflow.
  function automatic layout_t split_layout(int splits);
    layout_t layout;
    layout = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      if (i < splits) begin
        layout.split[i] = 1'b1;
        set_class(layout, 2 * i, 4 + random_below(5));
        set_class(layout, 2 * i + 1, 5 + random_below(4));
      end else begin
        set_class(layout, 2 * i, random_below(5));
        set_class(layout, 2 * i + 1, 1 + random_below(4));
      end
    end
    return layout;
  endfunction

  // a record written back by the block, against the set-up layout and the scoreboard's classes
  function automatic void check_written_record(logic [39:0] page);
    layout_t written;
    written = decode_record(cla_tb.u_memory.read_bin(record_address(page)));
    if (written.base != layouts[page].base || written.split != layouts[page].split)
      error($sformatf("record of page %h holds base %h and pair states %h, expected %h and %h", page, written.base,
                      written.split, layouts[page].base, layouts[page].split));
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) begin
      if (class_of(written, j) != cla_tb.u_scoreboard.class_of(line_address(page, j))) begin
        error($sformatf("record of page %h holds class %0d for line %0d, expected %0d", page, class_of(written, j), j,
                        cla_tb.u_scoreboard.class_of(line_address(page, j))));
        break;
      end
    end
  endfunction

  function automatic logic [511:0] record_of(layout_t layout);
    logic [511:0] record;
    record = '0;
    record[33:0] = layout.base;
    record[40:34] = layout.capacity;
    record[47:41] = 7'(32 + split_count(layout));
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) record[48 + 2 * i +: 2] = layout.split[i] ? 2'b01 : 2'b00;
    record[383:128] = layout.classes;
    return record;
  endfunction

  function automatic layout_t decode_record(logic [511:0] record);
    layout_t layout;
    layout.base = record[33:0];
    layout.capacity = record[40:34];
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) layout.split[i] = record[48 + 2 * i +: 2] != 2'b00;
    layout.classes = record[383:128];
    return layout;
  endfunction

  function automatic logic [511:0] place_line(logic [511:0] bin, logic [511:0] line, int line_class, bit odd);
    int offset;
    offset = odd ? 8 - line_class : 0;
    /*verilator unroll_disable*/
    for (int g = 0; g < line_class && g < 8; g++) bin[64 * (offset + g) +: 64] = line[64 * g +: 64];
    return bin;
  endfunction

  function automatic logic [511:0] extract_line(logic [511:0] bin, int line_class, bit odd);
    logic [511:0] line;
    int offset;
    line = '0;
    if (line_class > 8) line_class = 8;
    offset = odd ? 8 - line_class : 0;
    /*verilator unroll_disable*/
    for (int g = 0; g < line_class; g++) line[64 * g +: 64] = bin[64 * (offset + g) +: 64];
    return line;
  endfunction

  // Region numbers are spread over the range below the metadata records by a one-to-one hash of a count, so that
  // every bit of a region number and of a bin base gets exercised.
  function automatic bit region_free(int region);
    return region >= 32'h100 && region < 32'h0BFF_FFF0 && !region_used.exists(region);
  endfunction

  function automatic void take_region(int region);
    region_used[region] = 1'b1;
    cla_tb.u_memory.region_page[28'(region)] = 0;
  endfunction

  function automatic int new_region();
    int region;
    /*verilator unroll_disable*/
    do begin
      region_count++;
      region = int'((32'(region_count) * 32'h9E37_79B1) & 32'h0FFF_FFFF);
    end while (!region_free(region));
    take_region(region);
    return region;
  endfunction

  // an odd region whose next region is free too, for a page based inside it
  function automatic int new_region_pair();
    int region;
    /*verilator unroll_disable*/
    do begin
      region_count++;
      region = int'((32'(region_count) * 32'h9E37_79B1) & 32'h0FFF_FFFF) | 1;
    end while (!region_free(region) || !region_free(region + 1));
    take_region(region);
    take_region(region + 1);
    return region;
  endfunction

  // Writes the page's record and bins into the memory model and the scoreboard. capacity 0 gives a page with no
  // spare bin, so that the next split relocates it. A nonzero offset places the base that many bins into an odd
  // region, so that the page's bins cross a 128-bin boundary into the next region; that region can be given.
  function automatic void write_page(logic [39:0] page, layout_t layout, int capacity, int offset = 0,
                                     int given_region = -1);
    logic [511:0] bin_data [64];
    int region;
    int count;
    count = 32 + split_count(layout);
    if (given_region >= 0) begin
      region = given_region;
      take_region(region);
      if (offset != 0) take_region(region + 1);
    end else begin
      region = offset != 0 ? new_region_pair() : new_region();
    end
    cla_tb.u_memory.region_page[28'(region)] = int'(page[23:0]);
    if (offset != 0) cla_tb.u_memory.region_page[28'(region + 1)] = int'(page[23:0]);
    layout.base = (34'(region) << 6) + 34'(offset);
    layout.capacity = 7'(capacity == 0 ? count : capacity);
    /*verilator unroll_disable*/
    for (int b = 0; b < 64; b++) bin_data[b] = cla_tb.u_memory.read_bin(layout.base + 34'(b));
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) begin
      logic [511:0] line;
      int line_class;
      int index;
      line_class = class_of(layout, j);
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) line[64 * k +: 64] = next_random();
      index = bin_index(layout, j);
      bin_data[index] = place_line(bin_data[index], line, line_class, j % 2 == 1);
      cla_tb.u_scoreboard.preload(line_address(page, j), line_class, line);
    end
    /*verilator unroll_disable*/
    for (int b = 0; b < count; b++) cla_tb.u_memory.write_bin(layout.base + 34'(b), bin_data[b]);
    cla_tb.u_memory.meta_page[record_address(page)] = int'(page[23:0]);
    cla_tb.u_memory.write_bin(record_address(page), record_of(layout));
    layouts[page] = layout;
  endfunction

  // Layout model. Every legal write is applied at its acceptance, in acceptance order, which is the order in which
  // the block commits them. A write that overflows gives the page its new layout at once (split exactly where
  // pair_fits fails, relocation to the next pushed free region when the count passes the capacity), so younger
  // requests are predicted against the layout that they will meet. Memory-side requests are checked against the
  // predictions: every host write's bin address, byte mask and data, every repack bin in order with the lines it
  // holds, every repack read and every host or reissued read's bin address. A relocation whose free region has not
  // been pushed yet gets a ticket, the region's place in push order, and its base is settled by that push.
  typedef struct packed {
    logic [39:0]  page;
    int           line;
    int           ticket;
    logic [33:0]  addr;
    logic [63:0]  mask;
    logic [511:0] data;
    longint       accepted;
  } expected_write_t;

  typedef struct packed {
    int           number;
    logic [39:0]  page;
    int           ticket;
    logic [33:0]  base;
    int           count;
    int           next;
    logic [33:0]  old_base;
    int           old_ticket;
    int           old_count;
    logic [31:0]  split;
    logic [255:0] classes;
  } expected_repack_t;

  typedef struct packed {
    int          ticket;
    logic [33:0] addr;
  } expected_read_t;

  expected_write_t  host_writes [$];
  expected_repack_t repacks [$];
  expected_read_t   read_addresses [int];
  logic [511:0]     repack_lines [int];
  int               pushed [$];
  int               free_taken = 0;
  int               released [$];
  int               page_ticket [logic [39:0]];
  int               repack_number = 0;
  longint           model_writes = 0;
  longint           model_repack_bins = 0;
  longint           model_reads = 0;
  longint           model_pops = 0;
  int               model_repacks = 0;
  int               model_relocations = 0;

  function automatic logic [63:0] line_mask(int line_class, bit odd);
    logic [63:0] low;
    low = (line_class >= 8) ? '1 : ((64'd1 << (8 * line_class)) - 64'd1);
    return odd ? low << (64 - 8 * line_class) : low;
  endfunction

  function automatic bit same_under_mask(logic [511:0] a, logic [511:0] b, logic [63:0] mask);
    /*verilator unroll_disable*/
    for (int k = 0; k < 64; k++) begin
      if (mask[k] && a[8 * k +: 8] !== b[8 * k +: 8]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit resolve(int ticket, output logic [33:0] base);
    base = '0;
    if (ticket < 0) return 1'b1;
    if (ticket >= pushed.size()) return 1'b0;
    base = 34'(pushed[ticket]) << 6;
    return 1'b1;
  endfunction

  function automatic void model_reset();
    host_writes.delete();
    repacks.delete();
    read_addresses.delete();
    repack_lines.delete();
    released.delete();
    page_ticket.delete();
    free_taken = pushed.size();
    model_repacks = 0;
    model_relocations = 0;
  endfunction

  // a push that the block takes (the free-region queue holds eight); returns 0 for a push that it drops
  function automatic bit model_push(int region);
    if (pushed.size() - free_taken >= 8) return 1'b0;
    pushed.push_back(region);
    foreach (page_ticket[page]) begin
      if (page_ticket[page] == pushed.size() - 1) begin
        layouts[page].base = 34'(region) << 6;
        page_ticket.delete(page);
        break;
      end
    end
    return 1'b1;
  endfunction

  function automatic int ticket_of(logic [39:0] page);
    return page_ticket.exists(page) ? page_ticket[page] : -1;
  endfunction

  // called by the scoreboard for every write of a legal class, after its own update of the line
  function automatic void model_write(logic [45:0] addr, int line_class, logic [511:0] line);
    logic [39:0] page;
    layout_t     layout;
    int          line_index;
    int          pair;
    bit          overflow;
    page = addr[45:6];
    line_index = int'(addr[5:0]);
    if (!layouts.exists(page)) return;
    layout = layouts[page];
    pair = line_index / 2;
    overflow = !layout.split[pair] && line_class + class_of(layout, line_index ^ 1) > 8;
    set_class(layout, line_index, line_class);
    if (overflow) begin
      expected_repack_t repack;
      logic [31:0] new_split;
      int new_count;
      repack.number = repack_number;
      repack.page = page;
      repack.old_base = layout.base;
      repack.old_ticket = ticket_of(page);
      repack.old_count = 32 + split_count(layout);
      /*verilator unroll_disable*/
      for (int i = 0; i < 32; i++) new_split[i] = class_of(layout, 2 * i) + class_of(layout, 2 * i + 1) > 8;
      new_count = 32;
      /*verilator unroll_disable*/
      for (int i = 0; i < 32; i++) new_count += int'(new_split[i]);
      repack.ticket = repack.old_ticket;
      if (new_count > int'(layout.capacity)) begin
        model_relocations++;
        released.push_back(int'(layout.base >> 6));
        repack.ticket = free_taken;
        free_taken++;
        layout.capacity = 7'd64;
        if (repack.ticket < pushed.size()) begin
          layout.base = 34'(pushed[repack.ticket]) << 6;
          repack.ticket = -1;
        end else begin
          layout.base = '0;
          page_ticket[page] = repack.ticket;
        end
      end
      layout.split = new_split;
      repack.base = layout.base;
      repack.count = new_count;
      repack.next = 0;
      repack.split = new_split;
      repack.classes = layout.classes;
      /*verilator unroll_disable*/
      for (int j = 0; j < 64; j++)
        repack_lines[repack_number * 64 + j] = cla_tb.u_scoreboard.lines[line_address(page, j)].data;
      repacks.push_back(repack);
      repack_number++;
      model_repacks++;
    end else if (line_class != 0) begin
      expected_write_t expected;
      expected.page = page;
      expected.line = line_index;
      expected.ticket = ticket_of(page);
      expected.addr = (expected.ticket >= 0 ? 34'd0 : layout.base) + 34'(bin_index(layout, line_index));
      expected.mask = line_mask(line_class, line_index % 2 == 1);
      expected.data = place_line('0, line, line_class, line_index % 2 == 1);
      expected.accepted = cla_tb.cycle;
      host_writes.push_back(expected);
    end
    layouts[page] = layout;
  endfunction

  // called by the scoreboard for every read, with the read's class as the block should see it
  function automatic void model_read(logic [45:0] addr, int tag, int line_class);
    logic [39:0] page;
    expected_read_t expected;
    page = addr[45:6];
    read_addresses.delete(tag);
    if (!layouts.exists(page) || line_class == 0) return;
    expected.ticket = ticket_of(page);
    expected.addr = (expected.ticket >= 0 ? 34'd0 : layouts[page].base)
                    + 34'(bin_index(layouts[page], int'(addr[5:0])));
    read_addresses[tag] = expected;
  endfunction

  // the granules of a new bin that hold lines: even line at 0..ce-1, odd line at 8-co..7
  function automatic logic [63:0] repack_bin_mask(expected_repack_t repack, int bin, output logic [511:0] data);
    logic [63:0] mask;
    int index;
    mask = '0;
    data = '0;
    index = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 32; i++) begin
      int even_class;
      int odd_class;
      even_class = int'(repack.classes[8 * i +: 4]);
      odd_class = int'(repack.classes[8 * i + 4 +: 4]);
      if (index == bin) begin
        mask |= line_mask(even_class, 1'b0);
        data = place_line(data, repack_lines[repack.number * 64 + 2 * i], even_class, 1'b0);
        if (!repack.split[i]) begin
          mask |= line_mask(odd_class, 1'b1);
          data = place_line(data, repack_lines[repack.number * 64 + 2 * i + 1], odd_class, 1'b1);
        end
      end
      if (repack.split[i] && index + 1 == bin) begin
        mask |= line_mask(odd_class, 1'b1);
        data = place_line(data, repack_lines[repack.number * 64 + 2 * i + 1], odd_class, 1'b1);
      end
      index += repack.split[i] ? 2 : 1;
    end
    return mask;
  endfunction

  function automatic void drop_repack_lines(int number);
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) repack_lines.delete(number * 64 + j);
  endfunction

  // a write at the memory port that is no record write-back
  function automatic void model_memory_write(logic [33:0] addr, logic [63:0] mask, logic [511:0] data);
    logic [33:0] base;
    int found;
    found = -1;
    foreach (host_writes[k]) begin
      if (resolve(host_writes[k].ticket, base)) begin
        logic [33:0] expected_addr;
        expected_addr = base + host_writes[k].addr;
        if (expected_addr == addr && host_writes[k].mask == mask
            && same_under_mask(host_writes[k].data, data, mask)) begin
          found = k;
          break;
        end
      end
    end
    if (found >= 0) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < found; k++) begin
        if (host_writes[k].page == host_writes[found].page && host_writes[k].line == host_writes[found].line)
          error($sformatf({"write to page %h line %0d accepted at cycle %0d reached memory ahead of an older ",
                           "write to the line accepted at cycle %0d"}, host_writes[found].page,
                          host_writes[found].line, host_writes[found].accepted, host_writes[k].accepted));
      end
      host_writes.delete(found);
      model_writes++;
      return;
    end
    if (mask == '1 && repacks.size() > 0) begin
      logic [511:0] expected;
      logic [63:0]  used;
      if (!resolve(repacks[0].ticket, base)) begin
        error($sformatf("repack write to %h before the free region of its relocation was pushed", addr));
        return;
      end
      if (repacks[0].ticket < 0) base = repacks[0].base;
      if (addr == base + 34'(repacks[0].next)) begin
        used = repack_bin_mask(repacks[0], repacks[0].next, expected);
        if (!same_under_mask(expected, data, used))
          error($sformatf("repack of page %h wrote bin %0d (address %h) with data that differs from its lines",
                          repacks[0].page, repacks[0].next, addr));
        repacks[0].next++;
        model_repack_bins++;
        if (repacks[0].next == repacks[0].count) begin
          drop_repack_lines(repacks[0].number);
          void'(repacks.pop_front());
        end
        return;
      end
      error($sformatf("full-bin write to %h, expected repack bin %0d of page %h at %h or a host write", addr,
                      repacks[0].next, repacks[0].page, base + 34'(repacks[0].next)));
      return;
    end
    if (host_writes.size() > 0)
      error($sformatf({"write to %h with mask %h matches no expected write (oldest expected: page %h line %0d ",
                       "at %h mask %h, accepted at cycle %0d)"}, addr, mask, host_writes[0].page, host_writes[0].line,
                      host_writes[0].addr, host_writes[0].mask, host_writes[0].accepted));
    else error($sformatf("write to %h with mask %h, and no write is expected", addr, mask));
  endfunction

  // a read at the memory port; kind from bits 14:13 of its ID
  function automatic void model_memory_read(logic [33:0] addr, logic [14:0] id);
    logic [33:0] base;
    if (id[14:13] == 2'b10) begin
      if (repacks.size() == 0) error($sformatf("repack read of %h with no repack expected", addr));
      else if (repacks[0].next != 0)
        error($sformatf("repack read of %h after page %h's new bins started", addr, repacks[0].page));
      else if (!resolve(repacks[0].old_ticket, base))
        error($sformatf("repack read of %h for a page whose region was never pushed", addr));
      else if (int'(id[5:0]) >= repacks[0].old_count
               || addr != (repacks[0].old_ticket >= 0 ? base : repacks[0].old_base) + 34'(id[5:0]))
        error($sformatf("repack read of %h with old bin index %0d, page %h has %0d old bins from %h", addr, id[5:0],
                        repacks[0].page, repacks[0].old_count, repacks[0].old_base));
    end else if (id[14:13] == 2'b00 || id[14:13] == 2'b11) begin
      int tag;
      tag = int'(id[12:5]);
      if (!read_addresses.exists(tag)) begin
        if (cla_tb.u_scoreboard.outstanding.exists(tag))
          error($sformatf("read of %h for tag %h, whose line has class 0 or was read already", addr, tag));
        return;
      end
      model_reads++;
      if (!resolve(read_addresses[tag].ticket, base)) base = '1;
      else base = base + read_addresses[tag].addr;
      if (addr != base)
        error($sformatf("read for tag %h of kind %b went to %h, expected bin %h", tag, id[14:13], addr, base));
      read_addresses.delete(tag);
    end
  endfunction

  function automatic int model_pending();
    return host_writes.size() + repacks.size();
  endfunction

  function automatic void model_report();
    if (host_writes.size() > 0)
      error($sformatf("%0d expected writes never reached memory, the oldest to page %h line %0d accepted at cycle %0d",
                      host_writes.size(), host_writes[0].page, host_writes[0].line, host_writes[0].accepted));
    if (repacks.size() > 0)
      error($sformatf("repack of page %h wrote %0d of its %0d bins", repacks[0].page, repacks[0].next,
                      repacks[0].count));
    $display("layout model: %0d host writes, %0d repack bins, %0d reads checked, %0d released regions popped",
             model_writes, model_repack_bins, model_reads, model_pops);
  endfunction

  // counters of accepted requests against the scoreboard's acceptance cycles
  longint window_reads_exact = 0;
  longint window_reads_spanning = 0;
  longint snapshot_offset_low = 0;
  longint snapshot_offset_high = 1 << 20;

  function automatic longint accepted_before(logic [11:0] address, longint edge_cycle);
    case (address)
      REG_WRITES:       return cla_tb.u_scoreboard.writes_before(edge_cycle);
      REG_READS:        return cla_tb.u_scoreboard.reads_before(edge_cycle);
      REG_CLASS_ERRORS: return cla_tb.u_scoreboard.class_errors_before(edge_cycle);
      default:          return -1;
    endcase
  endfunction

  function automatic string counter_name(logic [11:0] address);
    case (address)
      REG_WRITES:       return "WRITES";
      REG_READS:        return "READS";
      REG_CLASS_ERRORS: return "CLASS_ERRORS";
      default:          return $sformatf("register %h", address);
    endcase
  endfunction

  // A counter read returns the count at one clk edge from the first that sees its address valid up to the edge at
  // which its data is first seen. Every request accepted before that first edge is in it, and none accepted at the
  // data edge or later. With no acceptance in between, the value is exact.
  task automatic check_event_counter(logic [11:0] address, string what = "");
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    longint      present_cycle;
    longint      data_cycle;
    longint      lowest;
    longint      highest;
    longint      first_fit;
    longint      last_fit;

    cla_tb.u_axi.read_with_window(address, data, response, completed, present_cycle, data_cycle);
    if (!completed || response !== OKAY) begin
      error($sformatf("read of %s %s did not complete (response %b)", counter_name(address), what, response));
      return;
    end
    lowest = accepted_before(address, present_cycle);
    highest = accepted_before(address, data_cycle);

    if (lowest == highest) begin
      window_reads_exact++;
      if (longint'(data) != lowest)
        error($sformatf("%s %s reads %0d, expected exactly %0d (accepted before the address at cycle %0d, none from then until the data at cycle %0d)",
                        counter_name(address), what, data, lowest, present_cycle, data_cycle));
      return;
    end

    window_reads_spanning++;
    if (longint'(data) < lowest || longint'(data) > highest) begin
      error($sformatf("%s %s reads %0d, expected %0d to %0d (accepted before the address at cycle %0d and before the data at cycle %0d)",
                      counter_name(address), what, data, lowest, highest, present_cycle, data_cycle));
      return;
    end

    // edges whose count the value matches, as offsets from the address
    first_fit = -1;
    last_fit = -1;
    /*verilator unroll_disable*/
    for (longint edge_cycle = present_cycle; edge_cycle <= data_cycle; edge_cycle++) begin
      if (accepted_before(address, edge_cycle) == longint'(data)) begin
        if (first_fit < 0) first_fit = edge_cycle - present_cycle;
        last_fit = edge_cycle - present_cycle;
      end
    end
    if (first_fit > snapshot_offset_low) snapshot_offset_low = first_fit;
    if (last_fit < snapshot_offset_high) snapshot_offset_high = last_fit;
  endtask

  function automatic void report_counter_windows();
    if (window_reads_spanning == 0)
      $display("counter windows: %0d reads exact, none with requests accepted in their window", window_reads_exact);
    else if (snapshot_offset_low <= snapshot_offset_high)
      $display("counter windows: %0d reads exact, %0d with requests accepted in their window, all matching a snapshot %0d to %0d cycles after the address",
               window_reads_exact, window_reads_spanning, snapshot_offset_low, snapshot_offset_high);
    else
      $display("counter windows: %0d reads exact, %0d with requests accepted in their window, matching no single snapshot offset",
               window_reads_exact, window_reads_spanning);
  endfunction

  // Event counters once the block is idle: accepted requests from the scoreboard, repacks and relocations from the
  // layout model, and one miss for every metadata fill that the memory side saw.
  task automatic check_counters();
    check_event_counter(REG_WRITES, "at the end");
    check_event_counter(REG_READS, "at the end");
    check_event_counter(REG_CLASS_ERRORS, "at the end");
    expect_register(REG_REPACKS, 32'(model_repacks), '1, "REPACKS at the end");
    expect_register(REG_RELOCATIONS, 32'(model_relocations), '1, "RELOCATIONS at the end");
    expect_register(REG_MISSES, 32'(cla_tb.u_memory.fills_total), '1, "MISSES at the end");
    $display("counters: %0d writes, %0d reads, %0d class errors, %0d repacks, %0d relocations, %0d misses",
             cla_tb.u_scoreboard.writes, cla_tb.u_scoreboard.reads, cla_tb.u_scoreboard.class_errors, model_repacks,
             model_relocations, cla_tb.u_memory.fills_total);
    report_counter_windows();
  endtask

  // Page set-up runs in one process of its own, so that its loops are compiled once rather than at every call.
  localparam int FRESH = 0;
  localparam int RANDOM = 1;
  localparam int SPLIT = 2;

  typedef struct packed {
    logic [39:0] page;
    int          kind;
    int          amount;
    int          capacity;
    int          pair;
    int          even_class;
    int          odd_class;
    int          offset;
    int          region;
  } setup_t;

  setup_t setups [$];
  int     setups_asked = 0;
  int     setups_done = 0;
  event   setup_request;
  event   setup_finished;

  task automatic setup(logic [39:0] page, int kind, int amount, int capacity, int pair = -1, int even_class = 0,
                       int odd_class = 0, int offset = 0, int region = -1);
    setup_t request;
    int ticket;
    request.page = page;
    request.kind = kind;
    request.amount = amount;
    request.capacity = capacity;
    request.pair = pair;
    request.even_class = even_class;
    request.odd_class = odd_class;
    request.offset = offset;
    request.region = region;
    setups.push_back(request);
    setups_asked++;
    ticket = setups_asked;
    -> setup_request;
    while (setups_done < ticket) @(setup_finished);
  endtask

  task automatic install_fresh(logic [39:0] page, int capacity = 64);
    setup(page, FRESH, 0, capacity);
  endtask

  task automatic install_random(logic [39:0] page, int split_percent, int capacity = 64, int offset = 0,
                                int region = -1);
    setup(page, RANDOM, split_percent, capacity, -1, 0, 0, offset, region);
  endtask

  task automatic install_split(logic [39:0] page, int splits, int capacity = 64, int offset = 0);
    setup(page, SPLIT, splits, capacity, -1, 0, 0, offset);
  endtask

  task automatic install_with_pair(logic [39:0] page, int splits, int pair, int even_class, int odd_class,
                                   int capacity = 64);
    setup(page, SPLIT, splits, capacity, pair, even_class, odd_class);
  endtask

  initial begin : setup_worker
    forever begin
      @(setup_request);
      while (setups.size() > 0) begin
        setup_t request;
        layout_t layout;
        request = setups.pop_front();
        if (request.kind == FRESH) layout = fresh_layout();
        else if (request.kind == RANDOM) layout = random_layout(request.amount);
        else layout = split_layout(request.amount);
        if (request.pair >= 0) begin
          layout.split[request.pair] = 1'b0;
          set_class(layout, 2 * request.pair, request.even_class);
          set_class(layout, 2 * request.pair + 1, request.odd_class);
        end
        write_page(request.page, layout, request.capacity, request.offset, request.region);
        setups_done++;
      end
      -> setup_finished;
    end
  end

  // Expectations again from what memory holds, after a core reset has lost the cached records.
  function automatic void resync_page(logic [39:0] page);
    layout_t layout;
    layout = decode_record(cla_tb.u_memory.read_bin(record_address(page)));
    /*verilator unroll_disable*/
    for (int j = 0; j < 64; j++) begin
      int line_class;
      logic [511:0] bin;
      line_class = class_of(layout, j);
      if (line_class > 8) line_class = 8;
      bin = cla_tb.u_memory.read_bin(layout.base + 34'(bin_index(layout, j)));
      cla_tb.u_scoreboard.preload(line_address(page, j), line_class, extract_line(bin, line_class, j % 2 == 1));
      planned.delete(line_address(page, j));
    end
    layouts[page] = layout;
  endfunction

  // requests through the driver, with the classes that they will leave behind
  int planned [logic [45:0]];

  function automatic void send_write(logic [45:0] addr, int line_class);
    if (line_class <= 8) planned[addr] = line_class;
    cla_tb.u_host.write(addr, line_class);
  endfunction

  function automatic void send_line(logic [45:0] addr, int line_class, logic [511:0] line);
    if (line_class <= 8) planned[addr] = line_class;
    cla_tb.u_host.write_line(addr, line_class, line);
  endfunction

  function automatic void send_read(logic [45:0] addr);
    cla_tb.u_host.read(addr);
  endfunction

  function automatic int planned_class(logic [45:0] addr);
    if (planned.exists(addr)) return planned[addr];
    return cla_tb.u_scoreboard.class_of(addr);
  endfunction

  // a class that fits beside the buddy line as it will stand, so the write never overflows
  function automatic int fitting_class(logic [45:0] addr, int lowest = 0);
    int room;
    room = 8 - planned_class(addr ^ 46'd1);
    if (lowest > room) lowest = room;
    return lowest + random_below(room - lowest + 1);
  endfunction

  // a class that does not fit beside the buddy line, or -1 when the buddy is empty
  function automatic int overflowing_class(logic [45:0] addr);
    int buddy;
    buddy = planned_class(addr ^ 46'd1);
    if (buddy == 0) return -1;
    return 9 - buddy + random_below(buddy);
  endfunction

  // register access
  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected = OKAY,
                                logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit completed;
    cla_tb.u_axi.write(address, data, strobe, response, completed);
    if (!completed) error($sformatf("write of %h to register %h did not complete", data, address));
    else if (response !== expected)
      error($sformatf("write of %h to register %h answered %b, expected %b", data, address, response, expected));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit completed;
    cla_tb.u_axi.read(address, data, response, completed);
    if (!completed) error($sformatf("read of register %h did not complete", address));
    else if (response !== expected)
      error($sformatf("read of register %h answered %b, expected %b", address, response, expected));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                                 string what = "");
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("register %h %s reads %h, expected %h (mask %h)", address, what, data, expected, mask));
  endtask

  task automatic configure(bit enable = 1'b1);
    write_register(REG_META_BASE_LO, META_BASE[31:0]);
    write_register(REG_META_BASE_HI, 32'(META_BASE[33:32]));
    write_register(REG_IRQ_ENABLE, 32'hF);
    if (enable) write_register(REG_CONTROL, 32'h1);
  endtask

  // The model takes the push before the transfer, because a waiting relocation can write its first bin before the
  // write response comes back.
  task automatic push_region(int region);
    cla_tb.u_memory.region_page[28'(region)] = 0;
    void'(model_push(region));
    write_register(REG_FREE_PUSH, 32'(region));
  endtask

  task automatic push_free(int count);
    repeat (count) push_region(new_region());
  endtask

  task automatic pop_released(output bit valid, output int region);
    logic [31:0] data;
    read_register(REG_RELEASED_POP, data);
    valid = data[31];
    region = int'(data[27:0]);
    if (valid) begin
      model_pops++;
      if (released.size() == 0) error($sformatf("RELEASED_POP gave region %h, but no relocation released one", region));
      else if (region != released[0])
        error($sformatf("RELEASED_POP gave region %h, expected %h, the oldest released region not yet popped",
                        region, released[0]));
      if (released.size() > 0) void'(released.pop_front());
    end else if (data != '0) begin
      error($sformatf("RELEASED_POP gave %h with valid clear", data));
    end
  endtask

  // Background software: keeps the free-region queue stocked and recycles released regions.
  task automatic service();
    logic [31:0] status;
    bit valid;
    int region;
    int round;
    round = 0;
    service_running = 1'b1;
    while (service_enable) begin
      check_event_counter(round % 3 == 0 ? REG_WRITES : (round % 3 == 1 ? REG_READS : REG_CLASS_ERRORS),
                          "during traffic");
      round++;

      read_register(REG_QUEUE_STATUS, status);
      /*verilator unroll_disable*/
      for (int k = 0; k < int'(status[11:8]); k++) begin
        pop_released(valid, region);
        if (valid) recycled.push_back(region);
      end
      /*verilator unroll_disable*/
      for (int k = int'(status[3:0]); k < 4; k++) begin
        if (recycled.size() > 0) push_region(recycled.pop_front());
        else push_region(new_region());
      end
      repeat (20 + random_below(40)) @(posedge cla_tb.clk);
    end
    service_running = 1'b0;
  endtask

  task automatic stop_service();
    service_enable = 1'b0;
    while (service_running) @(posedge cla_tb.clk);
  endtask

endmodule

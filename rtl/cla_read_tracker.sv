// Read tracker. Reads to the page under repack wait here in a circular buffer, so arrival order is index order
// from the head. An entry captures its line's new bin when the repack engine announces it, and an entry parked after
// that bin went out is marked late. Once released, the head entry goes to the return path with its bin, or, when
// late, to the memory port as a reissued read at the line's new address.
module cla_read_tracker #(
  parameter int TRACKER_DEPTH = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // park from FT: decided in FT this cycle, and arriving from AD
  input  logic         park_decided,
  input  logic         park_valid,
  input  logic [7:0]   park_tag,
  input  logic [3:0]   park_class,
  input  logic [5:0]   park_line,
  output logic         park_room,

  // repack engine
  input  logic [63:0]  written,
  input  logic         write_valid,
  input  logic [4:0]   write_pair,
  input  logic [1:0]   write_halves,
  input  logic [511:0] write_data,
  input  logic         updated,
  output logic [5:0]   lookup_line,
  input  logic [33:0]  lookup_addr,
  output logic         idle,

  // release to the return path
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [7:0]   rel_tag,
  output logic [3:0]   rel_class,
  output logic         rel_odd,
  output logic [511:0] rel_data,

  // reissue to the memory port
  output logic         ri_valid,
  input  logic         ri_ready,
  output logic [33:0]  ri_addr,
  output logic [14:0]  ri_id
);

  localparam int COUNT_BITS = $clog2(TRACKER_DEPTH + 1);

  logic [TRACKER_DEPTH-1:0] head;
  logic [TRACKER_DEPTH-1:0] tail;
  logic [COUNT_BITS-1:0]    used;

  // park
  logic                     park_written;
  logic                     park_capture;
  logic [TRACKER_DEPTH-1:0] park_here;

  assign park_written = written[park_line];
  assign park_capture = write_valid & (write_pair == park_line[5:1]) & write_halves[park_line[0]];
  assign park_here = tail & {TRACKER_DEPTH{park_valid}};

  // entries
  logic [TRACKER_DEPTH-1:0] valid;
  logic [TRACKER_DEPTH-1:0] captured;
  logic [TRACKER_DEPTH-1:0] late;
  logic [TRACKER_DEPTH-1:0] release_here;
  logic [7:0]               entry_tag [TRACKER_DEPTH];
  logic [3:0]               entry_class [TRACKER_DEPTH];
  logic                     entry_odd [TRACKER_DEPTH];
  logic [4:0]               entry_pair [TRACKER_DEPTH];
  logic [511:0]             entry_data [TRACKER_DEPTH];

  for (genvar k = 0; k < TRACKER_DEPTH; k++) begin : gen_entry
    logic         match;
    logic         capture;
    logic         field_clk;
    logic         data_clk;
    logic [7:0]   tag;
    logic [3:0]   line_class;
    logic         odd;
    logic [4:0]   pair;
    logic [511:0] data;

    assign match = valid[k] & write_valid & (write_pair == pair) & write_halves[odd];
    assign capture = park_here[k] ? park_capture : match;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[k] <= 1'b0;
      end else if (park_here[k]) begin
        valid[k] <= 1'b1;
      end else if (release_here[k]) begin
        valid[k] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (park_here[k]) begin
        captured[k] <= park_capture;
        late[k] <= park_written;
      end else if (match) begin
        captured[k] <= 1'b1;
      end
    end

    cla_clock_gate u_field_gate (
      .clk         (clk),
      .enable      (park_here[k]),
      .test_enable (scan_en),
      .gated_clk   (field_clk)
    );

    always_ff @(posedge field_clk) begin
      tag <= park_tag;
      line_class <= park_class;
      odd <= park_line[0];
      pair <= park_line[5:1];
    end

    cla_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (capture),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= write_data;
    end

    assign entry_tag[k] = tag;
    assign entry_class[k] = line_class;
    assign entry_odd[k] = odd;
    assign entry_pair[k] = pair;
    assign entry_data[k] = data;
  end

  // head entry
  logic                     head_valid;
  logic                     head_captured;
  logic                     head_late;
  logic [4:0]               head_pair;

  always_comb begin
    head_valid = 1'b0;
    head_captured = 1'b0;
    head_late = 1'b0;
    head_pair = 5'd0;
    rel_tag = 8'd0;
    rel_class = 4'd0;
    rel_odd = 1'b0;
    rel_data = 512'd0;
    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      head_valid = head_valid | (head[k] & valid[k]);
      head_captured = head_captured | (head[k] & captured[k]);
      head_late = head_late | (head[k] & late[k]);
      head_pair = head_pair | (entry_pair[k] & {5{head[k]}});
      rel_tag = rel_tag | (entry_tag[k] & {8{head[k]}});
      rel_class = rel_class | (entry_class[k] & {4{head[k]}});
      rel_odd = rel_odd | (entry_odd[k] & head[k]);
      rel_data = rel_data | (entry_data[k] & {512{head[k]}});
    end
  end

  // The early-release change replaces this one condition with (head_captured | head_late), which is set as
  // soon as the head entry's line has been written back.
  logic                     release_condition;

  assign release_condition = updated;

  // release
  logic                     lookup_valid;
  logic [7:0]               lookup_tag;
  logic [3:0]               lookup_class;
  logic                     lookup_odd;
  logic [4:0]               lookup_pair;
  logic                     lookup_move;
  logic                     take_late;
  logic                     head_release;

  assign rel_valid = head_valid & head_captured & release_condition;
  assign lookup_move = ~ri_valid | ri_ready;
  assign take_late = head_valid & head_late & release_condition & (~lookup_valid | lookup_move);
  assign head_release = (rel_valid & rel_ready) | take_late;
  assign release_here = head & {TRACKER_DEPTH{head_release}};

  // A reissue looks up its new address a cycle after it leaves the head, from a register, because the engine's
  // lookup is a prefix count and an add.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
      ri_valid <= 1'b0;
    end else begin
      if (take_late) begin
        lookup_valid <= 1'b1;
      end else if (lookup_move) begin
        lookup_valid <= 1'b0;
      end
      if (lookup_move) begin
        ri_valid <= lookup_valid;
      end
    end
  end

  // The request kind is a constant for this source, so it is wired, not registered: a register that synthesis
  // removes would leave the RTL's power-up value free where the netlist has the constant (sign-off rtl check,
  // run P5: the memory port's request ID bits 14:13 differed).
  logic [12:0]              ri_id_low;

  assign ri_id = {cla_pkg::KIND_REISSUE, ri_id_low};

  always_ff @(posedge clk) begin
    if (take_late) begin
      lookup_tag <= rel_tag;
      lookup_class <= rel_class;
      lookup_odd <= rel_odd;
      lookup_pair <= head_pair;
    end
    if (lookup_move & lookup_valid) begin
      ri_addr <= lookup_addr;
      ri_id_low <= {lookup_tag, lookup_odd, lookup_class};
    end
  end

  assign lookup_line = {lookup_pair, lookup_odd};

  // Room for the read that FT may park in the next cycle counts the reads parked so far, the one arriving from AD
  // now and the one that FT decides to park now, which arrives in the next cycle. Releases are left out, which
  // costs at most one entry for a cycle but keeps ri_ready, an input pin, off this flop.
  logic [COUNT_BITS-1:0]    used_next;

  assign used_next = used + COUNT_BITS'(park_valid) - COUNT_BITS'(head_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= TRACKER_DEPTH'(1);
      tail <= TRACKER_DEPTH'(1);
      used <= '0;
      park_room <= 1'b0;
    end else begin
      if (head_release) begin
        head <= {head[TRACKER_DEPTH-2:0], head[TRACKER_DEPTH-1]};
      end
      if (park_valid) begin
        tail <= {tail[TRACKER_DEPTH-2:0], tail[TRACKER_DEPTH-1]};
      end
      used <= used_next;
      park_room <= (32'(used) + 32'(park_valid) + 32'(park_decided) < TRACKER_DEPTH) & ~updated;
    end
  end

  // Parking stops once the metadata is updated, and a read decided before that arrives a cycle later. Idle
  // therefore waits for park_room to be low, so no read can park after the engine has let the page go.
  assign idle = (used == '0) & ~lookup_valid & ~ri_valid & ~park_valid & ~park_room;

  // a park needs a free entry
  always_ff @(posedge clk) begin
    if (~reset) begin
      assert (~park_valid | (32'(used) < TRACKER_DEPTH));
    end
  end

endmodule

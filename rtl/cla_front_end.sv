// Front end: ingress register, in-order request queue and the egress to the decompressor.
// A request stays in its queue entry, line data included, until it has left FT for good and AD has read its line.
// Issue runs one request a cycle from the issue pointer, straight from the ingress register when the queue holds
// nothing unissued, and a replay moves the issue pointer back to the oldest request still in the pipeline.
// The egress takes tracker releases ahead of memory returns, cuts the line out of its bin and holds one skid entry.
module cla_front_end (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // compressor requests
  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic         cmp_write,
  input  logic [45:0]  cmp_addr,
  input  logic [3:0]   cmp_class,
  input  logic [7:0]   cmp_tag,
  input  logic [511:0] cmp_line,

  // acceptance conditions
  input  logic         enable,
  input  logic         quiet,
  input  logic         sweep_done,

  // events
  output logic         class_error,
  output logic         write_accepted,
  output logic         read_accepted,

  // issue into RD
  output logic         issue_valid,
  output logic         issue_write,
  output logic [45:0]  issue_addr,
  output logic [3:0]   issue_class,
  output logic [7:0]   issue_tag,
  output logic [2:0]   issue_index,
  input  logic         issue_hold,
  input  logic         host_room,
  input  logic         replay,
  input  logic         retire,

  // line data for AD
  input  logic [2:0]   line_index,
  output logic [511:0] line_data,

  // memory port returns
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [7:0]   ret_tag,
  input  logic [3:0]   ret_class,
  input  logic         ret_odd,
  input  logic [511:0] ret_data,

  // tracker releases
  input  logic         rel_valid,
  output logic         rel_ready,
  input  logic [7:0]   rel_tag,
  input  logic [3:0]   rel_class,
  input  logic         rel_odd,
  input  logic [511:0] rel_data,

  // decompressor returns
  output logic         dcp_valid,
  input  logic         dcp_ready,
  output logic [3:0]   dcp_class,
  output logic [7:0]   dcp_tag,
  output logic [511:0] dcp_line
);

  localparam int QUEUE_DEPTH = 8;
  localparam int POINTER_BITS = 3;
  localparam int FIELD_BITS = 1 + 46 + 4 + 8;

  // ingress register
  logic         ingress_valid;
  logic         ingress_clk;
  logic         ingress_write;
  logic [45:0]  ingress_addr;
  logic [3:0]   ingress_class;
  logic [7:0]   ingress_tag;
  logic [511:0] ingress_line;
  logic         ingress_legal;
  logic         accept;

  assign accept = cmp_valid & cmp_ready;

  always_ff @(posedge clk) begin
    if (reset)
      ingress_valid <= 1'b0;
    else
      ingress_valid <= accept;
  end

  cla_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_write <= cmp_write;
    ingress_addr <= cmp_addr;
    ingress_class <= cmp_class;
    ingress_tag <= cmp_tag;
    ingress_line <= cmp_line;
  end

  // class range check
  assign ingress_legal = !(ingress_write && ingress_class > 4'd8);
  assign class_error = ingress_valid & !ingress_legal;
  assign write_accepted = ingress_valid & ingress_write & ingress_legal;
  assign read_accepted = ingress_valid & !ingress_write;

  // queue pointers carry one wrap bit
  logic [POINTER_BITS:0] tail;
  logic [POINTER_BITS:0] head;
  logic [POINTER_BITS:0] issue_pointer;
  logic [POINTER_BITS:0] head_next;
  logic [POINTER_BITS:0] tail_next;
  logic [POINTER_BITS:0] count_next;
  logic [POINTER_BITS:0] unissued;
  logic                  allocate;
  logic                  issue_from_queue;
  logic                  issue_from_ingress;
  logic                  issue_allowed;

  assign allocate = ingress_valid & ingress_legal;
  assign head_next = head + (POINTER_BITS+1)'(retire);
  assign tail_next = tail + (POINTER_BITS+1)'(allocate);
  assign count_next = tail_next - head_next;
  assign unissued = tail - issue_pointer;

  // queue entries
  logic [FIELD_BITS-1:0] entry_fields [QUEUE_DEPTH];
  logic [511:0]          entry_line [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_entry
    logic                  entry_clk;
    logic [FIELD_BITS-1:0] fields;
    logic [511:0]          line;

    cla_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate && tail[POINTER_BITS-1:0] == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= {ingress_write, ingress_addr, ingress_class, ingress_tag};
      line <= ingress_line;
    end

    assign entry_fields[i] = fields;
    assign entry_line[i] = line;
  end

  // issue
  logic [FIELD_BITS-1:0] queue_fields;

  assign queue_fields = entry_fields[issue_pointer[POINTER_BITS-1:0]];
  assign issue_allowed = !issue_hold && host_room && !replay;
  assign issue_from_queue = issue_allowed && unissued != '0;
  assign issue_from_ingress = issue_allowed && unissued == '0 && allocate;
  assign issue_valid = issue_from_queue | issue_from_ingress;
  assign issue_index = issue_pointer[POINTER_BITS-1:0];

  always_comb begin
    if (issue_from_queue)
      {issue_write, issue_addr, issue_class, issue_tag} = queue_fields;
    else
      {issue_write, issue_addr, issue_class, issue_tag} = {ingress_write, ingress_addr, ingress_class, ingress_tag};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
      head <= '0;
      issue_pointer <= '0;
    end else begin
      tail <= tail_next;
      head <= head_next;
      if (replay)
        issue_pointer <= head_next;
      else if (issue_valid)
        issue_pointer <= issue_pointer + 1'b1;
    end
  end

  assign line_data = entry_line[line_index];

  // The ready covers the request in the ingress register and one more, so it can come from a flop.
  logic ready_next;

  always_comb begin
    if (accept)
      ready_next = count_next < (POINTER_BITS+1)'(QUEUE_DEPTH - 1);
    else
      ready_next = count_next < (POINTER_BITS+1)'(QUEUE_DEPTH);
  end

  always_ff @(posedge clk) begin
    if (reset)
      cmp_ready <= 1'b0;
    else
      cmp_ready <= ready_next & enable & quiet & sweep_done;
  end

  // egress source: tracker releases first
  logic         release_turn;
  logic         take_release;
  logic         take_return;
  logic         take;
  logic [511:0] source_bin;
  logic [3:0]   source_class;
  logic         source_odd;
  logic [7:0]   source_tag;
  logic [511:0] extracted;

  assign take_release = rel_valid & rel_ready;
  assign take_return = ret_valid & ret_ready;
  assign take = take_release | take_return;

  assign source_bin = release_turn ? rel_data : ret_data;
  assign source_class = release_turn ? rel_class : ret_class;
  assign source_odd = release_turn ? rel_odd : ret_odd;
  assign source_tag = release_turn ? rel_tag : ret_tag;

  cla_granule_extract u_granule_extract (
    .bin        (source_bin),
    .line_class (source_class),
    .odd        (source_odd),
    .line       (extracted)
  );

  // egress register and skid entry
  logic         skid_valid;
  logic         skid_clk;
  logic         output_clk;
  logic [3:0]   skid_class;
  logic [7:0]   skid_tag;
  logic [511:0] skid_line;
  logic         output_free;
  logic         output_load;
  logic         skid_load;
  logic         skid_valid_next;

  assign output_free = !dcp_valid || dcp_ready;
  assign output_load = output_free && (skid_valid || take);
  assign skid_load = take && (skid_valid || !output_free);

  always_comb begin
    if (output_free)
      skid_valid_next = skid_valid && take;
    else
      skid_valid_next = skid_valid || take;
  end

  cla_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  cla_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid) begin
      dcp_class <= skid_class;
      dcp_tag <= skid_tag;
      dcp_line <= skid_line;
    end else begin
      dcp_class <= source_class;
      dcp_tag <= source_tag;
      dcp_line <= extracted;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_class <= source_class;
    skid_tag <= source_tag;
    skid_line <= extracted;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dcp_valid <= 1'b0;
      skid_valid <= 1'b0;
      release_turn <= 1'b0;
      ret_ready <= 1'b0;
      rel_ready <= 1'b0;
    end else begin
      dcp_valid <= (dcp_valid && !dcp_ready) || skid_valid || take;
      skid_valid <= skid_valid_next;
      release_turn <= rel_valid;
      ret_ready <= !skid_valid_next && !rel_valid;
      rel_ready <= !skid_valid_next && rel_valid;
    end
  end

endmodule

// Front end: ingress register, in-order request queue and the egress to the decompressor.
// A request stays in its queue entry, line data included, until it has left FT for good and AD has read its line.
// A write that AD hands to the memory port keeps its entry until the port has taken the line, so the port's own
// queue holds only the request fields and reads the line here. The line enters the queue already shifted to its
// offset in the bin.
// Issue runs one request a cycle from the issue pointer, straight from the ingress register when the queue holds
// nothing unissued, and a replay moves the issue pointer back to the oldest request still in the pipeline.
// The egress cuts the line out of its bin and holds one skid entry.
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

  // line data for the memory port's queue
  input  logic         line_hold,
  input  logic         line_taken,
  input  logic [2:0]   line_taken_index,
  input  logic [2:0]   port_index,
  output logic [511:0] port_line,

  // memory port returns
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [7:0]   ret_tag,
  input  logic [3:0]   ret_class,
  input  logic         ret_odd,
  input  logic [511:0] ret_data,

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

  // class range check, with the events registered for the counters
  assign ingress_legal = !(ingress_write && ingress_class > 4'd8);

  always_ff @(posedge clk) begin
    if (reset) begin
      class_error <= 1'b0;
      write_accepted <= 1'b0;
      read_accepted <= 1'b0;
    end else begin
      class_error <= ingress_valid & !ingress_legal;
      write_accepted <= ingress_valid & ingress_write & ingress_legal;
      read_accepted <= ingress_valid & !ingress_write;
    end
  end

  // write data placement
  logic [511:0] placed_line;

  cla_granule_shifter u_granule_shifter (
    .line       (ingress_line),
    .line_class (ingress_class),
    .odd        (ingress_addr[0]),
    .shifted    (placed_line)
  );

  // queue pointers carry one wrap bit
  logic [POINTER_BITS:0] tail;
  logic [POINTER_BITS:0] head;
  logic [POINTER_BITS:0] issue_pointer;
  logic [POINTER_BITS:0] head_next;
  logic [POINTER_BITS:0] free_pointer;
  logic [POINTER_BITS:0] free_next;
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
  assign count_next = tail_next - free_next;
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
      line <= placed_line;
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
      free_pointer <= '0;
      issue_pointer <= '0;
    end else begin
      tail <= tail_next;
      head <= head_next;
      free_pointer <= free_next;
      if (replay)
        issue_pointer <= head_next;
      else if (issue_valid)
        issue_pointer <= issue_pointer + 1'b1;
    end
  end

  assign line_data = entry_line[line_index];
  assign port_line = entry_line[port_index];

  // Entries are freed in order behind the head, one a cycle, once the memory port holds no claim on the line.
  logic [QUEUE_DEPTH-1:0] line_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_held <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        line_held[i] <= (line_held[i] | (line_hold && line_index == POINTER_BITS'(i))) &&
                        !(line_taken && line_taken_index == POINTER_BITS'(i));
      end
    end
  end

  assign free_next = free_pointer + (POINTER_BITS+1)'(free_pointer != head && !line_held[free_pointer[POINTER_BITS-1:0]]);

  // The ready covers the request in the ingress register and one more, so it can come from a flop. Both room
  // checks come from registers, and cmp_valid, which arrives late, only picks between them in the last gate.
  logic room_for_two;
  logic room_for_one;

  assign room_for_two = count_next < (POINTER_BITS+1)'(QUEUE_DEPTH - 1);
  assign room_for_one = count_next < (POINTER_BITS+1)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (reset)
      cmp_ready <= 1'b0;
    else
      cmp_ready <= (room_for_two | (room_for_one & !accept)) & enable & quiet & sweep_done;
  end

  // egress source
  logic         take;
  logic [511:0] extracted;

  assign take = ret_valid & ret_ready;

  cla_granule_extract u_granule_extract (
    .bin        (ret_data),
    .line_class (ret_class),
    .odd        (ret_odd),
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
      dcp_class <= ret_class;
      dcp_tag <= ret_tag;
      dcp_line <= extracted;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_class <= ret_class;
    skid_tag <= ret_tag;
    skid_line <= extracted;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dcp_valid <= 1'b0;
      skid_valid <= 1'b0;
      ret_ready <= 1'b0;
    end else begin
      dcp_valid <= (dcp_valid && !dcp_ready) || skid_valid || take;
      skid_valid <= skid_valid_next;
      ret_ready <= !skid_valid_next;
    end
  end

endmodule

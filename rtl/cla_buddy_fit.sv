// Buddy fit for the FT stage and the AD stage behind it.
// The fit takes the buddy's class from the request's record, which TS has already taken from the write ahead of it
// when that write is to the same page, and looks it up in the fit results that TS prepared for the request's class.
// Beside the fit, FT counts the split pairs below the line to get its bin index, so AD only adds the bin base and
// drives the host request, a parked read or the held write of a repack.
module cla_buddy_fit (
  input  logic         clk,
  input  logic         reset,

  // FT fit
  input  logic [5:0]   fit_line,
  input  logic [63:0]  fit_line_select,
  input  logic [8:0]   fit_allowed,
  input  logic [31:0]  fit_pairs_below,
  input  logic [255:0] own_classes,
  input  logic [63:0]  own_pairs,
  output logic         overflow,

  // FT to AD
  input  logic         ad_load,
  input  logic [2:0]   ad_action,
  input  logic [5:0]   ad_line,
  input  logic [3:0]   ad_class,
  input  logic [7:0]   ad_tag,
  input  logic [2:0]   ad_index,
  input  logic [33:0]  ad_base,

  // host requests
  output logic         host_valid,
  output logic         host_write,
  output logic         host_null,
  output logic [33:0]  host_addr,
  output logic [12:0]  host_id,

  // parked reads
  output logic         park_valid,
  output logic [7:0]   park_tag,
  output logic [3:0]   park_class,
  output logic [5:0]   park_line,

  // held write of a repack
  output logic         held_valid,

  // line data, already placed in its bin, and its granule enables
  output logic [2:0]   line_index,
  output logic [7:0]   granule_mask
);

  // buddy class and pair state, selected by the one-hot line so that the loop sees no wide fanout
  logic [3:0] buddy_class;
  logic [1:0] pair_state;

  always_comb begin
    buddy_class = '0;
    pair_state = '0;
    for (int j = 0; j < 64; j++) begin
      buddy_class |= {4{fit_line_select[j ^ 1]}} & own_classes[4*j +: 4];
      pair_state |= {2{fit_line_select[j]}} & own_pairs[2*(j/2) +: 2];
    end
  end

  // TS has evaluated the fit rule for the request's class against every legal buddy class.
  assign overflow = !cla_pkg::pair_split(pair_state) && !(buddy_class <= 4'd8 && fit_allowed[buddy_class]);

  // Bin index: the pair number, the split pairs below it, and the second bin of a split odd line. TS has made the
  // mask of pairs below. FT counts the split pairs and AD adds the parts into the bin base.
  logic [31:0] split_below;
  logic [5:0]  split_count;
  logic [5:0]  pair_offset;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      split_below[i] = fit_pairs_below[i] && cla_pkg::pair_split(own_pairs[2*i +: 2]);
    end
  end

  assign split_count = count_ones(split_below);
  assign pair_offset = {1'b0, fit_line[5:1]} + {5'd0, fit_line[0] && cla_pkg::pair_split(pair_state)};

  // balanced adder tree
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [1:0] level1 [16];
    logic [2:0] level2 [8];
    logic [3:0] level3 [4];
    logic [4:0] level4 [2];
    for (int i = 0; i < 16; i++) level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    for (int i = 0; i < 8; i++) level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    for (int i = 0; i < 4; i++) level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    for (int i = 0; i < 2; i++) level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    count_ones = {1'b0, level4[0]} + {1'b0, level4[1]};
  endfunction

  // AD registers
  logic         write_q;
  logic         read_q;
  logic         null_q;
  logic         park_q;
  logic         held_q;
  logic [5:0]   line_q;
  logic [3:0]   class_q;
  logic [7:0]   tag_q;
  logic [2:0]   index_q;
  logic [5:0]   split_count_q;
  logic [5:0]   pair_offset_q;
  logic [33:0]  base_q;
  logic [8:0]   group_next_q [3];
  logic [1:0]   group_full_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      null_q <= 1'b0;
      park_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      write_q <= ad_load && ad_action == cla_pkg::ACTION_WRITE;
      read_q <= ad_load && ad_action == cla_pkg::ACTION_READ;
      null_q <= ad_load && ad_action == cla_pkg::ACTION_NULL;
      park_q <= ad_load && ad_action == cla_pkg::ACTION_PARK;
      held_q <= ad_load && ad_action == cla_pkg::ACTION_HELD;
    end
  end

  always_ff @(posedge clk) begin
    line_q <= ad_line;
    class_q <= ad_class;
    tag_q <= ad_tag;
    index_q <= ad_index;
    split_count_q <= split_count;
    pair_offset_q <= pair_offset;
    base_q <= ad_base;
    for (int g = 0; g < 3; g++) begin
      group_next_q[g] <= ad_base[7+9*g +: 9] + 9'd1;
    end
    group_full_q <= {&ad_base[16 +: 9], &ad_base[7 +: 9]};
  end

  // outputs
  assign host_valid = write_q | read_q | null_q;
  assign host_write = write_q;
  assign host_null = null_q;
  // Bin address. The index is below 64, so its carry out of bit 6 merely picks each 9-bit group of the bits above
  // or that group plus one. FT registers the increments and all-ones flags, because synthesis otherwise
  // chains the late carry through all 27 bits.
  logic [7:0] low_sum;
  logic [2:0] group_carry;

  assign low_sum = {1'b0, base_q[6:0]} + {2'b00, split_count_q} + {2'b00, pair_offset_q};
  assign group_carry[0] = low_sum[7];
  assign group_carry[1] = group_carry[0] & group_full_q[0];
  assign group_carry[2] = group_carry[1] & group_full_q[1];
  assign host_addr[6:0] = low_sum[6:0];

  for (genvar g = 0; g < 3; g++) begin : gen_address_group
    assign host_addr[7+9*g +: 9] = group_carry[g] ? group_next_q[g] : base_q[7+9*g +: 9];
  end
  assign host_id = {tag_q, line_q[0], class_q};

  assign park_valid = park_q;
  assign park_tag = tag_q;
  assign park_class = class_q;
  assign park_line = line_q;

  assign held_valid = held_q;

  assign line_index = index_q;
  assign granule_mask = cla_pkg::line_granules(class_q, line_q[0]);

endmodule

// Record layout, request kinds and the pair fit rule shared by the pipeline and the repack engine
package cla_pkg;

  // tag record
  localparam int TAG_VALID = 33;
  localparam int TAG_DIRTY = 32;

  // packing state record
  localparam int BASE_LSB = 0;
  localparam int BASE_WIDTH = 34;
  localparam int CAPACITY_LSB = 34;
  localparam int CAPACITY_WIDTH = 7;
  localparam int COUNT_LSB = 41;
  localparam int COUNT_WIDTH = 7;
  localparam int PAIRS_LSB = 48;
  localparam int STATE_WIDTH = 112;

  // metadata record in memory: packing state, then class vector
  localparam int RECORD_CLASSES_LSB = 128;

  // pair states
  localparam logic [1:0] PAIR_SHARED = 2'b00;
  localparam logic [1:0] PAIR_SPLIT = 2'b01;

  // memory request kinds, mem_req_id[14:13]
  localparam logic [1:0] KIND_HOST_READ = 2'b00;
  localparam logic [1:0] KIND_FILL = 2'b01;
  localparam logic [1:0] KIND_REPACK_READ = 2'b10;
  localparam logic [1:0] KIND_REISSUE = 2'b11;

  // FT decisions handed to AD
  localparam logic [2:0] ACTION_WRITE = 3'd1;
  localparam logic [2:0] ACTION_READ = 3'd2;
  localparam logic [2:0] ACTION_NULL = 3'd3;
  localparam logic [2:0] ACTION_PARK = 3'd4;
  localparam logic [2:0] ACTION_HELD = 3'd5;

  // The one fit rule. FT and the repack layout both call it, so a change of the rule lands in both.
  function automatic logic pair_fits(input logic [3:0] first, input logic [3:0] second);
    logic [4:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    pair_fits = (sum <= 5'd8);
  endfunction

  // reserved codes count as split
  function automatic logic pair_split(input logic [1:0] state);
    pair_split = (state != PAIR_SHARED);
  endfunction

  // granules of the bin that a line occupies, for the write data and its byte enables; classes above 8 act as 8
  function automatic logic [7:0] line_granules(input logic [3:0] line_class, input logic odd);
    logic [3:0] size;
    size = line_class[3] ? 4'd8 : line_class;
    for (int g = 0; g < 8; g++) begin
      line_granules[g] = odd ? (size >= 4'(8 - g)) : (size > 4'(g));
    end
  endfunction

endpackage

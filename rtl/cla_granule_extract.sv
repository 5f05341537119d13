// Return-side cut of a line out of its bin, moved down to granule 0 and cleared above its class
module cla_granule_extract (
  input  logic [511:0] bin,
  input  logic [3:0]   line_class,
  input  logic         odd,
  output logic [511:0] line
);

  logic [3:0] size;

  // classes above 8 act as 8
  assign size = line_class[3] ? 4'd8 : line_class;

  // line granule g takes bin granule g + 8 - size (odd) or g (even)
  for (genvar g = 0; g < 8; g++) begin : gen_granule
    logic [7:0]  select;
    logic [63:0] granule;

    for (genvar i = 0; i < 8; i++) begin : gen_source
      if (i == g) begin : gen_same
        assign select[i] = odd ? (size == 4'd8) : (size > 4'(g));
      end
      else if (i > g) begin : gen_above
        assign select[i] = odd && (size == 4'(8 + g - i));
      end
      else begin : gen_below
        assign select[i] = 1'b0;
      end
    end

    always_comb begin
      granule = '0;
      for (int i = 0; i < 8; i++) begin
        granule = granule | ({64{select[i]}} & bin[64*i +: 64]);
      end
    end

    assign line[64*g +: 64] = granule;
  end

endmodule

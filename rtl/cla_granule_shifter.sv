// Write-side placement of a line at its offset in the bin
module cla_granule_shifter (
  input  logic [511:0] line,
  input  logic [3:0]   line_class,
  input  logic         odd,
  output logic [511:0] shifted
);

  logic [3:0] size;
  logic [7:0] occupied;

  // classes above 8 act as 8
  assign size = line_class[3] ? 4'd8 : line_class;
  assign occupied = cla_pkg::line_granules(line_class, odd);

  // bin granule g takes line granule g + size - 8 (odd) or g (even)
  for (genvar g = 0; g < 8; g++) begin : gen_granule
    logic [7:0]  select;
    logic [63:0] granule;

    for (genvar i = 0; i < 8; i++) begin : gen_source
      if (i == g) begin : gen_same
        assign select[i] = odd ? (size == 4'd8) : occupied[g];
      end
      else if (i < g) begin : gen_below
        assign select[i] = odd && (size == 4'(8 + i - g));
      end
      else begin : gen_above
        assign select[i] = 1'b0;
      end
    end

    always_comb begin
      granule = '0;
      for (int i = 0; i < 8; i++) begin
        granule = granule | ({64{select[i]}} & line[64*i +: 64]);
      end
    end

    assign shifted[64*g +: 64] = granule;
  end

endmodule

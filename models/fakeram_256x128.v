// Behavioural simulation model of the ASAP7 platform macro fakeram_256x128 (256 words of 128 bits)
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];

  integer i;

  // A write replaces the word. rd_out is undefined after a write and after a cycle without ce_in. A write that may
  // have happened at an unknown word loses the whole array, since we cannot tell which word it hit.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end
    else if (we_in === 1'b0) begin
      if (ce_in === 1'b1)
        rd_out <= mem[addr_in];
      else
        rd_out <= {128{1'bx}};
    end
    else if (we_in === 1'b1 && ce_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end
    else begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end

endmodule

// Behavioural simulation model of the ASAP7 cell ICGx1_ASAP7_75t_R (latch-based clock gate)
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg open;

  // latch transparent while CLK is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      open <= ENA | SE;
  end

  assign GCLK = CLK & open;

endmodule

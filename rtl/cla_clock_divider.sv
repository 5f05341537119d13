// AXI domain clock: clk divided by 2, bypassed to clk in scan test
module cla_clock_divider (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  output logic axi_clk
);

  logic divided;
  logic selected;

  always_ff @(posedge clk) begin
    if (reset)
      divided <= 1'b0;
    else
      divided <= ~divided;
  end

  assign selected = test_mode ? clk : divided;

  // The constraints create axi_clk on this buffer's output and not on the divider flop, because the clock tree
  // builder fails on a generated clock that sits on a register's own output. The buffer also gives the clock one
  // fixed pin behind the test mux, whatever cells synthesis makes of the mux.
  BUFx4_ASAP7_75t_R u_axi_clock_buffer (
    .A (selected),
    .Y (axi_clk)
  );

endmodule

// Behavioural simulation model of the ASAP7 cell BUFx4_ASAP7_75t_R
module BUFx4_ASAP7_75t_R (
  Y,
  A
);

  output Y;
  input  A;

  assign Y = A;

endmodule

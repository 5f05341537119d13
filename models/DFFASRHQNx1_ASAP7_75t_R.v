// Behavioural simulation model of the ASAP7 cell DFFASRHQNx1_ASAP7_75t_R (QN output, SETN wins over RESETN)
module DFFASRHQNx1_ASAP7_75t_R (
  QN,
  D,
  RESETN,
  SETN,
  CLK
);

  output reg QN;
  input      D;
  input      RESETN;
  input      SETN;
  input      CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
  end

endmodule

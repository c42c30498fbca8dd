// Flip-flop with asynchronous set and reset, inverted output

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D;
  input      RESETN;
  input      SETN;
  input      CLK;

  // set wins when both are asserted
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;

endmodule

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

  // The cell's set and reset act on their level. In a two-state simulation with a random
  // power-up value, a set or reset held low from time 0 brings no edge, so the model
  // applies it once, 1 ps in, when every input has its first value.
  initial begin
    #0.001;
    if (!SETN)
      QN = 1'b0;
    else if (!RESETN)
      QN = 1'b1;
  end

endmodule

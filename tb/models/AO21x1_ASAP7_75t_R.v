// AND-OR cell model

module AO21x1_ASAP7_75t_R (Y, A1, A2, B);
  output Y;
  input  A1;
  input  A2;
  input  B;

  assign Y = (A1 & A2) | B;

endmodule

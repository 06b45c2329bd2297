module fle_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  // transparent while clk is low, so the next domain samples the old bit
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule

module fle_reset_sync #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [DEPTH-1:0] stage;

  // asserted at once, released on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[DEPTH-2:0], 1'b1};
    end
  end

  // scan test drives the reset straight from its port
  assign reset = test_mode ? !rst_n : !stage[DEPTH-1];

endmodule

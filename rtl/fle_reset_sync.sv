module fle_reset_sync #(
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic [DEPTH-1:0] stage;
  logic             functional;

  // asserted at once, released on the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[DEPTH-2:0], 1'b1};
    end
  end

  // Scan test drives the reset straight from its port. The bypass is built from kit cells
  // so that case analysis on test_mode cuts the unused input; a mapped mux kept rst_n live.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AOI22x1_ASAP7_75t_R u_bypass (
    .A1 (stage[DEPTH-1]),
    .A2 (functional),
    .B1 (rst_n),
    .B2 (test_mode),
    .Y  (reset)
  );

endmodule

module fle_bist_broadcast (
  input  logic clk,
  input  logic reset,
  input  logic west_hold,
  input  logic west_start,
  output logic east_hold,
  output logic east_start,
  input  logic slice_idle,
  input  logic slice_done,
  input  logic east_idle,
  input  logic east_done,
  output logic west_idle,
  output logic west_done
);

  // control east, one stage a slice
  always_ff @(posedge clk) begin
    if (reset) begin
      east_hold <= 1'b0;
      east_start <= 1'b0;
    end else begin
      east_hold <= west_hold;
      east_start <= west_start;
    end
  end

  // status west, reduced over this slice and those to the east
  always_ff @(posedge clk) begin
    if (reset) begin
      west_idle <= 1'b0;
      west_done <= 1'b0;
    end else begin
      west_idle <= slice_idle && east_idle;
      west_done <= slice_done && east_done;
    end
  end

endmodule

module fle_bist_scheduler (
  input  logic clk,
  input  logic reset,
  input  logic start,
  input  logic slices_idle,
  input  logic slices_done,
  output logic hold,
  output logic launch,
  output logic done
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    LAUNCH,
    RUN
  } state_t;

  state_t state;
  logic   start_low;
  logic   armed;

  // The synchronizer carries start inverted, so that it reads as start high in and
  // right after a core reset, and a start left high does not look like a new edge.
  fle_sync u_start_sync (
    .clk   (clk),
    .reset (reset),
    .d     (!start),
    .q     (start_low)
  );

  // slices_done shows the last run until the launch pulse has gone out and back
  // through the broadcast stages, so a run ends only after it was seen low.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      armed <= 1'b0;
      hold <= 1'b0;
      launch <= 1'b0;
      done <= 1'b0;
    end else begin
      launch <= 1'b0;
      // arm only between runs, so the TAP samples the map of a run before the next one clears it
      if (start_low && state == IDLE) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (armed && !start_low) begin
            armed <= 1'b0;
            done <= 1'b0;
            hold <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (slices_idle) begin
            launch <= 1'b1;
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          if (!slices_done) begin
            state <= RUN;
          end
        end
        default: begin
          if (slices_done) begin
            done <= 1'b1;
            hold <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule

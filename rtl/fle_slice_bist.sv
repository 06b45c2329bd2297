module fle_slice_bist
  import fle_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                mbist_start,
  output logic                mbist_done,
  output logic [MACROS-1:0]   mbist_fail,
  output logic                bist_busy,

  output logic                bist_select,
  output logic                bist_write,
  output logic [ROW_BITS-1:0] bist_row,
  output logic                bist_even,
  output logic                bist_odd,

  output logic                check_valid,
  output logic                expect_even,
  output logic                expect_odd,
  input  logic [MACROS-1:0]   mismatch
);

  localparam int LAST_ELEMENT = 5;
  localparam int DRAIN_CYCLES = 4;

  // march C- with a solid background, then a checkerboard
  logic                start;
  logic                running;
  logic                draining;
  logic [2:0]          drain_count;
  logic                checkerboard;
  logic [2:0]          element;
  logic [ROW_BITS-1:0] step;
  logic                second;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= mbist_start;
    end
  end

  // operation of this cycle
  logic                paired;
  logic                write;
  logic                one;
  logic                downward;
  logic [ROW_BITS-1:0] row;
  logic                last_step;

  assign paired = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign write = (element == 3'd0) || second;
  assign downward = (element == 3'd3) || (element == 3'd4);
  assign row = downward ? ~step : step;
  assign last_step = (step == '1) && (!paired || second);

  always_comb begin
    case (element)
      3'd1: one = second;
      3'd2: one = !second;
      3'd3: one = second;
      3'd4: one = !second;
      default: one = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= '0;
      mbist_done <= 1'b0;
      checkerboard <= 1'b0;
      element <= '0;
      step <= '0;
      second <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      draining <= 1'b0;
      drain_count <= '0;
      mbist_done <= 1'b0;
      checkerboard <= 1'b0;
      element <= '0;
      step <= '0;
      second <= 1'b0;
    end else if (running) begin
      if (paired && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        step <= step + 1'b1;
      end
      if (last_step) begin
        if (element == 3'(LAST_ELEMENT)) begin
          element <= '0;
          checkerboard <= 1'b1;
          if (checkerboard) begin
            running <= 1'b0;
            draining <= 1'b1;
          end
        end else begin
          element <= element + 1'b1;
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == 3'(DRAIN_CYCLES - 1)) begin
        draining <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

  assign bist_busy = running | draining;

  // macro controls leave from registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_select <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_select <= running;
      bist_write <= running & write;
    end
  end

  always_ff @(posedge clk) begin
    bist_row <= row;
    bist_even <= one ^ (checkerboard & row[0]);
    bist_odd <= one ^ (checkerboard & !row[0]);
  end

  // expected word, aligned with the registered read data
  logic read_check;
  logic read_even;
  logic read_odd;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_check <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      read_check <= bist_select & !bist_write;
      check_valid <= read_check;
    end
  end

  always_ff @(posedge clk) begin
    read_even <= bist_even;
    read_odd <= bist_odd;
    expect_even <= read_even;
    expect_odd <= read_odd;
  end

  // fail map, kept across a core reset
  always_ff @(posedge clk) begin
    if (start) begin
      mbist_fail <= '0;
    end else begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

endmodule

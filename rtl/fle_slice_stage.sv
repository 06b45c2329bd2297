module fle_slice_stage
  import fle_pkg::*;
#(
  parameter int STAGE = 0
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               in_valid,
  input  logic                               in_read,
  input  logic [STAGES-1:0]                  in_target,
  input  logic [TAG_BITS-1:0]                in_tag,
  input  logic [STAGES-1:0][FIELD_BITS-1:0]  in_field_a,
  input  logic [STAGES-1:0][FIELD_BITS-1:0]  in_field_b,
  input  logic [STAGES-1:0][FIELD_BITS-1:0]  in_field_c,
  input  logic [STAGES-1:0][RESULT_BITS-1:0] in_results,

  output logic                               out_valid,
  output logic                               out_read,
  output logic [STAGES-1:0]                  out_target,
  output logic [TAG_BITS-1:0]                out_tag,
  output logic [STAGES-1:0][FIELD_BITS-1:0]  out_field_a,
  output logic [STAGES-1:0][FIELD_BITS-1:0]  out_field_b,
  output logic [STAGES-1:0][FIELD_BITS-1:0]  out_field_c,
  output logic [STAGES-1:0][RESULT_BITS-1:0] out_results,
  output logic                               occupied,

  input  logic                               pending_load,
  input  logic                               pending_range,
  input  logic                               pending_write,
  input  logic [ROW_BITS-1:0]                pending_row,
  input  logic [2*(KEY_BITS+RESULT_BITS)-1:0] pending_data,

  input  logic                               read_range,
  input  logic                               read_way,
  output logic                               readback_load,
  output logic [KEY_BITS+RESULT_BITS-1:0]    readback_data,

  input  logic                               bist_select,
  input  logic                               bist_write,
  input  logic [ROW_BITS-1:0]                bist_row,
  input  logic                               bist_even,
  input  logic                               bist_odd,
  input  logic                               check_valid,
  input  logic                               expect_even,
  input  logic                               expect_odd,
  output logic [1:0]                         mismatch
);

  localparam int WAY_BITS = KEY_BITS + RESULT_BITS;
  localparam int EXACT_BITS = 2 * WAY_BITS;
  localparam int RANGE_BITS = 4 * FIELD_BITS;

  // exact-match row, msb first
  function automatic logic [ROW_BITS-1:0] crc8(input logic [KEY_BITS-1:0] key);
    logic [ROW_BITS-1:0] crc;
    crc = '0;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      crc = {crc[ROW_BITS-2:0], 1'b0} ^ ((crc[ROW_BITS-1] ^ key[i]) ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // pending command
  logic                  pending_clk;
  logic                  pending_range_q;
  logic                  pending_write_q;
  logic [ROW_BITS-1:0]   pending_row_q;
  logic [EXACT_BITS-1:0] pending_data_q;

  fle_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_range_q <= pending_range;
    pending_write_q <= pending_write;
    pending_row_q <= pending_row;
    pending_data_q <= pending_data;
  end

  // key cycle
  logic [RESULT_BITS-1:0] previous;
  logic [KEY_BITS-1:0]    key;
  logic                   here;

  if (STAGE == 0) begin : g_first
    assign previous = '0;
  end else begin : g_later
    assign previous = in_results[STAGE-1];
  end

  assign key = {in_field_a[STAGE], in_field_b[STAGE], previous};
  assign here = in_target[STAGE];

  // macro pins
  logic                  exact_enable;
  logic                  exact_write;
  logic [ROW_BITS-1:0]   exact_address;
  logic [EXACT_BITS-1:0] exact_write_data;
  logic [EXACT_BITS-1:0] exact_read_data;
  logic                  range_enable;
  logic                  range_write;
  logic [ROW_BITS-1:0]   range_address;
  logic [RANGE_BITS-1:0] range_write_data;
  logic [RANGE_BITS-1:0] range_read_data;

  always_comb begin
    if (bist_select) begin
      exact_enable = 1'b1;
      exact_write = bist_write;
      exact_address = bist_row;
      exact_write_data = {WAY_BITS{bist_odd, bist_even}};
      range_enable = 1'b1;
      range_write = bist_write;
      range_address = bist_row;
      range_write_data = {(RANGE_BITS/2){bist_odd, bist_even}};
    end else begin
      exact_enable = in_valid | (here & !pending_range_q);
      exact_write = here & !pending_range_q & pending_write_q;
      exact_address = here ? pending_row_q : crc8(key);
      exact_write_data = pending_data_q;
      range_enable = in_valid | (here & pending_range_q);
      range_write = here & pending_range_q & pending_write_q;
      range_address = here ? pending_row_q : in_field_c[STAGE][FIELD_BITS-1:FIELD_BITS-ROW_BITS];
      range_write_data = pending_data_q[RANGE_BITS-1:0];
    end
  end

  fle_sram_256x128 u_exact (
    .clk        (clk),
    .enable     (exact_enable),
    .write      (exact_write),
    .address    (exact_address),
    .write_data (exact_write_data),
    .read_data  (exact_read_data)
  );

  fle_sram_256x64 u_range (
    .clk        (clk),
    .enable     (range_enable),
    .write      (range_write),
    .address    (range_address),
    .write_data (range_write_data),
    .read_data  (range_read_data)
  );

  // memory cycle
  logic                   exact_read_q;
  logic                   range_read_q;
  logic                   memory_valid;
  logic                   memory_read;
  logic                   memory_here;
  logic [TAG_BITS-1:0]    memory_tag;
  logic [FIELD_BITS-1:0]  memory_key_a;
  logic [FIELD_BITS-1:0]  memory_key_b;
  logic [FIELD_BITS-1:0]  memory_field_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      exact_read_q <= 1'b0;
      range_read_q <= 1'b0;
      memory_valid <= 1'b0;
      memory_read <= 1'b0;
      memory_here <= 1'b0;
    end else begin
      exact_read_q <= exact_enable;
      range_read_q <= range_enable;
      memory_valid <= in_valid;
      memory_read <= in_read;
      memory_here <= here;
    end
  end

  always_ff @(posedge clk) begin
    memory_tag <= in_tag;
    memory_key_a <= in_field_a[STAGE];
    memory_key_b <= in_field_b[STAGE];
    memory_field_c <= in_field_c[STAGE];
  end

  // read data registers
  logic                  exact_data_clk;
  logic                  range_data_clk;
  logic [EXACT_BITS-1:0] exact_data;
  logic [RANGE_BITS-1:0] range_data;

  fle_clock_gate u_exact_data_gate (
    .clk         (clk),
    .enable      (exact_read_q),
    .test_enable (scan_en),
    .gated_clk   (exact_data_clk)
  );

  fle_clock_gate u_range_data_gate (
    .clk         (clk),
    .enable      (range_read_q),
    .test_enable (scan_en),
    .gated_clk   (range_data_clk)
  );

  always_ff @(posedge exact_data_clk) begin
    exact_data <= exact_read_data;
  end

  always_ff @(posedge range_data_clk) begin
    range_data <= range_read_data;
  end

  // compare cycle
  logic                   compare_valid;
  logic                   compare_read;
  logic                   compare_here;
  logic [TAG_BITS-1:0]    compare_tag;
  logic [FIELD_BITS-1:0]  compare_key_a;
  logic [FIELD_BITS-1:0]  compare_key_b;
  logic [KEY_BITS-1:0]    compare_key;
  logic [FIELD_BITS-1:0]  compare_field_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
      compare_read <= 1'b0;
      compare_here <= 1'b0;
    end else begin
      compare_valid <= memory_valid;
      compare_read <= memory_read;
      compare_here <= memory_here;
    end
  end

  always_ff @(posedge clk) begin
    compare_tag <= memory_tag;
    compare_key_a <= memory_key_a;
    compare_key_b <= memory_key_b;
    compare_field_c <= memory_field_c;
  end

  logic [RESULT_BITS-1:0] compare_previous;

  if (STAGE == 0) begin : g_first_key
    assign compare_previous = '0;
  end

  assign compare_key = {compare_key_a, compare_key_b, compare_previous};

  // exact match, way 0 first
  logic [WAY_BITS-1:0]    way0;
  logic [WAY_BITS-1:0]    way1;
  logic                   hit0;
  logic                   hit1;

  assign way0 = exact_data[WAY_BITS-1:0];
  assign way1 = exact_data[EXACT_BITS-1:WAY_BITS];
  assign hit0 = (way0[WAY_BITS-1:RESULT_BITS] == compare_key) && (way0[RESULT_BITS-1:0] != EMPTY_RESULT);
  assign hit1 = (way1[WAY_BITS-1:RESULT_BITS] == compare_key) && (way1[RESULT_BITS-1:0] != EMPTY_RESULT);

  // range, with the three sums formed beside the bound compares
  logic [FIELD_BITS-1:0]  base;
  logic [2:0]             reached;
  logic [1:0]             count;
  logic [RESULT_BITS-1:0] range_result;
  logic [RESULT_BITS-1:0] result;

  assign base = range_data[4*FIELD_BITS-1:3*FIELD_BITS];
  assign reached[0] = range_data[FIELD_BITS-1:0] <= compare_field_c;
  assign reached[1] = range_data[2*FIELD_BITS-1:FIELD_BITS] <= compare_field_c;
  assign reached[2] = range_data[3*FIELD_BITS-1:2*FIELD_BITS] <= compare_field_c;
  assign count = {1'b0, reached[0]} + {1'b0, reached[1]} + {1'b0, reached[2]};

  always_comb begin
    case (count)
      2'd0: range_result = base;
      2'd1: range_result = base + 16'd1;
      2'd2: range_result = base + 16'd2;
      default: range_result = base + 16'd3;
    endcase
  end

  always_comb begin
    if (hit0) begin
      result = way0[RESULT_BITS-1:0];
    end else if (hit1) begin
      result = way1[RESULT_BITS-1:0];
    end else begin
      result = range_result;
    end
  end

  // next key level
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_read <= 1'b0;
    end else begin
      out_valid <= compare_valid;
      out_read <= compare_read;
    end
  end

  logic [RESULT_BITS-1:0] stage_result;

  always_ff @(posedge clk) begin
    out_tag <= compare_tag;
    stage_result <= result;
  end

  // targets of later stages
  for (genvar j = 0; j < STAGES; j++) begin : g_target
    if (j > STAGE) begin : g_carried
      logic memory_bit;
      logic compare_bit;
      logic out_bit;

      always_ff @(posedge clk) begin
        if (reset) begin
          memory_bit <= 1'b0;
          compare_bit <= 1'b0;
          out_bit <= 1'b0;
        end else begin
          memory_bit <= in_target[j];
          compare_bit <= memory_bit;
          out_bit <= compare_bit;
        end
      end

      assign out_target[j] = out_bit;
    end else begin : g_dropped
      assign out_target[j] = 1'b0;
    end
  end

  // fields of later stages
  for (genvar j = 0; j < STAGES; j++) begin : g_field
    if (j > STAGE) begin : g_carried
      logic [FIELD_BITS-1:0] memory_a;
      logic [FIELD_BITS-1:0] memory_b;
      logic [FIELD_BITS-1:0] memory_c;
      logic [FIELD_BITS-1:0] compare_a;
      logic [FIELD_BITS-1:0] compare_b;
      logic [FIELD_BITS-1:0] compare_c;
      logic [FIELD_BITS-1:0] out_a;
      logic [FIELD_BITS-1:0] out_b;
      logic [FIELD_BITS-1:0] out_c;

      always_ff @(posedge clk) begin
        memory_a <= in_field_a[j];
        memory_b <= in_field_b[j];
        memory_c <= in_field_c[j];
        compare_a <= memory_a;
        compare_b <= memory_b;
        compare_c <= memory_c;
        out_a <= compare_a;
        out_b <= compare_b;
        out_c <= compare_c;
      end

      assign out_field_a[j] = out_a;
      assign out_field_b[j] = out_b;
      assign out_field_c[j] = out_c;
    end else begin : g_dropped
      assign out_field_a[j] = '0;
      assign out_field_b[j] = '0;
      assign out_field_c[j] = '0;
    end
  end

  // results of earlier stages
  for (genvar j = 0; j < STAGES; j++) begin : g_result
    if (j < STAGE) begin : g_carried
      logic [RESULT_BITS-1:0] memory_result;
      logic [RESULT_BITS-1:0] compare_result;
      logic [RESULT_BITS-1:0] out_result;

      always_ff @(posedge clk) begin
        memory_result <= in_results[j];
        compare_result <= memory_result;
        out_result <= compare_result;
      end

      assign out_results[j] = out_result;

      if (j == STAGE - 1) begin : g_previous
        assign compare_previous = compare_result;
      end
    end else if (j == STAGE) begin : g_this
      assign out_results[j] = stage_result;
    end else begin : g_dropped
      assign out_results[j] = '0;
    end
  end

  assign occupied = memory_valid | memory_read | memory_here | compare_valid | compare_read | compare_here;

  // read-back word
  always_comb begin
    if (read_range) begin
      readback_data = range_data;
    end else if (read_way) begin
      readback_data = way1;
    end else begin
      readback_data = way0;
    end
  end

  assign readback_load = compare_read & compare_here;

  // bist compare
  logic exact_mismatch;
  logic range_mismatch;

  assign exact_mismatch = exact_data != {WAY_BITS{expect_odd, expect_even}};
  assign range_mismatch = range_data != {(RANGE_BITS/2){expect_odd, expect_even}};

  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch <= 2'b00;
    end else begin
      mismatch[0] <= check_valid & exact_mismatch;
      mismatch[1] <= check_valid & range_mismatch;
    end
  end

endmodule

module fle_slice_select
  import fle_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic [HEADER_BITS-1:0]               header,
  input  logic [TAG_BITS-1:0]                  tag,
  input  logic                                 admit,
  input  logic                                 issue_read,
  input  logic [STAGES-1:0]                    issue_target,

  input  logic                                 select_write,
  input  logic [STAGE_BITS-1:0]                select_stage,
  input  logic [3*OFFSET_BITS-1:0]             select_data,
  output logic [STAGES-1:0][3*OFFSET_BITS-1:0] field_selects,

  output logic                                 out_valid,
  output logic                                 out_read,
  output logic [STAGES-1:0]                    out_target,
  output logic [TAG_BITS-1:0]                  out_tag,
  output logic [STAGES-1:0][FIELD_BITS-1:0]    out_field_a,
  output logic [STAGES-1:0][FIELD_BITS-1:0]    out_field_b,
  output logic [STAGES-1:0][FIELD_BITS-1:0]    out_field_c
);

  // offset 31 reads the top byte with a zero upper byte
  function automatic logic [FIELD_BITS-1:0] field_at(
    input logic [HEADER_BITS-1:0] vector,
    input logic [OFFSET_BITS-1:0] offset
  );
    logic [HEADER_BITS+7:0] extended;
    extended = {8'h00, vector};
    return extended[8*offset +: FIELD_BITS];
  endfunction

  // field selects, kept across a reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (select_write && (select_stage == STAGE_BITS'(s))) begin
        field_selects[s] <= select_data;
      end
    end
  end

  // field selectors
  logic [STAGES-1:0][FIELD_BITS-1:0] field_a;
  logic [STAGES-1:0][FIELD_BITS-1:0] field_b;
  logic [STAGES-1:0][FIELD_BITS-1:0] field_c;

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      field_a[s] = field_at(header, field_selects[s][OFFSET_BITS-1:0]);
      field_b[s] = field_at(header, field_selects[s][2*OFFSET_BITS-1:OFFSET_BITS]);
      field_c[s] = field_at(header, field_selects[s][3*OFFSET_BITS-1:2*OFFSET_BITS]);
    end
  end

  // key select register
  logic field_clk;

  fle_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    out_tag <= tag;
    out_field_a <= field_a;
    out_field_b <= field_b;
    out_field_c <= field_c;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_read <= 1'b0;
      out_target <= '0;
    end else begin
      out_valid <= admit;
      out_read <= issue_read;
      out_target <= issue_target;
    end
  end

endmodule

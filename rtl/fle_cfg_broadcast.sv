module fle_cfg_broadcast
  import fle_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  west_valid,
  input  logic                  west_read,
  input  logic [1:0]            west_table,
  input  logic [STAGE_BITS-1:0] west_stage,
  input  logic [ROW_BITS-1:0]   west_row,
  input  logic                  west_way,
  input  logic [127:0]          west_data,
  input  logic [TAG_BITS-1:0]   west_tag,
  output logic                  east_valid,
  output logic                  east_read,
  output logic [1:0]            east_table,
  output logic [STAGE_BITS-1:0] east_stage,
  output logic [ROW_BITS-1:0]   east_row,
  output logic                  east_way,
  output logic [127:0]          east_data,
  output logic [TAG_BITS-1:0]   east_tag,
  input  logic                  slice_applied,
  input  logic [SLICES-1:0]     applied_east,
  output logic [SLICES-1:0]     applied_west
);

  // command stage
  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    east_read <= west_read;
    east_table <= west_table;
    east_stage <= west_stage;
    east_row <= west_row;
    east_way <= west_way;
    east_data <= west_data;
    east_tag <= west_tag;
  end

  // applied pulses of this slice and of the slices to the east
  for (genvar lane = 0; lane < SLICES; lane++) begin : g_lane
    if (lane < INDEX) begin : g_west
      assign applied_west[lane] = 1'b0;
    end else begin : g_return
      logic pulse;

      always_ff @(posedge clk) begin
        if (reset) begin
          pulse <= 1'b0;
        end else if (lane == INDEX) begin
          pulse <= slice_applied;
        end else begin
          pulse <= applied_east[lane];
        end
      end

      assign applied_west[lane] = pulse;
    end
  end

endmodule

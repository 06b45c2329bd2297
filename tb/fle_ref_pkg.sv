package fle_ref_pkg;

  import fle_pkg::*;

  localparam int TABLES = 3;
  localparam int SETTLE_CYCLES = 48;

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;

  function automatic logic [7:0] crc8(input logic [KEY_BITS-1:0] key);
    logic [7:0] crc;
    logic feedback;
    crc = 8'h00;
    for (int position = KEY_BITS - 1; position >= 0; position--) begin
      feedback = crc[7] ^ key[position];
      crc = {crc[6:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 8'h07;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] field(input logic [HEADER_BITS-1:0] header, input logic [4:0] offset);
    if (offset == 5'd31) begin
      return {8'h00, header[255:248]};
    end
    return header[8*offset +: 16];
  endfunction

  function automatic logic [15:0] range_result(input logic [63:0] row, input logic [15:0] c);
    logic [15:0] result;
    result = row[63:48];
    for (int bound = 0; bound < 3; bound++) begin
      if (row[16*bound +: 16] <= c) begin
        result = result + 16'd1;
      end
    end
    return result;
  endfunction

  // bit 16 set on a hit, result in bits 15:0
  function automatic logic [16:0] exact_result(input logic [127:0] row, input logic [KEY_BITS-1:0] key);
    for (int way = 0; way < 2; way++) begin
      if (row[64*way + 16 +: KEY_BITS] == key && row[64*way +: 16] != EMPTY_RESULT) begin
        return {1'b1, row[64*way +: 16]};
      end
    end
    return 17'h0;
  endfunction

  function automatic logic [HEADER_BITS-1:0] make_packet(input logic [1:0] operation, input logic [1:0] table_index,
                                                         input logic [3:0] stage, input logic [7:0] row,
                                                         input logic way, input logic [127:0] data,
                                                         input logic [102:0] filler);
    return {CFG_TYPE, operation, table_index, stage, row, way, filler, data};
  endfunction

endpackage

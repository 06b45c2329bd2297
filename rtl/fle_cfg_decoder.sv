module fle_cfg_decoder
  import fle_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   packet_offered,
  input  logic                   packet_taken,
  input  logic [HEADER_BITS-1:0] packet_header,
  input  logic [TAG_BITS-1:0]    packet_tag,
  output logic                   buffer_full_next,
  input  logic [SLICES-1:0]      applied,
  output logic                   command_valid,
  output logic                   command_read,
  output logic [1:0]             command_table,
  output logic [STAGE_BITS-1:0]  command_stage,
  output logic [ROW_BITS-1:0]    command_row,
  output logic                   command_way,
  output logic [127:0]           command_data,
  output logic [TAG_BITS-1:0]    command_tag
);

  localparam int ENTRY_BITS = 1 + 2 + STAGE_BITS + ROW_BITS + 1 + 128 + TAG_BITS;

  logic [1:0]            operation;
  logic [1:0]            table_select;
  logic [3:0]            stage;
  logic                  legal;
  logic                  push;
  logic                  issue;
  logic [1:0]            entry_valid;
  logic [1:0]            entry_valid_next;
  logic                  write_pointer;
  logic                  read_pointer;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] packet_fields;
  logic [ENTRY_BITS-1:0] entry_fields [2];
  logic [1:0]            credit [SLICES];
  logic [SLICES-1:0]     credit_left;

  // packet fields
  assign operation = packet_header[247:246];
  assign table_select = packet_header[245:244];
  assign stage = packet_header[243:240];

  // reserved operations and tables and absent stages are taken and dropped
  assign legal = !operation[1] && (table_select != 2'd3) && (int'(stage) < STAGES);
  assign push = packet_taken && legal;

  // input buffer of parsed commands
  always_comb begin
    entry_valid_next = entry_valid;
    if (issue) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  assign buffer_full_next = &entry_valid_next;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      head_valid <= entry_valid_next[read_pointer ^ issue];
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (issue) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // a free entry takes the fields of every offered packet, so only the valid bit waits for ready
  assign packet_fields = {operation[0], table_select, stage[STAGE_BITS-1:0], packet_header[239:232],
                          packet_header[231], packet_header[127:0], packet_tag};

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] fields;

    fle_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (packet_offered && !entry_valid[entry] && (write_pointer == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= packet_fields;
    end

    assign entry_fields[entry] = fields;
  end

  // slice queue credits
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit
    assign credit_left[slice] = credit[slice] != 2'd0;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[slice] <= 2'd2;
      end else begin
        credit[slice] <= credit[slice] - {1'b0, issue} + {1'b0, applied[slice]};
      end
    end
  end

  // head_valid keeps the wide head select out of the issue decision
  assign issue = head_valid && (&credit_left);

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= issue;
    end
  end

  // the head fields change only with configuration traffic, so they load in every cycle
  always_ff @(posedge clk) begin
    {command_read, command_table, command_stage, command_row, command_way, command_data,
     command_tag} <= entry_fields[read_pointer];
  end

endmodule

module fle_slice_command
  import fle_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  input  logic                                        cfg_valid,
  input  logic                                        cfg_read,
  input  logic [1:0]                                  cfg_table,
  input  logic [STAGE_BITS-1:0]                       cfg_stage,
  input  logic [ROW_BITS-1:0]                         cfg_row,
  input  logic                                        cfg_way,
  input  logic [2*(KEY_BITS+RESULT_BITS)-1:0]         cfg_data,
  input  logic [TAG_BITS-1:0]                         cfg_tag,
  input  logic                                        cfg_readback_en,
  output logic                                        cfg_applied,

  input  logic                                        main_valid,
  input  logic                                        credit_free,
  input  logic                                        hold,
  input  logic                                        bist_busy,
  output logic                                        admit,
  output logic                                        credit_take,

  output logic                                        issue_read,
  output logic [STAGES-1:0]                           issue_target,
  output logic [STAGES-1:0]                           pending_load,
  output logic                                        pending_range,
  output logic                                        pending_write,
  output logic [ROW_BITS-1:0]                         pending_row,
  output logic [2*(KEY_BITS+RESULT_BITS)-1:0]         pending_data,
  input  logic [STAGES-1:0]                           performed,
  output logic                                        pending_busy,

  output logic                                        select_write,
  output logic [STAGE_BITS-1:0]                       select_stage,
  output logic [3*OFFSET_BITS-1:0]                    select_data,
  input  logic [STAGES-1:0][3*OFFSET_BITS-1:0]        field_selects,

  output logic                                        read_range,
  output logic                                        read_way,
  output logic                                        read_busy,
  input  logic                                        read_done,
  input  logic [STAGES-1:0]                           readback_load,
  input  logic [STAGES-1:0][KEY_BITS+RESULT_BITS-1:0] readback_data,
  output logic [KEY_BITS+RESULT_BITS-1:0]             readback,
  output logic [TAG_BITS-1:0]                         readback_tag
);

  localparam int WAY_BITS = KEY_BITS + RESULT_BITS;
  localparam int EXACT_BITS = 2 * WAY_BITS;
  localparam int SELECT_BITS = 3 * OFFSET_BITS;
  localparam int AGE_LIMIT = 16;
  localparam int AGE_BITS = $clog2(AGE_LIMIT) + 1;

  // two-entry queue
  logic [1:0]                 entry_read;
  logic [1:0][1:0]            entry_table;
  logic [1:0][STAGE_BITS-1:0] entry_stage;
  logic [1:0][ROW_BITS-1:0]   entry_row;
  logic [1:0]                 entry_way;
  logic [1:0][EXACT_BITS-1:0] entry_data;
  logic [1:0][TAG_BITS-1:0]   entry_tag;
  logic                       write_pointer;
  logic                       read_pointer;
  logic [1:0]                 count;
  logic                       pop;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                  entry_clk;
    logic                  read;
    logic [1:0]            table_number;
    logic [STAGE_BITS-1:0] stage;
    logic [ROW_BITS-1:0]   row;
    logic                  way;
    logic [EXACT_BITS-1:0] data;
    logic [TAG_BITS-1:0]   tag;

    fle_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (cfg_valid && (write_pointer == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      read <= cfg_read;
      table_number <= cfg_table;
      stage <= cfg_stage;
      row <= cfg_row;
      way <= cfg_way;
      data <= cfg_data;
      tag <= cfg_tag;
    end

    assign entry_read[i] = read;
    assign entry_table[i] = table_number;
    assign entry_stage[i] = stage;
    assign entry_row[i] = row;
    assign entry_way[i] = way;
    assign entry_data[i] = data;
    assign entry_tag[i] = tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ cfg_valid;
      read_pointer <= read_pointer ^ pop;
      count <= count + {1'b0, cfg_valid} - {1'b0, pop};
    end
  end

  // head command
  logic                  head_valid;
  logic                  head_read;
  logic [1:0]            head_table;
  logic [STAGE_BITS-1:0] head_stage;
  logic [ROW_BITS-1:0]   head_row;
  logic                  head_way;
  logic [EXACT_BITS-1:0] head_data;
  logic [TAG_BITS-1:0]   head_tag;
  logic                  head_select;
  logic                  head_known;
  logic                  head_drop;
  logic [STAGES-1:0]     head_target;

  assign head_valid = count != 2'd0;
  assign head_read = entry_read[read_pointer];
  assign head_table = entry_table[read_pointer];
  assign head_stage = entry_stage[read_pointer];
  assign head_row = entry_row[read_pointer];
  assign head_way = entry_way[read_pointer];
  assign head_data = entry_data[read_pointer];
  assign head_tag = entry_tag[read_pointer];
  assign head_select = head_table == TABLE_SELECT;
  assign head_known = (head_table != 2'd3) && (head_stage < STAGE_BITS'(STAGES));
  assign head_drop = head_valid && (!head_known || (head_read && !cfg_readback_en));

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      head_target[s] = head_stage == STAGE_BITS'(s);
    end
  end

  // age of the head
  logic [AGE_BITS-1:0] age;
  logic                claim;

  always_ff @(posedge clk) begin
    if (reset) begin
      age <= '0;
    end else if (pop || !head_valid) begin
      age <= '0;
    end else if (!age[AGE_BITS-1]) begin
      age <= age + 1'b1;
    end
  end

  assign claim = head_valid && age[AGE_BITS-1];

  // slot arbitration
  logic [STAGES-1:0] busy;
  logic              stage_free;
  logic              read_free;
  logic              issue;

  assign admit = main_valid && credit_free && !hold && !bist_busy && !claim;
  assign stage_free = head_select || ((busy & head_target) == '0);
  assign read_free = !head_read || (credit_free && !read_busy);
  assign issue = head_valid && !head_drop && !hold && !bist_busy && !admit && stage_free && read_free;
  assign pop = issue || head_drop;
  assign credit_take = admit || (issue && head_read);

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_applied <= 1'b0;
    end else begin
      cfg_applied <= pop;
    end
  end

  // slot markers
  assign issue_read = issue && head_read;
  assign issue_target = (issue && !head_select) ? head_target : '0;

  // table commands wait in their stage
  assign pending_load = issue_target;
  assign pending_range = head_table == TABLE_RANGE;
  assign pending_write = !head_read;
  assign pending_row = head_row;
  assign pending_data = head_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~performed) | pending_load;
    end
  end

  assign pending_busy = busy != '0;

  // field selects change in the slot's key select cycle
  assign select_write = issue && head_select && !head_read;
  assign select_stage = head_stage;
  assign select_data = head_data[SELECT_BITS-1:0];

  // one read in flight
  logic select_read;

  assign select_read = issue && head_select && head_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_busy <= 1'b0;
    end else if (issue_read) begin
      read_busy <= 1'b1;
    end else if (read_done) begin
      read_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_range <= head_table == TABLE_RANGE;
      read_way <= head_way;
      readback_tag <= head_tag;
    end
  end

  // read-back register
  logic                   readback_clk;
  logic [WAY_BITS-1:0]    stage_word;
  logic [SELECT_BITS-1:0] select_word;

  always_comb begin
    select_word = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (head_target[s]) begin
        select_word = select_word | field_selects[s];
      end
    end
  end

  always_comb begin
    stage_word = '0;
    for (int s = 0; s < STAGES; s++) begin
      if (readback_load[s]) begin
        stage_word = stage_word | readback_data[s];
      end
    end
  end

  fle_clock_gate u_readback_gate (
    .clk         (clk),
    .enable      (select_read || (readback_load != '0)),
    .test_enable (scan_en),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (select_read) begin
      readback <= WAY_BITS'(select_word);
    end else begin
      readback <= stage_word;
    end
  end

endmodule

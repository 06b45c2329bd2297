module fle_slice
  import fle_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                key_valid,
  input  logic [HEADER_BITS-1:0]              key_header,
  input  logic [TAG_BITS-1:0]                 key_tag,
  output logic                                key_ready,

  output logic                                res_valid,
  output logic [RW-1:0]                       res_vector,
  output logic [TAG_BITS-1:0]                 res_tag,
  input  logic                                res_ready,

  input  logic                                cfg_valid,
  input  logic                                cfg_read,
  input  logic [1:0]                          cfg_table,
  input  logic [STAGE_BITS-1:0]               cfg_stage,
  input  logic [ROW_BITS-1:0]                 cfg_row,
  input  logic                                cfg_way,
  input  logic [2*(KEY_BITS+RESULT_BITS)-1:0] cfg_data,
  input  logic [TAG_BITS-1:0]                 cfg_tag,
  input  logic                                cfg_readback_en,
  output logic                                cfg_applied,

  input  logic                                mbist_hold,
  input  logic                                mbist_start,
  output logic                                mbist_idle,
  output logic                                mbist_done,
  output logic [MACROS-1:0]                   mbist_fail,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [SLICE_CHAINS-1:0]             scan_in,
  output logic [SLICE_CHAINS-1:0]             scan_out
);

  localparam int WAY_BITS = KEY_BITS + RESULT_BITS;
  localparam int EXACT_BITS = 2 * WAY_BITS;
  localparam int SELECT_BITS = 3 * OFFSET_BITS;

  // reset
  logic reset;

  fle_reset_sync #(
    .DEPTH (2)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // input buffer
  logic                   admit;
  logic                   main_valid;
  logic [HEADER_BITS-1:0] main_header;
  logic [TAG_BITS-1:0]    main_tag;

  fle_slice_input u_input (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .key_valid   (key_valid),
    .key_header  (key_header),
    .key_tag     (key_tag),
    .key_ready   (key_ready),
    .admit       (admit),
    .main_valid  (main_valid),
    .main_header (main_header),
    .main_tag    (main_tag)
  );

  // hold
  logic hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
    end else begin
      hold <= mbist_hold;
    end
  end

  // commands and slot arbitration
  logic                                 credit_free;
  logic                                 credit_take;
  logic                                 bist_busy;
  logic                                 issue_read;
  logic [STAGES-1:0]                    issue_target;
  logic [STAGES-1:0]                    pending_load;
  logic                                 pending_range;
  logic                                 pending_write;
  logic [ROW_BITS-1:0]                  pending_row;
  logic [EXACT_BITS-1:0]                pending_data;
  logic [STAGES-1:0]                    performed;
  logic                                 pending_busy;
  logic                                 select_write;
  logic [STAGE_BITS-1:0]                select_stage;
  logic [SELECT_BITS-1:0]               select_data;
  logic [STAGES-1:0][SELECT_BITS-1:0]   field_selects;
  logic                                 read_range;
  logic                                 read_way;
  logic                                 read_busy;
  logic                                 read_done;
  logic [STAGES-1:0]                    readback_load;
  logic [STAGES-1:0][WAY_BITS-1:0]      readback_data;
  logic [WAY_BITS-1:0]                  readback;
  logic [TAG_BITS-1:0]                  readback_tag;

  fle_slice_command u_command (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .cfg_valid       (cfg_valid),
    .cfg_read        (cfg_read),
    .cfg_table       (cfg_table),
    .cfg_stage       (cfg_stage),
    .cfg_row         (cfg_row),
    .cfg_way         (cfg_way),
    .cfg_data        (cfg_data),
    .cfg_tag         (cfg_tag),
    .cfg_readback_en (cfg_readback_en),
    .cfg_applied     (cfg_applied),
    .main_valid      (main_valid),
    .credit_free     (credit_free),
    .hold            (hold),
    .bist_busy       (bist_busy),
    .admit           (admit),
    .credit_take     (credit_take),
    .issue_read      (issue_read),
    .issue_target    (issue_target),
    .pending_load    (pending_load),
    .pending_range   (pending_range),
    .pending_write   (pending_write),
    .pending_row     (pending_row),
    .pending_data    (pending_data),
    .performed       (performed),
    .pending_busy    (pending_busy),
    .select_write    (select_write),
    .select_stage    (select_stage),
    .select_data     (select_data),
    .field_selects   (field_selects),
    .read_range      (read_range),
    .read_way        (read_way),
    .read_busy       (read_busy),
    .read_done       (read_done),
    .readback_load   (readback_load),
    .readback_data   (readback_data),
    .readback        (readback),
    .readback_tag    (readback_tag)
  );

  // key select, level 0 of the cascade
  logic [STAGES:0]                                level_valid;
  logic [STAGES:0]                                level_read;
  logic [STAGES:0][STAGES-1:0]                    level_target;
  logic [STAGES:0][TAG_BITS-1:0]                  level_tag;
  logic [STAGES:0][STAGES-1:0][FIELD_BITS-1:0]    level_field_a;
  logic [STAGES:0][STAGES-1:0][FIELD_BITS-1:0]    level_field_b;
  logic [STAGES:0][STAGES-1:0][FIELD_BITS-1:0]    level_field_c;
  logic [STAGES:0][STAGES-1:0][RESULT_BITS-1:0]   level_results;

  fle_slice_select u_select (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .header        (main_header),
    .tag           (main_tag),
    .admit         (admit),
    .issue_read    (issue_read),
    .issue_target  (issue_target),
    .select_write  (select_write),
    .select_stage  (select_stage),
    .select_data   (select_data),
    .field_selects (field_selects),
    .out_valid     (level_valid[0]),
    .out_read      (level_read[0]),
    .out_target    (level_target[0]),
    .out_tag       (level_tag[0]),
    .out_field_a   (level_field_a[0]),
    .out_field_b   (level_field_b[0]),
    .out_field_c   (level_field_c[0])
  );

  assign level_results[0] = '0;

  // bist controller
  logic                bist_select;
  logic                bist_write;
  logic [ROW_BITS-1:0] bist_row;
  logic                bist_even;
  logic                bist_odd;
  logic                check_valid;
  logic                expect_even;
  logic                expect_odd;
  logic [MACROS-1:0]   mismatch;

  fle_slice_bist u_bist (
    .clk         (clk),
    .reset       (reset),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail),
    .bist_busy   (bist_busy),
    .bist_select (bist_select),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_even   (bist_even),
    .bist_odd    (bist_odd),
    .check_valid (check_valid),
    .expect_even (expect_even),
    .expect_odd  (expect_odd),
    .mismatch    (mismatch)
  );

  // cascade
  logic [STAGES-1:0] stage_occupied;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    fle_slice_stage #(
      .STAGE (s)
    ) u_stage (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .in_valid      (level_valid[s]),
      .in_read       (level_read[s]),
      .in_target     (level_target[s]),
      .in_tag        (level_tag[s]),
      .in_field_a    (level_field_a[s]),
      .in_field_b    (level_field_b[s]),
      .in_field_c    (level_field_c[s]),
      .in_results    (level_results[s]),
      .out_valid     (level_valid[s+1]),
      .out_read      (level_read[s+1]),
      .out_target    (level_target[s+1]),
      .out_tag       (level_tag[s+1]),
      .out_field_a   (level_field_a[s+1]),
      .out_field_b   (level_field_b[s+1]),
      .out_field_c   (level_field_c[s+1]),
      .out_results   (level_results[s+1]),
      .occupied      (stage_occupied[s]),
      .pending_load  (pending_load[s]),
      .pending_range (pending_range),
      .pending_write (pending_write),
      .pending_row   (pending_row),
      .pending_data  (pending_data),
      .read_range    (read_range),
      .read_way      (read_way),
      .readback_load (readback_load[s]),
      .readback_data (readback_data[s]),
      .bist_select   (bist_select),
      .bist_write    (bist_write),
      .bist_row      (bist_row),
      .bist_even     (bist_even),
      .bist_odd      (bist_odd),
      .check_valid   (check_valid),
      .expect_even   (expect_even),
      .expect_odd    (expect_odd),
      .mismatch      (mismatch[2*s+1:2*s])
    );

    assign performed[s] = level_target[s][s];
  end

  // output
  logic                write_valid;
  logic [RW-1:0]       write_vector;
  logic [TAG_BITS-1:0] write_tag;

  assign read_done = level_read[STAGES];
  assign write_valid = level_valid[STAGES] | level_read[STAGES];
  assign write_vector = level_read[STAGES] ? RW'(readback) : RW'(level_results[STAGES]);
  assign write_tag = level_read[STAGES] ? readback_tag : level_tag[STAGES];

  fle_slice_output u_output (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .credit_take  (credit_take),
    .credit_free  (credit_free),
    .write_valid  (write_valid),
    .write_vector (write_vector),
    .write_tag    (write_tag),
    .res_valid    (res_valid),
    .res_vector   (res_vector),
    .res_tag      (res_tag),
    .res_ready    (res_ready)
  );

  // bist hand-over
  logic occupied;

  assign occupied = (level_valid != '0) || (level_read != '0) || (level_target != '0) || (stage_occupied != '0) || pending_busy || read_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_idle <= 1'b0;
    end else begin
      mbist_idle <= hold && !occupied;
    end
  end

  // scan chain ends
  for (genvar i = 0; i < SLICE_CHAINS; i++) begin : g_chain
    fle_lockup u_scan_lockup (
      .clk (clk),
      .d   (scan_in[i]),
      .q   (scan_out[i])
    );
  end

endmodule

module fle
  import fle_pkg::*;
(
  input  logic [SLICES-1:0]             key_valid,
  input  logic [SLICES*HEADER_BITS-1:0] key_header,
  input  logic [SLICES*TAG_BITS-1:0]    key_tag,
  output logic [SLICES-1:0]             key_ready,
  output logic [SLICES-1:0]             res_valid,
  output logic [SLICES*RW-1:0]          res_vector,
  output logic [SLICES*TAG_BITS-1:0]    res_tag,
  input  logic [SLICES-1:0]             res_ready,
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [CHAINS-1:0]             scan_in,
  output logic [CHAINS-1:0]             scan_out,
  input  logic                          tck,
  input  logic                          tms,
  input  logic                          tdi,
  output logic                          tdo,
  input  logic                          trst_n
);

  localparam int KEY_BEAT_BITS = HEADER_BITS + TAG_BITS;
  localparam int RESULT_BEAT_BITS = RW + TAG_BITS;

  logic                     reset;
  logic                     is_config;
  logic                     packet_offered;
  logic                     packet_taken;
  logic                     buffer_full_next;
  logic                     command_valid [SLICES+1];
  logic                     command_read [SLICES+1];
  logic [1:0]               command_table [SLICES+1];
  logic [STAGE_BITS-1:0]    command_stage [SLICES+1];
  logic [ROW_BITS-1:0]      command_row [SLICES+1];
  logic                     command_way [SLICES+1];
  logic [127:0]             command_data [SLICES+1];
  logic [TAG_BITS-1:0]      command_tag [SLICES+1];
  logic [SLICES-1:0]        applied_return [SLICES+1];
  logic                     bist_hold [SLICES+1];
  logic                     bist_launch [SLICES+1];
  logic                     bist_idle [SLICES+1];
  logic                     bist_done [SLICES+1];
  logic                     mbist_start;
  logic                     mbist_done;
  logic [SLICES*MACROS-1:0] mbist_fail;

  // core reset of the west column, released after every slice's
  fle_reset_sync #(
    .DEPTH (4)
  ) u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (reset)
  );

  // configuration packets on slice 0
  assign is_config = key_header[HEADER_BITS-1 -: 8] == CFG_TYPE;
  assign packet_offered = key_valid[0] && is_config;
  assign packet_taken = packet_offered && key_ready[0];

  fle_cfg_decoder u_cfg_decoder (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .packet_offered   (packet_offered),
    .packet_taken     (packet_taken),
    .packet_header    (key_header[HEADER_BITS-1:0]),
    .packet_tag       (key_tag[TAG_BITS-1:0]),
    .buffer_full_next (buffer_full_next),
    .applied          (applied_return[0]),
    .command_valid    (command_valid[0]),
    .command_read     (command_read[0]),
    .command_table    (command_table[0]),
    .command_stage    (command_stage[0]),
    .command_row      (command_row[0]),
    .command_way      (command_way[0]),
    .command_data     (command_data[0]),
    .command_tag      (command_tag[0])
  );

  assign applied_return[SLICES] = '0;

  // memory test
  fle_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  fle_bist_scheduler u_bist_scheduler (
    .clk         (clk),
    .reset       (reset),
    .start       (mbist_start),
    .slices_idle (bist_idle[0]),
    .slices_done (bist_done[0]),
    .hold        (bist_hold[0]),
    .launch      (bist_launch[0]),
    .done        (mbist_done)
  );

  assign bist_idle[SLICES] = 1'b1;
  assign bist_done[SLICES] = 1'b1;

  // slices
  for (genvar k = 0; k < SLICES; k++) begin : g_slice
    logic                     region_reset;
    logic                     key_reset;
    logic                     lookup_valid;
    logic                     key_ready_register;
    logic                     res_valid_register;
    logic                     key_block;
    logic                     slice_key_valid;
    logic [KEY_BEAT_BITS-1:0] slice_key;
    logic                     slice_key_ready;
    logic                     slice_res_valid;
    logic [RW-1:0]            slice_res_vector;
    logic [TAG_BITS-1:0]      slice_res_tag;
    logic                     slice_res_ready;
    logic                     slice_applied;
    logic                     slice_idle;
    logic                     slice_done;

    // Core reset of the strips beside this slice. One synchronizer for each slice keeps the
    // reset net local, since one from the west column cannot reach 1.5 mm in a cycle.
    fle_reset_sync #(
      .DEPTH (4)
    ) u_reset_sync (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .reset     (region_reset)
    );

    // Slice 0's packets also need the west column's decoder out of reset, which may leave
    // it a cycle after this strip.
    assign key_reset = (k == 0) ? region_reset || reset : region_reset;

    // slice 0 sees an idle slot in place of a configuration packet
    assign lookup_valid = (k == 0) ? key_valid[k] && !is_config : key_valid[k];

    // key_ready stays low while the slice is held for a memory test
    assign key_block = bist_hold[k+1] || ((k == 0) && buffer_full_next);

    fle_skid_register #(
      .WIDTH (KEY_BEAT_BITS)
    ) u_key_skid (
      .clk       (clk),
      .reset     (key_reset),
      .scan_en   (scan_en),
      .in_valid  (lookup_valid),
      .in_data   ({key_header[k*HEADER_BITS +: HEADER_BITS], key_tag[k*TAG_BITS +: TAG_BITS]}),
      .in_ready  (key_ready_register),
      .in_block  (key_block),
      .out_valid (slice_key_valid),
      .out_data  (slice_key),
      .out_ready (slice_key_ready)
    );

    fle_skid_register #(
      .WIDTH (RESULT_BEAT_BITS)
    ) u_result_skid (
      .clk       (clk),
      .reset     (region_reset),
      .scan_en   (scan_en),
      .in_valid  (slice_res_valid),
      .in_data   ({slice_res_vector, slice_res_tag}),
      .in_ready  (slice_res_ready),
      .in_block  (1'b0),
      .out_valid (res_valid_register),
      .out_data  ({res_vector[k*RW +: RW], res_tag[k*TAG_BITS +: TAG_BITS]}),
      .out_ready (res_ready[k])
    );

    // ready and valid fall as soon as rst_n does, through the synchronizers' asynchronous clear
    assign key_ready[k] = key_ready_register && !key_reset;
    assign res_valid[k] = res_valid_register && !region_reset;

    fle_cfg_broadcast #(
      .INDEX (k)
    ) u_cfg_broadcast (
      .clk           (clk),
      .reset         (region_reset),
      .west_valid    (command_valid[k]),
      .west_read     (command_read[k]),
      .west_table    (command_table[k]),
      .west_stage    (command_stage[k]),
      .west_row      (command_row[k]),
      .west_way      (command_way[k]),
      .west_data     (command_data[k]),
      .west_tag      (command_tag[k]),
      .east_valid    (command_valid[k+1]),
      .east_read     (command_read[k+1]),
      .east_table    (command_table[k+1]),
      .east_stage    (command_stage[k+1]),
      .east_row      (command_row[k+1]),
      .east_way      (command_way[k+1]),
      .east_data     (command_data[k+1]),
      .east_tag      (command_tag[k+1]),
      .slice_applied (slice_applied),
      .applied_east  (applied_return[k+1]),
      .applied_west  (applied_return[k])
    );

    fle_bist_broadcast u_bist_broadcast (
      .clk        (clk),
      .reset      (region_reset),
      .west_hold  (bist_hold[k]),
      .west_start (bist_launch[k]),
      .east_hold  (bist_hold[k+1]),
      .east_start (bist_launch[k+1]),
      .slice_idle (slice_idle),
      .slice_done (slice_done),
      .east_idle  (bist_idle[k+1]),
      .east_done  (bist_done[k+1]),
      .west_idle  (bist_idle[k]),
      .west_done  (bist_done[k])
    );

    fle_slice u_slice (
      .clk             (clk),
      .rst_n           (rst_n),
      .key_valid       (slice_key_valid),
      .key_header      (slice_key[TAG_BITS +: HEADER_BITS]),
      .key_tag         (slice_key[TAG_BITS-1:0]),
      .key_ready       (slice_key_ready),
      .res_valid       (slice_res_valid),
      .res_vector      (slice_res_vector),
      .res_tag         (slice_res_tag),
      .res_ready       (slice_res_ready),
      .cfg_valid       (command_valid[k+1]),
      .cfg_read        (command_read[k+1]),
      .cfg_table       (command_table[k+1]),
      .cfg_stage       (command_stage[k+1]),
      .cfg_row         (command_row[k+1]),
      .cfg_way         (command_way[k+1]),
      .cfg_data        (command_data[k+1]),
      .cfg_tag         (command_tag[k+1]),
      .cfg_readback_en ((k == 0) ? 1'b1 : 1'b0),
      .cfg_applied     (slice_applied),
      .mbist_hold      (bist_hold[k+1]),
      .mbist_start     (bist_launch[k+1]),
      .mbist_idle      (slice_idle),
      .mbist_done      (slice_done),
      .mbist_fail      (mbist_fail[k*MACROS +: MACROS]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in[k*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out        (scan_out[k*SLICE_CHAINS +: SLICE_CHAINS])
    );
  end

endmodule

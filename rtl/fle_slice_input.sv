module fle_slice_input
  import fle_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   key_valid,
  input  logic [HEADER_BITS-1:0] key_header,
  input  logic [TAG_BITS-1:0]    key_tag,
  output logic                   key_ready,

  input  logic                   admit,
  output logic                   main_valid,
  output logic [HEADER_BITS-1:0] main_header,
  output logic [TAG_BITS-1:0]    main_tag
);

  logic                   skid_valid;
  logic [HEADER_BITS-1:0] skid_header;
  logic [TAG_BITS-1:0]    skid_tag;
  logic                   incoming;
  logic                   main_open;
  logic                   main_load;
  logic                   skid_load;
  logic                   skid_valid_next;
  logic                   ready_q;

  // the skid entry is empty whenever the main entry is
  assign incoming = key_valid & key_ready;
  assign main_open = !main_valid | admit;
  assign main_load = main_open & (skid_valid | incoming);
  assign skid_load = incoming & (skid_valid | !main_open);
  assign skid_valid_next = skid_load | (skid_valid & !main_open);

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= main_load | (main_valid & !admit);
      skid_valid <= skid_valid_next;
      ready_q <= !skid_valid_next;
    end
  end

  // ready falls with the asynchronous reset, not at the next edge
  assign key_ready = ready_q & !reset;

  // main register
  logic main_clk;

  fle_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_header <= skid_header;
      main_tag <= skid_tag;
    end else begin
      main_header <= key_header;
      main_tag <= key_tag;
    end
  end

  // skid register
  logic skid_clk;

  fle_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_header <= key_header;
    skid_tag <= key_tag;
  end

endmodule

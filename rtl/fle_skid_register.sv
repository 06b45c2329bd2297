module fle_skid_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             in_block,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             main_valid;
  logic             skid_valid;
  logic             ready;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // the skid entry fills only while the output stalls
  assign take = in_valid && ready;
  assign main_free = !main_valid || out_ready;
  assign main_load = main_free && (skid_valid || take);
  assign skid_load = take && !main_free;
  assign skid_valid_next = skid_load || (skid_valid && !main_free);

  // in_block lowers ready in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      main_valid <= main_load || !main_free;
      skid_valid <= skid_valid_next;
      ready <= !skid_valid_next && !in_block;
    end
  end

  // main register
  fle_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : in_data;
  end

  // skid register
  fle_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule

module fle_slice_output
  import fle_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                credit_take,
  output logic                credit_free,

  input  logic                write_valid,
  input  logic [RW-1:0]       write_vector,
  input  logic [TAG_BITS-1:0] write_tag,

  output logic                res_valid,
  output logic [RW-1:0]       res_vector,
  output logic [TAG_BITS-1:0] res_tag,
  input  logic                res_ready
);

  // a credit is held for 3 x STAGES + 4 cycles (admission, three a stage, the output register,
  // the port and the registered return), so that many credits keep one lookup a cycle
  localparam int CREDITS = 3 * STAGES + 4;
  localparam int ENTRIES = CREDITS - 1;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int ENTRY_BITS = $clog2(ENTRIES + 1);
  localparam int WIDTH = RW + TAG_BITS;

  // credits
  logic                   credit_return;
  logic [CREDIT_BITS-1:0] credits;
  logic                   leave;
  logic                   head_valid;

  // valid falls with the asynchronous reset, not at the next edge
  assign res_valid = head_valid & !reset;

  assign leave = head_valid & res_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credit_return <= leave;
      credits <= credits - CREDIT_BITS'(credit_take) + CREDIT_BITS'(credit_return);
    end
  end

  assign credit_free = credits != '0;

  // head loads from the entries, or straight from the cascade when they are empty
  logic                  head_open;
  logic                  stored;
  logic                  head_from_entry;
  logic                  head_from_write;
  logic                  head_load;
  logic                  entry_write;
  logic [ENTRY_BITS-1:0] entry_count;
  logic [ENTRIES-1:0]    write_pointer;
  logic [ENTRIES-1:0]    read_pointer;

  assign head_open = !head_valid | res_ready;
  assign stored = entry_count != '0;
  assign head_from_entry = head_open & stored;
  assign head_from_write = head_open & !stored & write_valid;
  assign head_load = head_from_entry | head_from_write;
  assign entry_write = write_valid & !head_from_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      entry_count <= '0;
      write_pointer <= ENTRIES'(1);
      read_pointer <= ENTRIES'(1);
    end else begin
      head_valid <= head_load | (head_valid & !res_ready);
      entry_count <= entry_count + ENTRY_BITS'(entry_write) - ENTRY_BITS'(head_from_entry);
      if (entry_write) begin
        write_pointer <= {write_pointer[ENTRIES-2:0], write_pointer[ENTRIES-1]};
      end
      if (head_from_entry) begin
        read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
      end
    end
  end

  // entries
  logic [ENTRIES-1:0][WIDTH-1:0] entry;
  logic [WIDTH-1:0]              entry_word;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    fle_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write & write_pointer[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {write_tag, write_vector};
    end

    assign entry[i] = word;
  end

  always_comb begin
    entry_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer[i]) begin
        entry_word = entry_word | entry[i];
      end
    end
  end

  // head register
  logic head_clk;

  fle_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (stored) begin
      {res_tag, res_vector} <= entry_word;
    end else begin
      {res_tag, res_vector} <= {write_tag, write_vector};
    end
  end

endmodule

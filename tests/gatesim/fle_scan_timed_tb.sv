module fle_scan_timed_tb #(
  parameter bit TOP = 1'b0
);

  import fle_pkg::*;

  localparam int WIDTH = TOP ? CHAINS : SLICE_CHAINS;
  localparam int MAX_CHAIN = 1000;
  localparam int PATTERN = 128;
  localparam int EDGES = 2 * MAX_CHAIN + PATTERN + 2;
  localparam int MAX_ERRORS = 30;
  localparam real PERIOD_NS = 10.0;

  // The inputs change 2 ns after each rising edge, inside the shift mode's input budget of
  // 4.5 ns, and scan_out is strobed 7.5 ns after it, past the output budget's 5.5 ns and past
  // the falling edge that opens the slices' output lockup latches.
  localparam real DRIVE_NS = 2.0;
  localparam real STROBE_NS = 7.5;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire [WIDTH-1:0] scan_out;

  // the TAP stays in Test-Logic-Reset and every functional input is idle
  if (TOP) begin : g_top
    wire [SLICES-1:0] key_ready;
    wire [SLICES-1:0] res_valid;
    wire [SLICES*RW-1:0] res_vector;
    wire [SLICES*TAG_BITS-1:0] res_tag;
    wire tdo;

    fle dut (
      .key_valid  ('0),
      .key_header ('0),
      .key_tag    ('0),
      .key_ready  (key_ready),
      .res_valid  (res_valid),
      .res_vector (res_vector),
      .res_tag    (res_tag),
      .res_ready  ('0),
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in),
      .scan_out   (scan_out),
      .tck        (1'b0),
      .tms        (1'b1),
      .tdi        (1'b0),
      .tdo        (tdo),
      .trst_n     (1'b0)
    );
  end else begin : g_slice
    wire key_ready;
    wire res_valid;
    wire [RW-1:0] res_vector;
    wire [TAG_BITS-1:0] res_tag;
    wire cfg_applied;
    wire mbist_idle;
    wire mbist_done;
    wire [MACROS-1:0] mbist_fail;

    fle_slice dut (
      .clk             (clk),
      .rst_n           (rst_n),
      .key_valid       (1'b0),
      .key_header      ('0),
      .key_tag         ('0),
      .key_ready       (key_ready),
      .res_valid       (res_valid),
      .res_vector      (res_vector),
      .res_tag         (res_tag),
      .res_ready       (1'b0),
      .cfg_valid       (1'b0),
      .cfg_read        (1'b0),
      .cfg_table       ('0),
      .cfg_stage       ('0),
      .cfg_row         ('0),
      .cfg_way         (1'b0),
      .cfg_data        ('0),
      .cfg_tag         ('0),
      .cfg_readback_en (1'b0),
      .cfg_applied     (cfg_applied),
      .mbist_hold      (1'b0),
      .mbist_start     (1'b0),
      .mbist_idle      (mbist_idle),
      .mbist_done      (mbist_done),
      .mbist_fail      (mbist_fail),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_in         (scan_in),
      .scan_out        (scan_out)
    );
  end

  // 100 MHz shift clock, rising edges at 5 ns + k x 10 ns
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // run limit
  initial begin
    #(PERIOD_NS * (EDGES + 20));
    $error("timed scan run still going after %0d edges", EDGES + 20);
    $finish;
  end

  // errors
  int error_count = 0;

  function automatic void miss(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $error("%s", message);
    end
  endfunction

  // chain lengths and polarities from the chain definitions
  logic [31:0] chain_file [0:2*WIDTH];
  int length [WIDTH];
  bit inverted [WIDTH];
  int longest;
  int shortest;
  int flops;

  task automatic read_chains();
    string path;
    if (!$value$plusargs("chains=%s", path)) begin
      miss("no chain lengths given: +chains=FILE");
      return;
    end
    $readmemh(path, chain_file);
    if (chain_file[0] !== 32'(WIDTH)) begin
      miss($sformatf("%s gives %0d chains, the %s has %0d", path, chain_file[0], TOP ? "block" : "slice", WIDTH));
      return;
    end
    longest = 0;
    shortest = MAX_CHAIN;
    flops = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      if ($isunknown(chain_file[1 + 2*chain]) || chain_file[1 + 2*chain] == 0 || chain_file[1 + 2*chain] > MAX_CHAIN ||
          $isunknown(chain_file[2 + 2*chain]) || chain_file[2 + 2*chain] > 1) begin
        miss($sformatf("%s: no usable length and polarity for chain %0d", path, chain));
        return;
      end
      length[chain] = int'(chain_file[1 + 2*chain]);
      inverted[chain] = chain_file[2 + 2*chain][0];
      longest = (length[chain] > longest) ? length[chain] : longest;
      shortest = (length[chain] < shortest) ? length[chain] : shortest;
      flops += length[chain];
    end
  endtask

  // Alternating bits, the chain number and its complement, then bits drawn from the chain
  // number, so that each chain's pattern differs from every other's.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [31:0] mix;
    if (index < 8) begin
      return index[0];
    end
    if (index < 16) begin
      return chain[15 - index];
    end
    if (index < 24) begin
      return ~chain[23 - index];
    end
    mix = 32'(chain + 7) * 32'h85EB_CA6B ^ 32'(index) * 32'hC2B2_AE35;
    mix = mix ^ (mix >> 13);
    mix = mix * 32'h27D4_EB2F;
    return mix[11];
  endfunction

  // scan_in before each edge, scan_out after it
  logic driven [WIDTH][EDGES];
  logic strobed [WIDTH][EDGES];
  int edge_count = 0;

  task automatic next_edge();
    @(posedge clk);
    edge_count++;
  endtask

  task automatic drive(input logic [WIDTH-1:0] value, input logic enable);
    #(DRIVE_NS);
    for (int chain = 0; chain < WIDTH; chain++) begin
      driven[chain][edge_count + 1] = value[chain];
    end
    scan_in = value;
    scan_en = enable;
  endtask

  task automatic strobe();
    #(STROBE_NS - DRIVE_NS);
    for (int chain = 0; chain < WIDTH; chain++) begin
      strobed[chain][edge_count] = scan_out[chain];
    end
  endtask

  initial begin
    logic [WIDTH-1:0] value;
    int capture_edge;
    int unknown;

    read_chains();
    if (error_count > 0) begin
      $display("GATESIM FAIL");
      $finish;
    end
    $display("scan: %0d chains of %0d to %0d flops, %0d flops, %0d-bit pattern, inputs %0.1f ns and strobe %0.1f ns after each rising edge, shift at %0.1f ns",
             WIDTH, shortest, longest, flops, PATTERN, DRIVE_NS, STROBE_NS, PERIOD_NS);

    // the patterns, then zeros until the longest chain has carried all of its pattern out
    next_edge();
    for (int index = 0; index < longest + PATTERN; index++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        value[chain] = (index < PATTERN) ? pattern_bit(chain, index) : 1'b0;
      end
      drive(value, 1'b1);
      strobe();
      next_edge();
    end

    // scan_en low for one capture edge, then the captured bits shift out behind zeros
    drive('0, 1'b0);
    strobe();
    next_edge();
    capture_edge = edge_count;
    for (int index = 0; index < longest; index++) begin
      drive('0, 1'b1);
      strobe();
      next_edge();
    end
    drive('0, 1'b1);
    strobe();

    // the bit driven before edge n shows at scan_out after edge n + length - 1
    for (int chain = 0; chain < WIDTH; chain++) begin
      int misses;
      int first_miss;
      misses = 0;
      first_miss = -1;
      for (int bit_edge = 2; bit_edge + length[chain] - 1 < capture_edge; bit_edge++) begin
        if (strobed[chain][bit_edge + length[chain] - 1] !== (driven[chain][bit_edge] ^ inverted[chain])) begin
          misses++;
          first_miss = (first_miss < 0) ? bit_edge - 2 : first_miss;
        end
      end
      if (misses > 0) begin
        miss($sformatf("scan_out[%0d]: %0d of %0d shifted bits differ, the first at bit %0d; expected after %0d edges%s",
                       chain, misses, capture_edge - length[chain] - 1, first_miss, length[chain],
                       inverted[chain] ? ", inverted" : ""));
      end
    end

    // after the capture edge every flop of a chain shows, the last first, and each is known
    unknown = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      int first_unknown;
      first_unknown = -1;
      for (int index = 0; index < length[chain]; index++) begin
        if ($isunknown(strobed[chain][capture_edge + index])) begin
          unknown++;
          first_unknown = (first_unknown < 0) ? index + 1 : first_unknown;
        end
      end
      if (first_unknown >= 0) begin
        miss($sformatf("scan_out[%0d]: captured bits unknown, the first at flop %0d from the chain's end",
                       chain, first_unknown));
      end
    end
    $display("scan: capture of %0d flops, %0d bits unknown", flops, unknown);

    $display("scan: %0d edges, %0d misses", edge_count, error_count);
    if (error_count == 0) begin
      $display("GATESIM PASS");
    end else begin
      $display("GATESIM FAIL");
    end
    $finish;
  end

endmodule

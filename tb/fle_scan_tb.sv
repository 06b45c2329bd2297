module fle_scan_tb #(
  parameter bit TOP = 1'b0
);

  import fle_pkg::*;

  localparam int WIDTH = TOP ? CHAINS : SLICE_CHAINS;
  localparam int MAX_CHAIN = 1000;
  localparam int PATTERN = 100;
  localparam int STEPS = 2 * MAX_CHAIN + PATTERN + 2;
  localparam int MAX_ERRORS = 30;
  localparam real PERIOD_NS = 10.0;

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
    #(PERIOD_NS * (STEPS + 20));
    $error("scan run still going after %0d cycles", STEPS + 20);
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

  // Each chain gets its own pattern. Sixteen alternating bits lead, then the chain number and its complement
  // as a marker, a walking one in groups of 1 to 8 bits, and 32 bits drawn from the chain number.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [31:0] mix;
    int offset;
    if (index < 16) begin
      return ~index[0];
    end
    if (index < 24) begin
      return chain[23 - index];
    end
    if (index < 32) begin
      return ~chain[31 - index];
    end
    if (index < 68) begin
      offset = index - 32;
      for (int group = 0; group < 8; group++) begin
        if (offset == group * (group + 1) / 2) begin
          return 1'b1;
        end
      end
      return 1'b0;
    end
    mix = 32'(chain + 1) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7];
  endfunction

  // scan_in at each step, and scan_out sampled at each step before its rising edge
  logic shifted_in [WIDTH][STEPS];
  logic seen [WIDTH][STEPS];

  // the step's time: after the falling edge, so the slices' lockup latches have passed the last bit
  int step = 0;

  task automatic next_step();
    @(negedge clk);
    #(PERIOD_NS / 4.0);
    step++;
  endtask

  task automatic sample_and_drive(input logic [WIDTH-1:0] value);
    for (int chain = 0; chain < WIDTH; chain++) begin
      seen[chain][step] = scan_out[chain];
      shifted_in[chain][step] = value[chain];
    end
    scan_in = value;
  endtask

  // where the pattern of a chain shows at a scan output, for the report of a miss
  function automatic string find_pattern(input int output_chain);
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        for (int delay = 1; delay + PATTERN <= STEPS && delay <= MAX_CHAIN + 2; delay++) begin
          bit match;
          if (chain != output_chain && (delay < length[chain] - 2 || delay > length[chain] + 2)) begin
            continue;
          end
          match = 1'b1;
          for (int index = 0; index < PATTERN && match; index++) begin
            match = (seen[output_chain][delay + index] === (pattern_bit(chain, index) ^ polarity[0]));
          end
          if (match) begin
            return $sformatf("chain %0d's pattern shows there after %0d cycles%s", chain, delay,
                             polarity[0] ? ", inverted" : "");
          end
        end
      end
    end
    return "no chain's pattern shows there";
  endfunction

  initial begin
    logic [WIDTH-1:0] value;
    int capture_step;
    int unknown;
    int first_unknown [WIDTH];

    read_chains();
    if (error_count > 0) begin
      $display("GATESIM FAIL");
      $finish;
    end
    $display("scan: %0d chains of %0d to %0d flops, %0d flops, %0d-bit pattern, shift at %0.1f ns",
             WIDTH, shortest, longest, flops, PATTERN, PERIOD_NS);

    // shift the patterns in, then zeros until the longest chain has shown all of its pattern
    #(PERIOD_NS / 4.0);
    for (int index = 0; index < longest + PATTERN; index++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        value[chain] = (index < PATTERN) ? pattern_bit(chain, index) : 1'b0;
      end
      sample_and_drive(value);
      next_step();
    end

    // one capture edge, then the captured bits shift out behind zeros
    capture_step = step;
    sample_and_drive('0);
    scan_en = 1'b0;
    next_step();
    scan_en = 1'b1;
    for (int index = 0; index < longest; index++) begin
      sample_and_drive('0);
      next_step();
    end
    sample_and_drive('0);

    // each chain shows its pattern after exactly its length, polarity by the flops' count, then the zeros
    for (int chain = 0; chain < WIDTH; chain++) begin
      int misses;
      int first_miss;
      misses = 0;
      first_miss = -1;
      for (int index = 0; index < capture_step - length[chain]; index++) begin
        if (seen[chain][length[chain] + index] !== (shifted_in[chain][index] ^ inverted[chain])) begin
          misses++;
          first_miss = (first_miss < 0) ? index : first_miss;
        end
      end
      if (misses > 0) begin
        miss($sformatf("scan_out[%0d]: %0d of %0d shifted bits differ, the first at bit %0d of the pattern; expected chain %0d's pattern after %0d cycles%s; %s",
                       chain, misses, capture_step - length[chain], first_miss, chain, length[chain],
                       inverted[chain] ? ", inverted" : "", find_pattern(chain)));
      end
    end

    // the captured bits are all known
    unknown = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      first_unknown[chain] = -1;
      for (int index = 1; index <= length[chain]; index++) begin
        if ($isunknown(seen[chain][capture_step + index])) begin
          unknown++;
          first_unknown[chain] = (first_unknown[chain] < 0) ? index : first_unknown[chain];
        end
      end
      if (first_unknown[chain] >= 0) begin
        miss($sformatf("scan_out[%0d]: captured bits unknown, the first at flop %0d from the chain's end",
                       chain, first_unknown[chain]));
      end
    end
    $display("scan: capture of %0d flops, %0d bits unknown", flops, unknown);

    $display("scan: %0d cycles, %0d misses", step, error_count);
    if (error_count == 0) begin
      $display("GATESIM PASS");
    end else begin
      $display("GATESIM FAIL");
    end
    $finish;
  end

endmodule

module fle_bypass_tb;

  import fle_pkg::*;

  `include "bypass_patterns.svh"

  localparam int EXACT_BITS = 2 * (KEY_BITS + RESULT_BITS);
  localparam int RANGE_BITS = 4 * FIELD_BITS;
  localparam int RANGE_FOLD = 3 * FIELD_BITS;
  localparam int GROUPS = 2 * STAGES;
  localparam int MAX_ERRORS = 16;
  localparam int MAX_PATTERN_ERRORS = 4;
  localparam real PERIOD_NS = 10.0;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [SLICE_CHAINS-1:0] scan_in = '0;
  wire [SLICE_CHAINS-1:0] scan_out;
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

  // read data flops and macro inputs
  wire [EXACT_BITS-1:0] exact_output [STAGES];
  wire [EXACT_BITS-1:0] exact_clock [STAGES];
  wire [STAGES-1:0] exact_enable;
  wire [STAGES-1:0] exact_write;
  wire [ROW_BITS-1:0] exact_address [STAGES];
  wire [EXACT_BITS-1:0] exact_write_data [STAGES];
  wire [RANGE_BITS-1:0] range_output [STAGES];
  wire [RANGE_BITS-1:0] range_clock [STAGES];
  wire [STAGES-1:0] range_enable;
  wire [STAGES-1:0] range_write;
  wire [ROW_BITS-1:0] range_address [STAGES];
  wire [RANGE_BITS-1:0] range_write_data [STAGES];

  `include "bypass_probes.svh"

  // 100 MHz shift clock, rising edges at 5 ns + k x 10 ns
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // run limit
  initial begin
    #(PERIOD_NS * (PATTERNS * (STEPS + 2) + 20));
    $error("bypass run still going after %0d cycles", PATTERNS * (STEPS + 2) + 20);
    $display("GATESIM FAIL");
    $finish;
  end

  // errors, with the first few of each pattern shown
  int error_count = 0;
  int pattern_errors = 0;
  int shown_errors = 0;

  function automatic void miss(input string message);
    error_count++;
    pattern_errors++;
    if (pattern_errors <= MAX_PATTERN_ERRORS && shown_errors < MAX_ERRORS) begin
      shown_errors++;
      $error("%s", message);
    end
  endfunction

  // loads and what each leaves in the read data flops and the gates' enables
  logic [31:0] scan_words [PATTERNS * STEPS];
  logic [EXACT_BITS-1:0] held_words [PATTERNS * GROUPS];
  logic gate_words [PATTERNS * GROUPS];

  // group g is stage g / 2, exact match when even and range when odd
  function automatic int group_width(input int group);
    return group[0] ? RANGE_BITS : EXACT_BITS;
  endfunction

  function automatic string register_name(input int group, input int bit_index);
    return $sformatf("g_stage[%0d].u_stage.%s_data[%0d]", group / 2, group[0] ? "range" : "exact", bit_index);
  endfunction

  // The kit's scan flop drives the complement of what it holds at QN.
  function automatic logic [EXACT_BITS-1:0] held(input int group);
    return group[0] ? EXACT_BITS'(~range_output[group / 2]) : ~exact_output[group / 2];
  endfunction

  function automatic logic [EXACT_BITS-1:0] clocks(input int group);
    return group[0] ? EXACT_BITS'(range_clock[group / 2]) : exact_clock[group / 2];
  endfunction

  // bypass word from the macro's inputs
  function automatic logic [EXACT_BITS-1:0] bypass_word(input int group);
    int stage;
    logic [EXACT_BITS-1:0] word;
    logic [RANGE_BITS-1:0] range_word;
    stage = group / 2;
    if (group[0]) begin
      range_word = range_write_data[stage];
      range_word[RANGE_FOLD +: ROW_BITS] ^= range_address[stage];
      range_word[RANGE_FOLD + ROW_BITS] ^= range_enable[stage];
      range_word[RANGE_FOLD + ROW_BITS + 1] ^= range_write[stage];
      return EXACT_BITS'(range_word);
    end
    word = exact_write_data[stage];
    word[ROW_BITS-1:0] ^= exact_address[stage];
    word[ROW_BITS] ^= exact_enable[stage];
    word[ROW_BITS + 1] ^= exact_write[stage];
    return word;
  endfunction

  function automatic string macro_pins(input int group);
    int stage;
    stage = group / 2;
    if (group[0]) begin
      return $sformatf("enable %b, write %b, address %h", range_enable[stage], range_write[stage],
                       range_address[stage]);
    end
    return $sformatf("enable %b, write %b, address %h", exact_enable[stage], exact_write[stage],
                     exact_address[stage]);
  endfunction

  // the step's time: a quarter period after the falling edge
  task automatic next_step();
    @(negedge clk);
    #(PERIOD_NS / 4.0);
  endtask

  initial begin
    logic [EXACT_BITS-1:0] expected [GROUPS];
    logic [EXACT_BITS-1:0] loaded [GROUPS];
    logic [EXACT_BITS-1:0] clock_low [GROUPS];
    logic [EXACT_BITS-1:0] clock_high [GROUPS];
    logic [EXACT_BITS-1:0] captured [GROUPS];
    string pins [GROUPS];
    int compared_groups [GROUPS];
    int total_registers;
    int total_bits;
    int total_differ;
    int total_unknown;
    int unused_groups;

    if (LOADED_CHAINS != SLICE_CHAINS) begin
      miss($sformatf("the loads fill %0d chains, the slice has %0d", LOADED_CHAINS, SLICE_CHAINS));
      $display("GATESIM FAIL");
      $finish;
    end
    $readmemh("scan.hex", scan_words);
    $readmemh("held.hex", held_words);
    $readmemh("gates.hex", gate_words);
    $display("bypass: %0d patterns, %0d shift cycles each, capture with test_mode high and scan_en low",
             PATTERNS, STEPS);

    total_registers = 0;
    total_bits = 0;
    total_differ = 0;
    total_unknown = 0;
    compared_groups = '{default: 0};
    #(PERIOD_NS / 4.0);
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      int registers;
      int bits;
      int differ;
      int unknown;
      int load_misses;

      // load through the scan ports
      pattern_errors = 0;
      scan_en = 1'b1;
      for (int step = 0; step < STEPS; step++) begin
        scan_in = scan_words[pattern * STEPS + step][SLICE_CHAINS-1:0];
        next_step();
      end

      // capture: inputs and clocks a nanosecond before the edge, clocks a nanosecond after it,
      // and the flops a quarter period after it
      scan_in = '0;
      scan_en = 1'b0;
      #(PERIOD_NS / 4.0 - 1.0);
      for (int group = 0; group < GROUPS; group++) begin
        loaded[group] = held(group);
        clock_low[group] = clocks(group);
        expected[group] = bypass_word(group);
        pins[group] = macro_pins(group);
      end
      @(posedge clk);
      #1.0;
      for (int group = 0; group < GROUPS; group++) begin
        clock_high[group] = clocks(group);
      end
      #(PERIOD_NS / 4.0 - 1.0);
      for (int group = 0; group < GROUPS; group++) begin
        captured[group] = held(group);
      end

      // the load
      load_misses = 0;
      for (int group = 0; group < GROUPS; group++) begin
        int width;
        width = group_width(group);
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          if (loaded[group][bit_index] !== held_words[pattern * GROUPS + group][bit_index]) begin
            load_misses++;
            miss($sformatf("pattern %s: %s holds %b after the load, expected %b", PATTERN_NAMES[pattern],
                           register_name(group, bit_index), loaded[group][bit_index],
                           held_words[pattern * GROUPS + group][bit_index]));
          end
        end
      end

      // the gates: every flop of a register clocked or none, as the gate's enable was loaded
      registers = 0;
      bits = 0;
      differ = 0;
      unknown = 0;
      for (int group = 0; group < GROUPS; group++) begin
        int width;
        int clocked;
        bit gate_open;
        width = group_width(group);
        clocked = 0;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          if (clock_low[group][bit_index] !== 1'b0 || $isunknown(clock_high[group][bit_index])) begin
            unknown++;
            miss($sformatf("pattern %s: %s has clock %b before the capture edge and %b after it",
                           PATTERN_NAMES[pattern], register_name(group, bit_index), clock_low[group][bit_index],
                           clock_high[group][bit_index]));
          end else if (clock_high[group][bit_index] === 1'b1) begin
            clocked++;
          end
        end
        gate_open = clocked > 0;
        if (clocked > 0 && clocked < width) begin
          miss($sformatf("pattern %s: %0d of the %0d flops of %s_data at stage %0d clocked in the capture",
                         PATTERN_NAMES[pattern], clocked, width, group[0] ? "range" : "exact", group / 2));
        end
        if (gate_open != gate_words[pattern * GROUPS + group]) begin
          miss($sformatf("pattern %s: the gate of %s_data at stage %0d is %s, its enable was loaded with %b",
                         PATTERN_NAMES[pattern], group[0] ? "range" : "exact", group / 2, gate_open ? "open" : "shut",
                         gate_words[pattern * GROUPS + group]));
        end
        if (!gate_open) begin
          continue;
        end

        // the bypass word, flop by flop
        registers++;
        compared_groups[group]++;
        for (int bit_index = 0; bit_index < width; bit_index++) begin
          if (clock_high[group][bit_index] !== 1'b1) begin
            continue;
          end
          bits++;
          if ($isunknown(expected[group][bit_index]) || $isunknown(captured[group][bit_index])) begin
            unknown++;
            miss($sformatf("pattern %s: %s unknown, expected %b, seen %b (%s)", PATTERN_NAMES[pattern],
                           register_name(group, bit_index), expected[group][bit_index], captured[group][bit_index],
                           pins[group]));
          end else if (captured[group][bit_index] !== expected[group][bit_index]) begin
            differ++;
            miss($sformatf("pattern %s: %s differs, expected %b, seen %b (%s)", PATTERN_NAMES[pattern],
                           register_name(group, bit_index), expected[group][bit_index], captured[group][bit_index],
                           pins[group]));
          end
        end
      end
      $display("bypass: pattern %s: load %0d misses, %0d of %0d registers loaded, %0d bits compared, %0d differ, %0d unknown",
               PATTERN_NAMES[pattern], load_misses, registers, GROUPS, bits, differ, unknown);
      total_registers += registers;
      total_bits += bits;
      total_differ += differ;
      total_unknown += unknown;
      next_step();
    end

    // every register loaded in one capture at least
    pattern_errors = 0;
    unused_groups = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (compared_groups[group] == 0) begin
        unused_groups++;
        miss($sformatf("%s_data at stage %0d never loaded in a capture", group[0] ? "range" : "exact", group / 2));
      end
    end
    if (total_bits == 0) begin
      miss("no bit compared");
    end

    $display("bypass: %0d registers and %0d bits compared, %0d differ, %0d unknown, %0d registers never compared",
             total_registers, total_bits, total_differ, total_unknown, unused_groups);
    $display("bypass: %0d misses", error_count);
    if (error_count == 0) begin
      $display("GATESIM PASS");
    end else begin
      $display("GATESIM FAIL");
    end
    $finish;
  end

endmodule

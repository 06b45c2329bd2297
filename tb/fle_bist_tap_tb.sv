module fle_bist_tap_tb;

  import fle_pkg::*;

  localparam int MAP_BITS = SLICES * MACROS;
  localparam int STATUS_BITS = MAP_BITS + 1;
  localparam int BIST_LIMIT = 50000;
  localparam int RUN_CYCLES = 5120;
  localparam int READY_LIMIT = 200;
  localparam int MAX_ERRORS = 30;
  localparam real PERIOD_NS = 1.0;
  localparam real TCK_NS = 20.0;

  localparam logic [31:0] IDCODE_VALUE = 32'h1F1E_0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;

  // ports
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire [SLICES-1:0] key_ready;
  wire [SLICES-1:0] res_valid;
  wire [SLICES*RW-1:0] res_vector;
  wire [SLICES*TAG_BITS-1:0] res_tag;
  wire [CHAINS-1:0] scan_out;

  fle dut (
    .key_valid  ('0),
    .key_header ('0),
    .key_tag    ('0),
    .key_ready  (key_ready),
    .res_valid  (res_valid),
    .res_vector (res_vector),
    .res_tag    (res_tag),
    .res_ready  ({SLICES{1'b1}}),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n)
  );

  // clocks; tck edges fall between clk edges
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(TCK_NS / 2.0);
      tck = ~tck;
    end
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // run limit
  initial begin
    #(PERIOD_NS * (3 * BIST_LIMIT));
    $error("BIST run still going after %0d cycles", 3 * BIST_LIMIT);
    $display("GATESIM FAIL");
    $finish;
  end

  // errors
  int error_count = 0;

  function automatic void miss(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $error("cycle %0d: %s", cycle, message);
    end
  endfunction

  // +fault_macro=K:M[:B[:V]],... plants a stuck read data bit in macro M of slice K (the macro models read the
  // same list), so MBIST_STATUS must show bit K x MACROS + M + 1; +expect_fail=K:M,... or none overrides
  function automatic logic [MAP_BITS-1:0] fault_map(input string list);
    logic [MAP_BITS-1:0] map;
    int field [4];
    int count;
    byte character;
    map = '0;
    count = 0;
    field = '{0, 0, 0, 0};
    if (list == "none") begin
      return map;
    end
    for (int position = 0; position <= list.len(); position++) begin
      character = (position < list.len()) ? list[position] : ",";
      if (character >= "0" && character <= "9") begin
        field[count] = field[count] * 10 + int'(character - "0");
      end else if (character == ":" && count < 3) begin
        count++;
      end else if (character == "," && count > 0 && field[0] < SLICES && field[1] < MACROS && field[3] < 2) begin
        map[field[0] * MACROS + field[1]] = 1'b1;
        count = 0;
        field = '{0, 0, 0, 0};
      end else begin
        miss($sformatf("%s is not a list of slice:macro[:bit[:value]]", list));
        return map;
      end
    end
    return map;
  endfunction

  // TAP
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code);
    logic unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      miss($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // MBIST_STATUS with the instruction already loaded
  task automatic read_status(output logic done, output logic [MAP_BITS-1:0] map);
    logic [127:0] value;
    tap_dr(STATUS_BITS, '0, value);
    done = value[0];
    map = value[MAP_BITS:1];
  endtask

  // the core cycle of the update, on the falling edge of tck in Update-DR, half a tck before the return
  task automatic write_start(input logic value, output int update_cycle);
    logic [127:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, {127'h0, value}, captured);
    update_cycle = cycle - int'(TCK_NS / 2.0 / PERIOD_NS);
  endtask

  // key_ready falls on every slice while the slices are held, and rises at the release
  int hold_cycle = -1;
  int release_cycle = -1;
  bit watching = 1'b0;

  always @(posedge clk) begin
    if (watching && hold_cycle < 0 && key_ready === '0) begin
      hold_cycle <= cycle;
    end
    if (watching && hold_cycle >= 0 && release_cycle < 0 && key_ready === {SLICES{1'b1}}) begin
      release_cycle <= cycle;
    end
  end

  initial begin
    string list;
    logic [MAP_BITS-1:0] expect_map;
    logic [MAP_BITS-1:0] map;
    logic [127:0] value;
    logic done;
    logic unused;
    int start_cycle;
    int done_cycle;
    int reads;

    expect_map = '0;
    if ($value$plusargs("fault_macro=%s", list)) begin
      expect_map = fault_map(list);
    end
    if ($value$plusargs("expect_fail=%s", list)) begin
      expect_map = fault_map(list);
    end
    $display("bist: expected fail map %h, %0d of %0d macros failing", expect_map, $countones(expect_map), MAP_BITS);

    // core and TAP reset from an unknown state
    #2.3;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(2.0 * TCK_NS);
    trst_n = 1'b1;
    #(8.0 * PERIOD_NS);
    rst_n = 1'b1;
    begin
      int released;
      released = cycle;
      while (key_ready !== {SLICES{1'b1}} && cycle - released < READY_LIMIT) begin
        @(posedge clk);
      end
      if (key_ready !== {SLICES{1'b1}}) begin
        miss($sformatf("key_ready %b %0d cycles after the core reset", key_ready, READY_LIMIT));
      end
    end
    tap_step(1'b0, 1'b0, unused);

    // identification, then the status before any run
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      miss($sformatf("IDCODE %h after the TAP reset, expected %h", value[31:0], IDCODE_VALUE));
    end
    tap_ir(IR_MBIST_STATUS);
    read_status(done, map);
    if (done !== 1'b0 || map !== '0) begin
      miss($sformatf("MBIST_STATUS done %b map %h before any run, expected 0 and 0", done, map));
    end

    // start bit low, then high
    write_start(1'b0, start_cycle);
    watching = 1'b1;
    write_start(1'b1, start_cycle);

    // poll MBIST_STATUS until done
    tap_ir(IR_MBIST_STATUS);
    done = 1'b0;
    reads = 0;
    while (done !== 1'b1 && cycle - start_cycle < BIST_LIMIT) begin
      read_status(done, map);
      reads++;
      if (done !== 1'b1 && done !== 1'b0) begin
        miss($sformatf("MBIST_STATUS done reads %b", done));
      end
    end
    done_cycle = cycle;
    if (done !== 1'b1) begin
      miss($sformatf("MBIST_STATUS shows no done %0d cycles after the start bit rose", BIST_LIMIT));
    end else begin
      $display("bist: MBIST_STATUS showed done at read %0d, %0d cycles after the start bit's update", reads,
               done_cycle - start_cycle);
      if (done_cycle - start_cycle >= BIST_LIMIT) begin
        miss($sformatf("BIST took %0d cycles as read through the TAP, the limit is %0d", done_cycle - start_cycle,
                       BIST_LIMIT));
      end
      if (map !== expect_map) begin
        miss($sformatf("MBIST_STATUS fail map %h, expected %h", map, expect_map));
      end
      $display("bist: %0d of %0d macros failed", $countones(map), MAP_BITS);
      for (int bit_index = 0; bit_index < MAP_BITS && $countones(map) <= MACROS; bit_index++) begin
        if (map[bit_index] !== 1'b0) begin
          $display("bist: slice %0d macro %0d failed (MBIST_STATUS bit %0d is %b)", bit_index / MACROS,
                   bit_index % MACROS, bit_index + 1, map[bit_index]);
        end
      end
    end

    // the hold as seen at key_ready
    if (hold_cycle < 0 || release_cycle < 0) begin
      miss($sformatf("key_ready showed no hold and release (hold %0d, release %0d)", hold_cycle, release_cycle));
    end else begin
      $display("bist: key_ready held from %0d to %0d cycles after the start bit's update, %0d cycles",
               hold_cycle - start_cycle, release_cycle - start_cycle, release_cycle - hold_cycle);
      if (release_cycle - hold_cycle < RUN_CYCLES) begin
        miss($sformatf("key_ready rose %0d cycles into a BIST run of %0d", release_cycle - hold_cycle, RUN_CYCLES));
      end
    end

    $display("bist: %0d cycles, %0d misses", cycle, error_count);
    if (error_count == 0) begin
      $display("GATESIM PASS");
    end else begin
      $display("GATESIM FAIL");
    end
    $finish;
  end

endmodule

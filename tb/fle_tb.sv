module fle_tb;

  import fle_pkg::*;
  import fle_ref_pkg::*;

  localparam int DEPTH = 256;
  localparam int CANDIDATES = 16;
  localparam int HISTORY = 8;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int LONG_AGO = -32'h3fff_ffff;
  localparam int CASES = 256;
  localparam int QUEUE = 4096;
  localparam int READS = 64;
  localparam int LOG = 64;
  localparam int ROWS = 256;
  localparam int HEADER_WORDS = HEADER_BITS / 64;

  // a read-back may trail lookups admitted while its command reaches the head of the queue
  localparam int READ_BOUND = SETTLE_CYCLES + 2;

  localparam int BIST_RUN_CYCLES = 5120;
  localparam int LATENCY = 3 * STAGES + 5;
  localparam int LATENCY_BOUND = 21;

  // the top leaves reset four edges after rst_n rises, and key_ready rises at the next
  localparam int READY_EDGES = 5;

  // test_mode bypasses the synchronizers, so the top leaves reset as rst_n rises
  localparam int TEST_READY_EDGES = 1;
  localparam int BIST_LIMIT = 50000;
  localparam int MAX_ERRORS = 20;

  localparam logic [31:0] IDCODE_VALUE = 32'h1F1E_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MAP_BITS = SLICES * MACROS;
  localparam int STATUS_BITS = MAP_BITS + 1;

  localparam int POOL_MAIN = 0;
  localparam int POOL_CONFIG = 1;
  localparam int POOL_RANDOM = 2;
  localparam int POOL_MIXED = 3;
  localparam int POOL_FIXED = 4;
  localparam int POOL_AFFECTED = 5;
  localparam int POOL_CHOSEN = 6;

  // lookups whose rows are rewritten after each BIST run
  localparam int CHOSEN = 8;

  // ports
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [SLICES-1:0] key_valid = '0;
  logic [SLICES*HEADER_BITS-1:0] key_header = '0;
  logic [SLICES*TAG_BITS-1:0] key_tag = '0;
  logic [SLICES-1:0] res_ready = '0;
  wire [SLICES-1:0] key_ready;
  wire [SLICES-1:0] res_valid;
  wire [SLICES*RW-1:0] res_vector;
  wire [SLICES*TAG_BITS-1:0] res_tag;
  wire [CHAINS-1:0] scan_out;
  wire tdo;

  fle dut (
    .key_valid  (key_valid),
    .key_header (key_header),
    .key_tag    (key_tag),
    .key_ready  (key_ready),
    .res_valid  (res_valid),
    .res_vector (res_vector),
    .res_tag    (res_tag),
    .res_ready  (res_ready),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n)
  );

  // run settings
  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  int expect_fail_bit = -1;
  string fault_list = "";
  logic [MAP_BITS-1:0] expect_map = '0;
  int cycle_limit = 400000;
  bit trace_packets = 1'b0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // tck edges fall between clk edges
  initial begin
    #3.3;
    forever begin
      #10.0;
      tck = ~tck;
    end
  end

  // random numbers, the same in every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100) begin
      return 1'b1;
    end
    if (percent <= 0) begin
      return 1'b0;
    end
    return random_below(100) < percent;
  endfunction

  function automatic logic [HEADER_BITS-1:0] random_header(input bit slice_zero);
    logic [HEADER_BITS-1:0] header;
    for (int word = 0; word < HEADER_WORDS; word++) begin
      header[64*word +: 64] = random64();
    end
    if (slice_zero && header[255:248] == CFG_TYPE) begin
      header[255:248] = 8'h00;
    end
    return header;
  endfunction

  // generated cases
  logic [31:0] meta_file [0:6];
  logic [14:0] select_file [0:2*STAGES-1];
  logic [127:0] exact_file [0:STAGES*ROWS-1];
  logic [63:0] range_file [0:STAGES*ROWS-1];
  logic [3:0] used_file [0:STAGES*ROWS-1];
  logic [HEADER_BITS-1:0] lookup_file [0:CASES-1];
  logic [RW-1:0] expect_file [0:CASES-1];
  logic [RW-1:0] expect_targets_file [0:CASES-1];
  logic [143:0] target_file [0:15];
  logic [HEADER_BITS-1:0] script_file [0:QUEUE-1];
  logic [7:0] gap_file [0:QUEUE-1];
  logic [63:0] readback_file [0:QUEUE-1];
  int main_cases;
  int config_cases;
  int target_count;
  int script_length;
  int readback_length;
  int chosen_case [CHOSEN];
  bit affected [16][CASES];
  logic [RW-1:0] target_vector [16][CASES];
  bit affected_any [CASES];

  // error reporting
  int cycle = 0;
  int error_count = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("ERROR cycle %0d (%0t) run %s: %s", cycle, $realtime, test_name, message);
    end
  endfunction

  // +fault_macro=K:M[:B[:V]],... plants a stuck read data bit in macro M of slice K (the macro models read the
  // same list), so MBIST_STATUS must show bit K x MACROS + M + 1
  function automatic logic [MAP_BITS-1:0] planted_map(input string list);
    logic [MAP_BITS-1:0] map;
    int field [4];
    int count;
    byte character;
    map = '0;
    count = 0;
    field = '{0, 0, 0, 0};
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
        report_error($sformatf("+fault_macro=%s is not a list of slice:macro[:bit[:value]]", list));
        return map;
      end
    end
    return map;
  endfunction

  // table history as the ports see it: every write is a version with the cycle of its packet and
  // the cycle after which every lookup must see it
  logic [127:0] version_value [STAGES][TABLES][ROWS][HISTORY];
  bit version_defined [STAGES][TABLES][ROWS][HISTORY];
  int version_packet [STAGES][TABLES][ROWS][HISTORY];
  int version_settle [STAGES][TABLES][ROWS][HISTORY];
  bit version_wipe [STAGES][TABLES][ROWS][HISTORY];
  int wipe_release = NEVER;
  int version_count [STAGES][TABLES][ROWS];
  int chain_settle = LONG_AGO;
  bit bist_active = 1'b0;

  function automatic void record_version(input int stage, input int table_index, input int row,
                                         input logic [127:0] value, input bit defined,
                                         input int packet, input int settle);
    int slot;
    slot = version_count[stage][table_index][row] % HISTORY;
    version_value[stage][table_index][row][slot] = value;
    version_defined[stage][table_index][row][slot] = defined;
    version_packet[stage][table_index][row][slot] = packet;
    version_settle[stage][table_index][row][slot] = settle;
    version_wipe[stage][table_index][row][slot] = 1'b0;
    version_count[stage][table_index][row]++;
  endfunction

  function automatic void clear_history();
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        for (int row = 0; row < ROWS; row++) begin
          version_count[stage][table_index][row] = 0;
          record_version(stage, table_index, row, '0, 1'b0, LONG_AGO, LONG_AGO);
        end
      end
    end
    chain_settle = LONG_AGO;
  endfunction

  function automatic void load_history(input int select_set, input bit with_targets, input int only_target);
    clear_history();
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int row = 0; row < ROWS; row++) begin
        record_version(stage, 0, row, exact_file[stage*ROWS + row], 1'b1, LONG_AGO, LONG_AGO);
        record_version(stage, 1, row, {64'h0, range_file[stage*ROWS + row]}, 1'b1, LONG_AGO, LONG_AGO);
      end
      record_version(stage, 2, 0, {113'h0, select_file[select_set*STAGES + stage]}, 1'b1, LONG_AGO, LONG_AGO);
    end
    for (int target = 0; target < target_count; target++) begin
      if (with_targets || target == only_target) begin
        record_version(int'(target_file[target][143:140]), int'(target_file[target][137:136]),
                       int'(target_file[target][135:128]), target_file[target][127:0], 1'b1, LONG_AGO, LONG_AGO);
      end
    end
  endfunction

  // versions that a lookup taken in cycle taken_at may see, newest first, in gather_value[table]: those of
  // packets taken before seen_at, and a BIST run if the lookup was delivered after its release
  logic [127:0] gather_value [TABLES][HISTORY];
  bit gather_defined [TABLES][HISTORY];

  function automatic int gather(input int stage, input int table_index, input int row, input int taken_at,
                                input int seen_at, input int delivered_at);
    bit seen;
    int count;
    int have;
    int slot;
    count = 0;
    have = version_count[stage][table_index][row];
    for (int age = 0; age < HISTORY && age < have; age++) begin
      slot = (have - 1 - age) % HISTORY;
      if (version_wipe[stage][table_index][row][slot]) begin
        seen = delivered_at > wipe_release;
      end else begin
        seen = version_packet[stage][table_index][row][slot] < seen_at;
      end
      if (seen) begin
        gather_value[table_index][count] = version_value[stage][table_index][row][slot];
        gather_defined[table_index][count] = version_defined[stage][table_index][row][slot];
        count++;
        if (version_settle[stage][table_index][row][slot] < taken_at) begin
          return count;
        end
      end
    end
    return -1;
  endfunction

  // every result vector allowed for a lookup
  logic [RW-1:0] path_vector [CANDIDATES];
  logic [RW-1:0] next_vector [CANDIDATES];
  int path_count;
  int next_count;
  bit path_wild;

  function automatic void add_path(input logic [RW-1:0] vector);
    for (int index = 0; index < next_count; index++) begin
      if (next_vector[index] == vector) begin
        return;
      end
    end
    if (next_count == CANDIDATES) begin
      path_wild = 1'b1;
      return;
    end
    next_vector[next_count] = vector;
    next_count++;
  endfunction

  function automatic void evaluate(input logic [HEADER_BITS-1:0] header, input int taken_at, input int seen_at,
                                   input int delivered_at);
    int select_count;
    int exact_count;
    int range_count;
    logic [15:0] previous;
    logic [14:0] selects;
    logic [15:0] field_a;
    logic [15:0] field_b;
    logic [15:0] field_c;
    logic [KEY_BITS-1:0] key;
    logic [16:0] hit;
    logic [15:0] result;
    path_wild = 1'b0;
    path_count = 1;
    path_vector[0] = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      next_count = 0;
      select_count = gather(stage, 2, 0, taken_at, seen_at, delivered_at);
      if (select_count < 0) begin
        path_wild = 1'b1;
      end
      for (int path = 0; path < path_count && !path_wild; path++) begin
        previous = (stage == 0) ? 16'h0000 : path_vector[path][16*(stage-1) +: 16];
        for (int select = 0; select < select_count && !path_wild; select++) begin
          if (!gather_defined[2][select]) begin
            path_wild = 1'b1;
          end
          selects = gather_value[2][select][14:0];
          field_a = field(header, selects[4:0]);
          field_b = field(header, selects[9:5]);
          field_c = field(header, selects[14:10]);
          key = {field_a, field_b, previous};
          exact_count = gather(stage, 0, int'(crc8(key)), taken_at, seen_at, delivered_at);
          if (exact_count < 0) begin
            path_wild = 1'b1;
          end
          for (int exact = 0; exact < exact_count && !path_wild; exact++) begin
            if (!gather_defined[0][exact]) begin
              path_wild = 1'b1;
            end
            hit = exact_result(gather_value[0][exact], key);
            if (hit[16]) begin
              add_path(path_vector[path] | (RW'(hit[15:0]) << (16 * stage)));
            end else begin
              range_count = gather(stage, 1, int'(field_c[15:8]), taken_at, seen_at, delivered_at);
              if (range_count < 0) begin
                path_wild = 1'b1;
              end
              for (int ranged = 0; ranged < range_count && !path_wild; ranged++) begin
                if (!gather_defined[1][ranged]) begin
                  path_wild = 1'b1;
                end
                result = range_result(gather_value[1][ranged][63:0], field_c);
                add_path(path_vector[path] | (RW'(result) << (16 * stage)));
              end
            end
          end
        end
      end
      if (path_wild) begin
        return;
      end
      path_count = next_count;
      for (int index = 0; index < next_count; index++) begin
        path_vector[index] = next_vector[index];
      end
    end
  endfunction

  // state of the run; nothing the design drives is judged before rst_n has first fallen,
  // since gate-level runs start from random state
  bit reset_started = 1'b0;
  bit edge_in_reset = 1'b0;
  bit reset_flushed = 1'b0;
  bit checking = 1'b0;
  int content_check_until = NEVER;

  // sources and sinks
  bit offer_active [SLICES];
  bit offer_packet [SLICES];
  logic [HEADER_BITS-1:0] offer_header [SLICES];
  logic [TAG_BITS-1:0] offer_tag [SLICES];
  int offer_readback [SLICES];
  bit key_take [SLICES];
  int source_rate [SLICES];
  int source_pool [SLICES];
  int source_drop [SLICES];
  int source_case [SLICES];
  int source_budget [SLICES];
  int sink_rate [SLICES];
  bit sink_alternate [SLICES];
  bit res_take [SLICES];
  logic [RW-1:0] take_vector [SLICES];
  logic [TAG_BITS-1:0] take_tag [SLICES];
  logic [14:0] next_tag [SLICES];
  logic [14:0] next_packet_tag = '0;

  // configuration packets waiting for slice 0
  logic [HEADER_BITS-1:0] packet_header [QUEUE];
  int packet_gap [QUEUE];
  int packet_readback [QUEUE];
  int packet_head = 0;
  int packet_tail = 0;
  int last_packet_cycle = LONG_AGO;

  // expected lookups
  logic [TAG_BITS-1:0] expect_tag [SLICES][DEPTH];
  logic [HEADER_BITS-1:0] expect_header [SLICES][DEPTH];
  int expect_cycle [SLICES][DEPTH];
  int expect_head [SLICES];
  int expect_tail [SLICES];

  // expected read-backs, slice 0 only
  logic [TAG_BITS-1:0] read_tag [READS];
  bit read_wild [READS];
  int read_count [READS];
  logic [63:0] read_value [READS][HISTORY];
  int read_before [READS];
  int read_file_index [READS];
  int read_packet [READS];
  int read_head = 0;
  int read_tail = 0;
  bit enforce_read_bound = 1'b0;

  // statistics
  int taken [SLICES];
  int delivered [SLICES];
  int delivered_taken [SLICES];
  int window_delivered [SLICES];
  int window_start = NEVER;
  int window_end = NEVER;
  bit measure_latency = 1'b0;
  int latency_max = 0;
  int latency_min = NEVER;
  int unchecked = 0;
  int unchecked_late = 0;
  int packets_taken = 0;
  int reserved_taken = 0;
  int reads_checked = 0;
  int read_ahead_max = 0;

  // Macro accesses in the current window, as the traffic allows them: a read of every macro of the slice for
  // each lookup, a write in every slice for each table write, a read in slice 0 for each table read, and for
  // each BIST run a read and a write in half of its cycles. A core reset voids the window, since it may cut
  // lookups, commands and BIST runs short.
  localparam int BIST_ACCESSES = BIST_RUN_CYCLES / 2;
  int allowed_lookups [SLICES];
  int allowed_table_writes [MACROS];
  int allowed_table_reads [MACROS];
  int allowed_runs = 0;
  longint access_base [2][SLICES][MACROS];
  bit access_void = 1'b1;
  int access_settle = LONG_AGO;
  int access_reset_cycle = LONG_AGO;
  int access_windows = 0;
  longint access_checked = 0;

  // delivered results, for tests that look at them
  logic [RW-1:0] log_vector [SLICES][LOG];
  int log_count [SLICES];

  function automatic int queued_packets();
    return (packet_tail - packet_head + QUEUE) % QUEUE;
  endfunction

  function automatic void push_packet(input logic [HEADER_BITS-1:0] header, input int gap, input int readback_index);
    if (queued_packets() == QUEUE - 1) begin
      report_error("bench packet queue overflow");
      return;
    end
    packet_header[packet_tail] = header;
    packet_gap[packet_tail] = gap;
    packet_readback[packet_tail] = readback_index;
    packet_tail = (packet_tail + 1) % QUEUE;
  endfunction

  function automatic logic [HEADER_BITS-1:0] pick_lookup(input int slice);
    int index;
    int pool;
    pool = source_pool[slice];
    if (pool == POOL_MIXED) begin
      pool = chance(25) ? POOL_MAIN : POOL_RANDOM;
    end
    if (pool == POOL_RANDOM) begin
      return random_header(slice == 0);
    end
    if (pool == POOL_FIXED) begin
      return lookup_file[source_case[slice]];
    end
    if (pool == POOL_CHOSEN) begin
      return lookup_file[chosen_case[random_below(CHOSEN)]];
    end
    for (int attempt = 0; attempt < 1000; attempt++) begin
      if (pool == POOL_CONFIG) begin
        index = main_cases + random_below(config_cases);
      end else begin
        index = random_below(main_cases);
      end
      if (pool == POOL_AFFECTED && !affected_any[index]) begin
        continue;
      end
      if (slice == 0 && lookup_file[index][255:248] == CFG_TYPE) begin
        continue;
      end
      return lookup_file[index];
    end
    return lookup_file[0];
  endfunction

  // a read returns the newest write before its packet; after a core reset that write may be lost
  function automatic void expect_read(input logic [HEADER_BITS-1:0] header, input logic [TAG_BITS-1:0] tag,
                                      input int t, input int file_index);
    int stage;
    int table_index;
    int row;
    int have;
    int slot;
    int count;
    bit wild;
    logic [127:0] value;
    stage = int'(header[243:240]);
    table_index = int'(header[245:244]);
    row = (table_index == 2) ? 0 : int'(header[239:232]);
    have = version_count[stage][table_index][row];
    count = 0;
    wild = bist_active;
    for (int age = 0; age < HISTORY && age < have; age++) begin
      slot = (have - 1 - age) % HISTORY;
      if (version_packet[stage][table_index][row][slot] < t) begin
        value = version_value[stage][table_index][row][slot];
        if (!version_defined[stage][table_index][row][slot]) begin
          wild = 1'b1;
        end
        if (table_index == 0) begin
          read_value[read_tail][count] = header[231] ? value[127:64] : value[63:0];
        end else begin
          read_value[read_tail][count] = value[63:0];
        end
        count++;
        if (version_settle[stage][table_index][row][slot] != NEVER) begin
          break;
        end
      end
    end
    if (count == 0) begin
      wild = 1'b1;
    end
    read_tag[read_tail] = tag;
    read_wild[read_tail] = wild;
    read_count[read_tail] = count;
    read_before[read_tail] = taken[0];
    read_file_index[read_tail] = file_index;
    read_packet[read_tail] = t;
    read_tail = (read_tail + 1) % READS;
  endfunction

  function automatic void apply_packet(input logic [HEADER_BITS-1:0] header, input logic [TAG_BITS-1:0] tag,
                                       input int t, input int file_index, input bit lost);
    logic [1:0] operation;
    logic [1:0] table_index;
    int stage;
    int row;
    logic [127:0] data;
    operation = header[247:246];
    table_index = header[245:244];
    stage = int'(header[243:240]);
    row = (table_index == 2'd2) ? 0 : int'(header[239:232]);
    packets_taken++;
    chain_settle = ((t > chain_settle) ? t : chain_settle) + SETTLE_CYCLES;
    if (trace_packets) begin
      $display("packet cycle %0d tag %h: operation %0d table %0d stage %0d row %0d way %0d data %h, settled by %0d", t,
               tag, operation, table_index, stage, row, header[231], header[127:0], chain_settle);
    end
    if (operation > OP_READ || table_index > 2'd2 || stage >= STAGES) begin
      reserved_taken++;
      return;
    end
    if (table_index < 2'd2 && operation == OP_WRITE) begin
      allowed_table_writes[2 * stage + int'(table_index)]++;
    end else if (table_index < 2'd2) begin
      allowed_table_reads[2 * stage + int'(table_index)]++;
    end
    if (operation == OP_WRITE) begin
      data = header[127:0];
      if (table_index == 2'd1) begin
        data = {64'h0, data[63:0]};
      end else if (table_index == 2'd2) begin
        data = {113'h0, data[14:0]};
      end
      record_version(stage, int'(table_index), row, data, !bist_active, t, lost ? NEVER : chain_settle);
    end else if (!lost) begin
      if ((read_tail + 1) % READS == read_head) begin
        report_error("bench read queue overflow");
      end else begin
        expect_read(header, tag, t, file_index);
      end
    end
  endfunction

  function automatic void push_lookup(input int slice, input logic [HEADER_BITS-1:0] header,
                                      input logic [TAG_BITS-1:0] tag, input int t);
    int slot;
    if ((expect_tail[slice] + 1) % DEPTH == expect_head[slice]) begin
      report_error($sformatf("bench expectation queue of slice %0d overflows", slice));
      return;
    end
    slot = expect_tail[slice];
    expect_tag[slice][slot] = tag;
    expect_header[slice][slot] = header;
    expect_cycle[slice][slot] = t;
    expect_tail[slice] = (slot + 1) % DEPTH;
    taken[slice]++;
    allowed_lookups[slice]++;
  endfunction

  // A returned read shows that every earlier command has left the decoder. Each then waits behind at most
  // one command in a two-entry queue, 16 cycles each, after at most one register stage a slice, so every
  // slice applies it within the 48 cycles allowed for a single packet.
  function automatic void settle_before(input int packet, input int bound);
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        for (int row = 0; row < ROWS; row++) begin
          for (int slot = 0; slot < HISTORY; slot++) begin
            if (version_packet[stage][table_index][row][slot] < packet
                && version_settle[stage][table_index][row][slot] > bound
                && version_settle[stage][table_index][row][slot] != NEVER) begin
              version_settle[stage][table_index][row][slot] = bound;
            end
          end
        end
      end
    end
    if (last_packet_cycle <= packet && chain_settle > bound) begin
      chain_settle = bound;
    end
  endfunction

  function automatic void check_read(input logic [TAG_BITS-1:0] tag, input logic [RW-1:0] vector);
    bit match;
    int ahead;
    int file_index;
    if (read_head == read_tail) begin
      report_error($sformatf("slice 0 returned tag %h but no read-back is outstanding", tag));
      return;
    end
    if (tag !== read_tag[read_head]) begin
      report_error($sformatf("slice 0 read-back tag %h, expected %h", tag, read_tag[read_head]));
    end
    if ((vector >> 64) !== '0) begin
      report_error($sformatf("read-back %h returned %h above bit 63, expected zeros", tag, vector >> 64));
    end
    if (delivered[0] < read_before[read_head]) begin
      report_error($sformatf("read-back %h overtook %0d lookups taken before its packet", tag,
                             read_before[read_head] - delivered[0]));
    end
    ahead = delivered[0] - read_before[read_head];
    if (ahead > read_ahead_max) begin
      read_ahead_max = ahead;
    end
    if (enforce_read_bound && ahead > READ_BOUND) begin
      report_error($sformatf("read-back %h came after %0d lookups taken behind its packet (bound %0d)", tag,
                             ahead, READ_BOUND));
    end
    file_index = read_file_index[read_head];
    if (read_wild[read_head]) begin
      unchecked++;
    end else if (cycle > content_check_until) begin
      unchecked_late++;
    end else begin
      match = 1'b0;
      for (int index = 0; index < read_count[read_head]; index++) begin
        match = match || (vector[63:0] === read_value[read_head][index]);
      end
      if (!match) begin
        report_error($sformatf("read-back %h returned %h, expected %h%s", tag, vector[63:0],
                               read_value[read_head][0], read_count[read_head] > 1 ? " or an older write" : ""));
      end
      if (file_index >= 0) begin
        if (read_count[read_head] != 1 || read_value[read_head][0] !== readback_file[file_index]) begin
          report_error($sformatf("bench and model disagree on read %0d: %h against %h", file_index,
                                 read_value[read_head][0], readback_file[file_index]));
        end
      end
      reads_checked++;
    end
    settle_before(read_packet[read_head], cycle + SETTLE_CYCLES);
    read_head = (read_head + 1) % READS;
  endfunction

  function automatic void check_lookup(input int slice, input logic [TAG_BITS-1:0] tag, input logic [RW-1:0] vector);
    int seen_at;
    int slot;
    int latency;
    bit match;
    string allowed;
    if (expect_head[slice] == expect_tail[slice]) begin
      report_error($sformatf("slice %0d returned tag %h but no lookup is outstanding", slice, tag));
      return;
    end
    slot = expect_head[slice];
    expect_head[slice] = (slot + 1) % DEPTH;
    if (tag !== expect_tag[slice][slot]) begin
      report_error($sformatf("slice %0d returned tag %h, expected %h (lost, repeated or out of order)", slice, tag,
                             expect_tag[slice][slot]));
      return;
    end
    latency = cycle - expect_cycle[slice][slot];
    if (latency < LATENCY) begin
      report_error($sformatf("slice %0d tag %h came out %0d cycles after its key, the latency is %0d", slice, tag,
                             latency, LATENCY));
    end
    if (measure_latency && latency > latency_max) begin
      latency_max = latency;
    end
    if (measure_latency && latency < latency_min) begin
      latency_min = latency;
    end
    delivered[slice]++;
    delivered_taken[slice] = expect_cycle[slice][slot];
    if (cycle > window_start && cycle <= window_end) begin
      window_delivered[slice]++;
    end
    log_vector[slice][log_count[slice] % LOG] = vector;
    log_count[slice]++;
    // A lookup that came out at the latency without contention was admitted two cycles after it was
    // taken, ahead of any command from a later packet. One that waited for an output credit may have been
    // admitted after such a command.
    seen_at = (latency == LATENCY) ? expect_cycle[slice][slot] : cycle;
    evaluate(expect_header[slice][slot], expect_cycle[slice][slot], seen_at, cycle);
    if (path_wild) begin
      unchecked++;
      return;
    end
    match = 1'b0;
    for (int index = 0; index < path_count; index++) begin
      match = match || (vector === path_vector[index]);
    end
    if (!match) begin
      allowed = "";
      for (int index = 0; index < path_count; index++) begin
        allowed = {allowed, $sformatf(" %h", path_vector[index])};
      end
      report_error($sformatf("slice %0d tag %h taken in cycle %0d returned %h, expected%s", slice, tag,
                             expect_cycle[slice][slot], vector, allowed));
      if (error_count <= MAX_ERRORS) begin
        describe(expect_header[slice][slot], expect_cycle[slice][slot], seen_at, cycle, vector);
      end
    end
  endfunction

  // the steps of a lookup as the bench sees them, for a report
  function automatic void describe(input logic [HEADER_BITS-1:0] header, input int taken_at, input int seen_at,
                                   input int delivered_at, input logic [RW-1:0] vector);
    logic [14:0] selects;
    logic [15:0] field_a;
    logic [15:0] field_b;
    logic [15:0] field_c;
    logic [KEY_BITS-1:0] key;
    int exact_row;
    int versions;
    $display("  header %h", header);
    for (int stage = 0; stage < STAGES; stage++) begin
      versions = gather(stage, 2, 0, taken_at, seen_at, delivered_at);
      selects = gather_value[2][0][14:0];
      field_a = field(header, selects[4:0]);
      field_b = field(header, selects[9:5]);
      field_c = field(header, selects[14:10]);
      key = {field_a, field_b, (stage == 0) ? 16'h0000 : vector[16*(stage-1) +: 16]};
      exact_row = int'(crc8(key));
      $display("  stage %0d: selects %h (%0d versions), key %h, exact row %0d (%0d versions), range row %0d (%0d versions), result %h",
               stage, selects, versions, key, exact_row, gather(stage, 0, exact_row, taken_at, seen_at, delivered_at), field_c[15:8],
               gather(stage, 1, int'(field_c[15:8]), taken_at, seen_at, delivered_at), vector[16*stage +: 16]);
    end
  endfunction

  function automatic void core_reset_flush(input int t);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_head[slice] = 0;
      expect_tail[slice] = 0;
    end
    read_head = 0;
    read_tail = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        for (int row = 0; row < ROWS; row++) begin
          for (int slot = 0; slot < HISTORY; slot++) begin
            if (version_settle[stage][table_index][row][slot] >= t) begin
              version_settle[stage][table_index][row][slot] = NEVER;
            end
          end
        end
      end
    end
    chain_settle = t;
  endfunction

  // every row is undefined after a BIST run that started in cycle t
  function automatic void bist_wipe(input int t);
    int slot;
    for (int stage = 0; stage < STAGES; stage++) begin
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        for (int row = 0; row < ROWS; row++) begin
          slot = version_count[stage][table_index][row] % HISTORY;
          record_version(stage, table_index, row, '0, 1'b0, t, NEVER);
          version_wipe[stage][table_index][row][slot] = 1'b1;
        end
      end
    end
  endfunction

  // drive at the falling edge, from outputs that are stable since the rising edge
  always @(negedge clk) begin
    if (checking && (edge_in_reset || rst_n !== 1'b1)) begin
      if (key_ready !== '0 || res_valid !== '0) begin
        report_error($sformatf("key_ready %b and res_valid %b during core reset", key_ready, res_valid));
      end
    end else if (checking && ($isunknown(key_ready) || $isunknown(res_valid))) begin
      report_error($sformatf("key_ready %b or res_valid %b unknown", key_ready, res_valid));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      logic ready;

      // result side
      ready = sink_alternate[slice] ? logic'(cycle % 2) : logic'(chance(sink_rate[slice]));
      res_ready[slice] = ready;
      res_take[slice] = ready && (res_valid[slice] === 1'b1);
      take_vector[slice] = res_vector[slice*RW +: RW];
      take_tag[slice] = res_tag[slice*TAG_BITS +: TAG_BITS];

      // key side
      if (offer_active[slice] && !offer_packet[slice] && chance(source_drop[slice])) begin
        offer_active[slice] = 1'b0;
      end
      if (!offer_active[slice]) begin
        if (slice == 0 && packet_head != packet_tail && cycle - last_packet_cycle >= packet_gap[packet_head]) begin
          offer_active[slice] = 1'b1;
          offer_packet[slice] = 1'b1;
          offer_header[slice] = packet_header[packet_head];
          offer_readback[slice] = packet_readback[packet_head];
          offer_tag[slice] = {1'b1, next_packet_tag};
          packet_head = (packet_head + 1) % QUEUE;
        end else if (source_budget[slice] != 0 && chance(source_rate[slice])) begin
          offer_active[slice] = 1'b1;
          offer_packet[slice] = 1'b0;
          offer_header[slice] = pick_lookup(slice);
          offer_tag[slice] = {1'b0, next_tag[slice]};
          if (source_budget[slice] > 0) begin
            source_budget[slice]--;
          end
        end
      end
      if (offer_active[slice]) begin
        key_header[slice*HEADER_BITS +: HEADER_BITS] = offer_header[slice];
        key_tag[slice*TAG_BITS +: TAG_BITS] = offer_tag[slice];
      end else if (source_rate[slice] < 100) begin
        // idle beats carry noise, a configuration type included
        key_header[slice*HEADER_BITS +: HEADER_BITS] = random_header(1'b0);
        key_tag[slice*TAG_BITS +: TAG_BITS] = 16'(random64());
      end
      key_valid[slice] = offer_active[slice];
      key_take[slice] = offer_active[slice] && (key_ready[slice] === 1'b1);
    end
  end

  always @(negedge rst_n) begin
    reset_started = 1'b1;
    access_void = 1'b1;
    access_settle = LONG_AGO;
    access_reset_cycle = cycle;
  end

  // ready and valid fall with rst_n, not only at the next edge
  always @(negedge rst_n) begin
    #0.001;
    if (checking && (key_ready !== '0 || res_valid !== '0)) begin
      report_error($sformatf("key_ready %b and res_valid %b just after rst_n fell", key_ready, res_valid));
    end
  end

  // edges from the release of rst_n to key_ready high on every slice, in functional and in test mode
  int release_edges = 0;
  bit ready_seen = 1'b0;
  int ready_edges = 0;
  int ready_edges_max = 0;
  int ready_edges_min = NEVER;
  int test_ready_edges = -1;

  // account for the transfers of each rising edge; a reset between the falling and the rising
  // edge takes ready and valid away before the transfer
  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_in_reset = (rst_n !== 1'b1);
    for (int slice = 0; slice < SLICES; slice++) begin
      key_take[slice] = key_take[slice] && (key_ready[slice] === 1'b1);
      res_take[slice] = res_take[slice] && (res_valid[slice] === 1'b1);
    end
    if (edge_in_reset || !reset_started) begin
      release_edges = 0;
      ready_seen = 1'b0;
    end else if (!ready_seen) begin
      release_edges++;
      if (key_ready === {SLICES{1'b1}}) begin
        ready_seen = 1'b1;
        ready_edges = release_edges - 1;
        if (test_mode === 1'b1) begin
          test_ready_edges = ready_edges;
        end else begin
          ready_edges_max = (ready_edges > ready_edges_max) ? ready_edges : ready_edges_max;
          ready_edges_min = (ready_edges < ready_edges_min) ? ready_edges : ready_edges_min;
        end
      end
    end
    if (cycle > cycle_limit && !finished) begin
      report_error($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!reset_started) begin
        res_take[slice] = 1'b0;
        key_take[slice] = 1'b0;
      end
      if (res_take[slice]) begin
        if (slice == 0 && take_tag[slice][15]) begin
          check_read(take_tag[slice], take_vector[slice]);
        end else begin
          check_lookup(slice, take_tag[slice], take_vector[slice]);
        end
      end
      res_take[slice] = 1'b0;
    end
    if (edge_in_reset && !reset_flushed) begin
      core_reset_flush(cycle);
      reset_flushed = 1'b1;
    end else if (!edge_in_reset) begin
      reset_flushed = 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (key_take[slice]) begin
        if (offer_packet[slice]) begin
          apply_packet(offer_header[slice], offer_tag[slice], cycle, offer_readback[slice], edge_in_reset);
          last_packet_cycle = cycle;
          next_packet_tag++;
        end else begin
          if (!edge_in_reset) begin
            push_lookup(slice, offer_header[slice], offer_tag[slice], cycle);
          end
          next_tag[slice]++;
        end
        offer_active[slice] = 1'b0;
      end
      key_take[slice] = 1'b0;
    end
  end

  // test steps run a quarter cycle after the rising edge
  task automatic tick(input int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic set_sources(input int rate, input int pool);
    for (int slice = 0; slice < SLICES; slice++) begin
      source_rate[slice] = rate;
      source_pool[slice] = pool;
      source_drop[slice] = 0;
      source_budget[slice] = -1;
    end
  endtask

  task automatic set_sinks(input int rate);
    for (int slice = 0; slice < SLICES; slice++) begin
      sink_rate[slice] = rate;
      sink_alternate[slice] = 1'b0;
    end
  endtask

  function automatic int outstanding();
    int count;
    count = (read_tail - read_head + READS) % READS;
    for (int slice = 0; slice < SLICES; slice++) begin
      count += (expect_tail[slice] - expect_head[slice] + DEPTH) % DEPTH;
    end
    return count;
  endfunction

  function automatic longint access_count(input int kind, input int slice, input int macro);
    if (macro % 2 == 0) begin
      return (kind == 0) ? fakeram_256x128_access::reads[slice][macro / 2]
                         : fakeram_256x128_access::writes[slice][macro / 2];
    end
    return (kind == 0) ? fakeram_256x64_access::reads[slice][macro / 2]
                       : fakeram_256x64_access::writes[slice][macro / 2];
  endfunction

  // A write lands up to a cascade after the cycle from which lookups must see it, and commands held back by a
  // BIST run are applied after its release. A core reset empties every queue and pipeline.
  function automatic bit access_quiet();
    if (rst_n !== 1'b1 || edge_in_reset || key_ready !== {SLICES{1'b1}} || outstanding() != 0
        || packet_head != packet_tail || cycle <= access_settle
        || (last_packet_cycle >= access_reset_cycle && cycle <= chain_settle + LATENCY)) begin
      return 1'b0;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (offer_active[slice]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Test steps ask for a checkpoint wherever they wait anyway. With nothing in flight, the reads and writes of
  // every macro since the last checkpoint must be exactly those allowed, and the next window opens.
  event access_request;
  string access_when;

  function automatic void access_checkpoint(input string when);
    access_when = when;
    -> access_request;
  endfunction

  always @(access_request) begin
    if (access_quiet()) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        for (int macro = 0; macro < MACROS; macro++) begin
          longint count [2];
          longint allowed [2];
          for (int kind = 0; kind < 2; kind++) begin
            count[kind] = access_count(kind, slice, macro) - access_base[kind][slice][macro];
            access_base[kind][slice][macro] = access_count(kind, slice, macro);
          end
          allowed[0] = longint'(allowed_lookups[slice]) + longint'(allowed_runs) * BIST_ACCESSES;
          allowed[1] = longint'(allowed_table_writes[macro]) + longint'(allowed_runs) * BIST_ACCESSES;
          if (slice == 0) begin
            allowed[0] += longint'(allowed_table_reads[macro]);
          end
          if (!access_void && (count[0] != allowed[0] || count[1] != allowed[1])) begin
            string table_name;
            table_name = (macro % 2 == 0) ? "exact match" : "range";
            report_error($sformatf("slice %0d macro %0d (stage %0d %s) made %0d reads and %0d writes %s, allowed %0d and %0d",
                                   slice, macro, macro / 2, table_name, count[0], count[1], access_when, allowed[0],
                                   allowed[1]));
          end
          if (!access_void) begin
            access_checked += count[0] + count[1];
          end
        end
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        allowed_lookups[slice] = 0;
      end
      for (int macro = 0; macro < MACROS; macro++) begin
        allowed_table_writes[macro] = 0;
        allowed_table_reads[macro] = 0;
      end
      allowed_runs = 0;
      if (!access_void) begin
        access_windows++;
      end
      access_void = 1'b0;
    end
  end

  task automatic wait_packets_sent(input int limit);
    int start;
    start = cycle;
    while ((packet_head != packet_tail || offer_active[0] && offer_packet[0]) && cycle - start < limit) begin
      tick(1);
    end
    if (packet_head != packet_tail || offer_active[0] && offer_packet[0]) begin
      report_error($sformatf("%0d configuration packets not taken after %0d cycles", queued_packets(), limit));
    end
  endtask

  task automatic wait_settled();
    wait_packets_sent(200000);
    while (cycle <= chain_settle) begin
      tick(1);
    end
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      tick(1);
    end
  endtask

  task automatic drain(input int limit);
    int start;
    set_sources(0, POOL_MAIN);
    set_sinks(100);
    start = cycle;
    while (outstanding() > 0 && cycle - start < limit) begin
      tick(1);
    end
    access_checkpoint("by the end of a drain");
    if (outstanding() > 0) begin
      report_error($sformatf("%0d results missing %0d cycles after the last key", outstanding(), limit));
      for (int slice = 0; slice < SLICES; slice++) begin
        if (expect_head[slice] != expect_tail[slice]) begin
          $display("  slice %0d waits for tag %h taken in cycle %0d", slice, expect_tag[slice][expect_head[slice]],
                   expect_cycle[slice][expect_head[slice]]);
        end
      end
      if (read_head != read_tail) begin
        $display("  slice 0 waits for read-back tag %h", read_tag[read_head]);
      end
    end
  endtask

  // configuration packets
  function automatic logic [102:0] filler();
    return {39'(random64()), random64()};
  endfunction

  function automatic void write_row(input int stage, input int table_index, input int row, input logic [127:0] data,
                                    input int gap);
    push_packet(make_packet(OP_WRITE, 2'(table_index), 4'(stage), 8'(row), 1'(random64()), data, filler()), gap, -1);
  endfunction

  function automatic void read_row(input int stage, input int table_index, input int row, input bit way, input int gap);
    push_packet(make_packet(OP_READ, 2'(table_index), 4'(stage), 8'(row), way, '0, filler()), gap, -1);
  endfunction

  // flags: 1 and 2 rows of the main lookups, 4 and 8 rows of the configuration run, 0 every row
  task automatic preload(input logic [3:0] flags, input int select_set);
    int writes;
    writes = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      write_row(stage, 2, random_below(256), {113'h0, select_file[select_set*STAGES + stage]}, 0);
      for (int row = 0; row < ROWS; row++) begin
        if (flags == 0 || (used_file[stage*ROWS + row] & flags & 4'b0101) != 0) begin
          write_row(stage, 0, row, exact_file[stage*ROWS + row], 0);
          writes++;
        end
        if (flags == 0 || (used_file[stage*ROWS + row] & flags & 4'b1010) != 0) begin
          write_row(stage, 1, row, {64'h0, range_file[stage*ROWS + row]}, 0);
          writes++;
        end
        while (queued_packets() > QUEUE - 16) begin
          tick(1);
        end
      end
    end
    read_row(0, 2, 0, 1'b0, 0);
    begin
      int start;
      start = cycle;
      wait_packets_sent(200000);
      while (read_head != read_tail && cycle - start < 200000) begin
        tick(1);
      end
      wait_settled();
      $display("preload: %0d rows and %0d field selects written in %0d cycles", writes, STAGES, cycle - start);
    end
  endtask

  task automatic write_targets(input bit new_values, input int gap);
    int stage;
    int table_index;
    int row;
    int index;
    for (int target = 0; target < target_count; target++) begin
      stage = int'(target_file[target][143:140]);
      table_index = int'(target_file[target][137:136]);
      row = int'(target_file[target][135:128]);
      index = stage*ROWS + row;
      if (new_values) begin
        write_row(stage, table_index, row, target_file[target][127:0], gap);
      end else if (table_index == 0) begin
        write_row(stage, table_index, row, exact_file[index], gap);
      end else begin
        write_row(stage, table_index, row, {64'h0, range_file[index]}, gap);
      end
    end
  endtask

  // reset
  task automatic core_reset(input int clocks);
    rst_n = 1'b0;
    #(period_ns * clocks);
    rst_n = 1'b1;
  endtask

  // the TAP shows no map after its reset until it takes one from a completed run
  bit status_taken = 1'b0;

  task automatic tap_reset_pin();
    trst_n = 1'b0;
    status_taken = 1'b0;
    #20.0;
    trst_n = 1'b1;
  endtask

  task automatic wait_ready(input int limit, input string what);
    int start;
    start = cycle;
    while (key_ready !== {SLICES{1'b1}} && cycle - start < limit) begin
      tick(1);
    end
    if (key_ready !== {SLICES{1'b1}}) begin
      report_error($sformatf("key_ready %b %0d cycles after %s", key_ready, limit, what));
    end
    access_checkpoint($sformatf("by key_ready after %s", what));
  endtask

  task automatic power_up();
    logic unused;
    set_sources(0, POOL_MAIN);
    set_sinks(100);
    tms = 1'b1;
    #2.3;
    checking = 1'b1;
    fork
      core_reset(4);
      tap_reset_pin();
    join
    tick(1);
    wait_ready(200, "reset");
    tap_step(1'b0, 1'b0, unused);
  endtask

  // TAP
  real tap_edge = 0.0;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    tap_edge = $realtime;
  endtask

  task automatic tap_idle(input int steps);
    logic unused;
    repeat (steps) tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_logic_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle: the capture is at the third rising edge, the update after the (length + 4)th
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

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001) begin
      report_error($sformatf("instruction register captured %b, expected 0001", captured));
    end
  endtask

  task automatic read_idcode(input string when);
    logic [127:0] value;
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      report_error($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE_VALUE));
    end
  endtask

  task automatic read_status(output logic done, output logic [MAP_BITS-1:0] map);
    logic [127:0] value;
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS, '0, value);
    done = value[0];
    map = value[MAP_BITS:1];
  endtask

  // update of MBIST_CTRL; returns the time of the rising edge that enters Update-DR
  task automatic write_start(input logic value, output real update_edge);
    logic [127:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, {127'h0, value}, captured);
    update_edge = tap_edge - 20.0;
  endtask

  // Every completed run of a bench run leaves the same map, and MBIST_STATUS keeps it while done is low,
  // across core resets too. Before the TAP has taken a map since its reset, the map reads zero.
  task automatic check_status(input string when, input bit want_done);
    logic done;
    logic [MAP_BITS-1:0] map;
    access_checkpoint($sformatf("before MBIST_STATUS is read %s", when));
    read_status(done, map);
    if (done !== want_done) begin
      report_error($sformatf("MBIST_STATUS done %b %s, expected %b", done, when, want_done));
    end
    if (done === 1'b1 || status_taken) begin
      if (map !== expect_map) begin
        report_error($sformatf("MBIST_STATUS done %b map %h %s, expected %h", done, map, when, expect_map));
      end
    end else if (map !== '0 && map !== expect_map) begin
      report_error($sformatf("MBIST_STATUS done %b map %h %s, expected %h or zeros", done, map, when, expect_map));
    end
    if (done === 1'b1) begin
      status_taken = 1'b1;
    end
  endtask

  // a run holds key_ready low on every slice from the hold until the release
  int hold_cycle;
  int release_cycle;

  task automatic wait_hold(input int start_cycle, input int limit, output bit held);
    hold_cycle = NEVER;
    release_cycle = NEVER;
    while (cycle - start_cycle < limit && hold_cycle == NEVER) begin
      if (key_ready === '0) begin
        hold_cycle = cycle;
      end
      tick(1);
    end
    held = (hold_cycle != NEVER);
  endtask

  task automatic wait_release(input int start_cycle);
    while (cycle - start_cycle < BIST_LIMIT && key_ready === '0) begin
      tick(1);
    end
    if (key_ready === '0) begin
      report_error($sformatf("key_ready still low %0d cycles after the BIST start", BIST_LIMIT));
      return;
    end
    release_cycle = cycle;
    allowed_runs++;
    access_settle = (cycle + 2 * SETTLE_CYCLES > access_settle) ? cycle + 2 * SETTLE_CYCLES : access_settle;
    if (release_cycle - hold_cycle < BIST_RUN_CYCLES) begin
      report_error($sformatf("key_ready rose %0d cycles into a BIST run of %0d", release_cycle - hold_cycle,
                             BIST_RUN_CYCLES));
    end
  endtask

  task automatic watch_run(input int start_cycle, input int limit, output bit ran);
    wait_hold(start_cycle, limit, ran);
    if (ran) begin
      wait_release(start_cycle);
    end
  endtask

  task automatic bist_once(input string when, output int cycles);
    real update_edge;
    int start_cycle;
    bit ran;
    access_checkpoint($sformatf("before a BIST run %s", when));
    write_start(1'b0, update_edge);
    write_start(1'b1, update_edge);
    start_cycle = cycle - int'(($realtime - update_edge) / period_ns);
    watch_run(start_cycle, 200, ran);
    cycles = release_cycle - start_cycle;
    if (!ran) begin
      report_error($sformatf("no BIST run followed the start %s", when));
    end
  endtask

  // the last window closes once the traffic has drained, and an idle one follows
  task automatic access_final();
    int start;
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        if (slice >= fakeram_256x128_access::SLICE_LIMIT || stage >= fakeram_256x128_access::STAGE_LIMIT
            || fakeram_256x128_access::copies[slice][stage] != 1 || fakeram_256x64_access::copies[slice][stage] != 1) begin
          report_error($sformatf("the macro models cannot count the accesses of slice %0d stage %0d", slice, stage));
          return;
        end
      end
    end
    wait_packets_sent(20000);
    drain(2000);
    start = cycle;
    while (!access_quiet() && cycle - start < BIST_LIMIT) begin
      tick(1);
    end
    access_checkpoint("at the end of the run");
    tick(100);
    access_checkpoint("in the idle cycles at the end of the run");
    tick(1);
    if (access_windows == 0) begin
      report_error("no window without a core reset came to rest, so the macro accesses were not compared");
    end
    $display("run %s: macro accesses as allowed in %0d windows, %0d reads and writes", test_name, access_windows,
             access_checked);
  endtask

  // run summary
  task automatic summary();
    $display("run %s: %0d packets (%0d reserved), %0d read-backs checked, %0d results not checked (undefined rows)",
             test_name, packets_taken, reserved_taken, reads_checked, unchecked);
    if (unchecked_late > 0) begin
      $display("run %s: %0d results delivered after a BIST run not checked (admitted before or after it)", test_name,
               unchecked_late);
    end
    if (ready_edges_max > 0) begin
      $display("run %s: key_ready rose %0d to %0d edges after rst_n rose", test_name, ready_edges_min, ready_edges_max);
    end
    if (ready_edges_max > READY_EDGES || ready_edges_min < READY_EDGES) begin
      report_error($sformatf("key_ready rose %0d to %0d edges after rst_n rose, expected %0d", ready_edges_min,
                             ready_edges_max, READY_EDGES));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      if (taken[slice] > 0) begin
        $display("  slice %0d: %0d lookups taken, %0d delivered", slice, taken[slice], delivered[slice]);
      end
    end
  endtask

  // runs
  task automatic run_workload();
    int slowest;
    int window;
    real from_ns;
    cycle_limit = 60000;
    power_up();
    preload(4'b0000, 0);
    set_sources(100, POOL_MIXED);
    set_sinks(100);
    measure_latency = 1'b1;
    tick(200);
    from_ns = $realtime;
    window = 2000;
    window_start = cycle;
    window_end = cycle + window;
    tick(window);
    drain(200);
    slowest = NEVER;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (window_delivered[slice] < slowest) begin
        slowest = window_delivered[slice];
      end
    end
    $display("workload: slowest slice delivered %0d results in %0d cycles, latency %0d to %0d cycles", slowest,
             window, latency_min, latency_max);
    $display("FIGURE lookups_per_kcycle %0d", slowest * 1000 / window);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE power_from_ns %0d", int'(from_ns));
    $display("FIGURE power_to_ns %0d", int'(from_ns + window * period_ns));
    if (slowest * 1000 / window < 1000) begin
      report_error($sformatf("throughput %0d results per 1000 cycles, expected 1000", slowest * 1000 / window));
    end
    if (latency_max > LATENCY_BOUND) begin
      report_error($sformatf("latency %0d cycles, over the bound of %0d", latency_max, LATENCY_BOUND));
    end
    if (latency_min != LATENCY || latency_max != LATENCY) begin
      report_error($sformatf("latency %0d to %0d cycles with res_ready high, expected %0d", latency_min, latency_max,
                             LATENCY));
    end
  endtask

  task automatic run_config();
    int stage;
    cycle_limit = 60000;
    power_up();
    preload(4'b1111, 0);

    // the command script, against lookups on every slice
    set_sources(40, POOL_MAIN);
    set_sinks(100);
    begin
      int read_index;
      read_index = 0;
      for (int index = 0; index < script_length; index++) begin
        logic [HEADER_BITS-1:0] header;
        header = script_file[index];
        if (header[247:246] == OP_READ && header[245:244] <= 2'd2 && int'(header[243:240]) < STAGES) begin
          push_packet(header, int'(gap_file[index]), read_index);
          read_index++;
        end else begin
          push_packet(header, int'(gap_file[index]), -1);
        end
      end
      if (read_index != readback_length) begin
        report_error($sformatf("script holds %0d reads, the model expects %0d", read_index, readback_length));
      end
    end
    wait_settled();
    tick(100);

    // every row type of every stage read back
    for (stage = 0; stage < STAGES; stage++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (used_file[stage*ROWS + row][0]) begin
          read_row(stage, 0, row, 1'b0, 0);
          read_row(stage, 0, row, 1'b1, 0);
          break;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (used_file[stage*ROWS + row][1]) begin
          read_row(stage, 1, row, 1'b0, 0);
          break;
        end
      end
      read_row(stage, 2, random_below(256), 1'b0, 0);
    end
    wait_settled();
    drain(500);

    // field selects: the last stage changes under lookups, the others while idle
    for (int round = 0; round < 2; round++) begin
      int other;
      other = 1 - round;
      set_sources(0, POOL_MAIN);
      for (stage = 0; stage < STAGES - 1; stage++) begin
        write_row(stage, 2, random_below(256), {113'h0, select_file[other*STAGES + stage]}, 0);
        read_row(stage, 2, random_below(256), 1'b0, 0);
      end
      wait_settled();
      set_sources(60, other == 1 ? POOL_CONFIG : POOL_MAIN);
      tick(40);
      write_row(STAGES - 1, 2, random_below(256), {113'h0, select_file[other*STAGES + STAGES - 1]}, 0);
      read_row(STAGES - 1, 2, random_below(256), 1'b0, 0);
      wait_settled();
      tick(300);
      drain(500);
    end
  endtask

  task automatic run_backpressure();
    cycle_limit = 40000;
    power_up();
    preload(4'b0011, 0);
    set_sources(80, POOL_MAIN);
    for (int slice = 0; slice < SLICES; slice++) begin
      source_drop[slice] = 10;
    end
    set_sinks(0);
    tick(400);
    for (int slice = 0; slice < SLICES; slice++) begin
      sink_rate[slice] = 50;
    end
    write_targets(1'b1, 20);
    tick(1000);
    for (int slice = 0; slice < SLICES; slice++) begin
      sink_rate[slice] = 10 + 80 * slice / (SLICES - 1);
      source_rate[slice] = 100 - 10 * slice;
    end
    write_targets(1'b0, 0);
    tick(1000);
    set_sinks(0);
    tick(300);
    set_sinks(100);
    tick(100);
    wait_settled();
    drain(2000);
  endtask

  task automatic run_r1_burst();
    cycle_limit = 40000;
    power_up();
    preload(4'b0011, 0);
    set_sources(100, POOL_MAIN);
    set_sinks(100);
    source_rate[0] = 0;
    tick(100);
    for (int burst = 0; burst < 3; burst++) begin
      for (int slice = 1; slice < SLICES; slice++) begin
        source_pool[slice] = POOL_AFFECTED;
      end
      source_rate[0] = 0;
      for (int repeat_index = 0; repeat_index <= burst; repeat_index++) begin
        write_targets(burst % 2 == 0, 0);
      end
      wait_settled();
      tick(100);
      source_rate[0] = 100;
      source_pool[0] = POOL_AFFECTED;
      tick(300);
      source_rate[0] = 0;
      for (int target = 0; target < target_count; target++) begin
        read_row(int'(target_file[target][143:140]), int'(target_file[target][137:136]),
                 int'(target_file[target][135:128]), 1'b0, 0);
      end
      wait_settled();
      tick(100);
    end
    drain(500);
  endtask

  task automatic run_readback_starve();
    int stage;
    int table_index;
    int row;
    cycle_limit = 40000;
    power_up();
    preload(4'b0011, 0);
    set_sources(50, POOL_MAIN);
    set_sinks(100);
    source_rate[0] = 100;
    sink_alternate[0] = 1'b1;
    tick(300);
    enforce_read_bound = 1'b1;
    for (int target = 0; target < target_count; target++) begin
      stage = int'(target_file[target][143:140]);
      table_index = int'(target_file[target][137:136]);
      row = int'(target_file[target][135:128]);
      read_row(stage, table_index, row, 1'b1, 0);
      write_row(stage, table_index, row, target_file[target][127:0], 0);
      read_row(stage, table_index, row, 1'b0, 0);
      read_row(stage, 2, row, 1'b0, 0);
      wait_settled();
      tick(20);
    end
    tick(200);
    $display("readback_starve: at most %0d lookups taken behind a read came out ahead of it (bound %0d)",
             read_ahead_max, READ_BOUND);
    enforce_read_bound = 1'b0;
    drain(1000);
  endtask

  task automatic run_bist();
    logic [127:0] value;
    logic [3:0] captured;
    logic done;
    logic [MAP_BITS-1:0] map;
    int cycles;
    real update_edge;
    cycle_limit = 60000;
    power_up();

    // identification and bypass
    read_idcode("after reset");
    tap_instruction(IR_BYPASS);
    tap_dr(16, 128'h0000_0000_0000_0000_0000_0000_0000_A5C3, value);
    if (value[15:0] !== 16'h4B86) begin
      report_error($sformatf("BYPASS shifted %h out for A5C3, expected 4B86", value[15:0]));
    end
    tap_instruction(4'b0000);
    tap_dr(8, 128'hF1, value);
    if (value[7:0] !== 8'hE2) begin
      report_error($sformatf("unused code 0000 shifted %h out for F1, expected E2 as BYPASS", value[7:0]));
    end
    tap_instruction(4'b1010);
    tap_logic_reset();
    read_idcode("after five tck cycles with tms high");
    tap_instruction(IR_IDCODE);
    read_idcode("after loading IDCODE");

    // control and status before a run
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, '0, value);
    if (value[0] !== 1'b0) begin
      report_error("MBIST_CTRL reads 1 after reset");
    end
    check_status("after reset", 1'b0);

    // a run, with a poll while it runs
    write_start(1'b1, update_edge);
    fork
      begin
        bit ran;
        int start_cycle;
        start_cycle = cycle - int'(($realtime - update_edge) / period_ns);
        watch_run(start_cycle, 200, ran);
        cycles = release_cycle - start_cycle;
        if (!ran) begin
          report_error("no BIST run followed the start");
        end
      end
      check_status("while BIST runs", 1'b0);
    join
    check_status("after the run", 1'b1);
    $display("bist: run took %0d core cycles from the update of the start bit to the release of key_ready", cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles >= BIST_LIMIT) begin
      report_error($sformatf("BIST took %0d cycles, the limit is %0d", cycles, BIST_LIMIT));
    end
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(1, 128'h1, value);
    if (value[0] !== 1'b1) begin
      report_error("MBIST_CTRL does not capture its start bit");
    end

    // the status register is read-only
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS, {128{1'b1}}, value);
    check_status("after shifting ones into it", 1'b1);

    // the start bit is still high, so nothing runs until it falls and rises
    tap_idle(100);
    if (key_ready !== {SLICES{1'b1}}) begin
      report_error($sformatf("key_ready %b with the start bit left high", key_ready));
    end
    bist_once("a second time", cycles);
    check_status("after the second run", 1'b1);

    // the start bit taken low and high during a run starts nothing after it
    begin
      bit ran;
      int start_cycle;
      write_start(1'b0, update_edge);
      write_start(1'b1, update_edge);
      start_cycle = cycle - int'(($realtime - update_edge) / period_ns);
      wait_hold(start_cycle, 200, ran);
      write_start(1'b0, update_edge);
      write_start(1'b1, update_edge);
      if (ran) begin
        wait_release(start_cycle);
      end
      tick(10);
      wait_hold(cycle, 1000, ran);
      if (ran) begin
        report_error("a start bit taken low and high during a run started another run");
      end
      check_status("after a run whose start bit was toggled", 1'b1);
      bist_once("after a toggled start bit", cycles);
    end
  endtask

  task automatic run_r2_bist_traffic();
    int r2_before;
    int r2_delivered;
    int r2_unchecked;
    real update_edge;
    int start_cycle;
    bit ran;
    cycle_limit = 40000;
    power_up();
    preload(4'b0011, 0);
    set_sources(100, POOL_MAIN);
    set_sinks(100);
    sink_rate[3] = 0;
    tick(100);
    write_start(1'b0, update_edge);
    r2_before = packets_taken;
    r2_delivered = 0;
    tap_instruction(IR_MBIST_CTRL);

    // commands reach the slices around the start
    fork
      begin
        logic [127:0] unused;
        tap_dr(1, 128'h1, unused);
        update_edge = tap_edge - 20.0;
      end
      begin
        #20.0;
        read_row(0, 2, 0, 1'b0, 0);
        write_targets(1'b1, 4);
        read_row(1, 2, 0, 1'b0, 4);
        write_targets(1'b0, 4);
        read_row(2, 2, 0, 1'b0, 4);
      end
    join
    start_cycle = cycle - int'(($realtime - update_edge) / period_ns);
    $display("r2_bist_traffic: %0d packets taken by the end of the start scan, %0d still to send", packets_taken - r2_before,
             queued_packets());
    bist_active = 1'b1;
    wipe_release = NEVER;
    bist_wipe(start_cycle);
    for (int slice = 0; slice < SLICES; slice++) begin
      r2_delivered -= delivered[slice];
    end
    r2_unchecked = unchecked;
    fork
      watch_run(start_cycle, 400, ran);
      begin
        tick(600);
        sink_rate[3] = 100;
      end
    join
    if (!ran) begin
      report_error("no BIST run followed the start");
    end
    // the slice adds 3 x STAGES + 3 cycles, so results out by then were admitted before the hold
    content_check_until = release_cycle + 8;
    wipe_release = release_cycle + 8;
    bist_active = 1'b0;
    $display("r2_bist_traffic: hold %0d and release %0d cycles after the start", hold_cycle - start_cycle,
             release_cycle - start_cycle);
    tick(8);
    for (int slice = 0; slice < SLICES; slice++) begin
      r2_delivered += delivered[slice];
    end
    $display("r2_bist_traffic: %0d results delivered from the start to 8 cycles after the release, %0d checked",
             r2_delivered, r2_delivered - (unchecked - r2_unchecked));
    tick(192);
    check_status("after the run", 1'b1);
    drain(1000);
    content_check_until = NEVER;

    // the tables are undefined after the run: load them and look up again
    preload(4'b0011, 0);
    set_sources(100, POOL_MAIN);
    tick(300);
    drain(500);
  endtask

  task automatic run_r4_reset();
    real update_edge;
    int start_cycle;
    bit ran;
    logic done;
    logic [MAP_BITS-1:0] map;
    int cycles;
    real offsets [8];
    int shown_done;
    offsets = '{-50.0, -30.0, -15.0, -5.5, -0.5, 0.5, 5.5, 15.0};
    cycle_limit = 120000;
    power_up();

    // a core reset in the middle of a run, with the start bit held high
    write_start(1'b1, update_edge);
    start_cycle = cycle - int'(($realtime - update_edge) / period_ns);
    wait_hold(start_cycle, 200, ran);
    if (!ran) begin
      report_error("no BIST hold after the start");
    end
    tick(1000);
    if (key_ready !== '0) begin
      report_error($sformatf("key_ready %b, no BIST hold 1000 cycles after the start", key_ready));
    end
    core_reset(4);
    wait_ready(200, "a core reset that aborted a run");
    start_cycle = cycle;
    watch_run(start_cycle, 6000, ran);
    if (ran) begin
      report_error("the aborted run restarted while the start bit stayed high");
    end
    check_status("after the aborted run", 1'b0);
    bist_once("after the aborted run", cycles);
    check_status("after a complete run", 1'b1);

    // a core reset near the capture of MBIST_STATUS
    shown_done = 0;
    foreach (offsets[index]) begin
      logic [127:0] value;
      real offset;
      offset = offsets[index];
      if (index > 0) begin
        bist_once("before a capture", cycles);
      end
      tap_instruction(IR_MBIST_STATUS);
      @(posedge tck);
      fork
        begin
          #(60.0 + offset);
          core_reset(4);
        end
        tap_dr(STATUS_BITS, '0, value);
      join
      if (value[0] === 1'b1) begin
        shown_done++;
      end
      if (value[0] === 1'b1 && value[MAP_BITS:1] !== expect_map) begin
        report_error($sformatf("capture with a core reset %0.1f ns from Capture-DR shows done with map %h, expected %h",
                               offset, value[MAP_BITS:1], expect_map));
      end
      if (value[0] !== 1'b1 && value[0] !== 1'b0) begin
        report_error($sformatf("capture with a core reset %0.1f ns from Capture-DR shows done %b", offset, value[0]));
      end
      wait_ready(200, "a core reset near a capture");
      $display("r4_reset: core reset %0.1f ns from Capture-DR: done %b map %h", offset, value[0], value[MAP_BITS:1]);
    end
    $display("r4_reset: %0d of %0d captures showed done", shown_done, $size(offsets));
  endtask

  // Scan shift at 100 MHz in test mode. Each chain runs from scan_in through the slice's flops to its
  // lockup latch, open while clk is low, and on through the top's flops to scan_out. The flow stitches
  // the flops in after placement, so the number of cycles by which scan_out follows scan_in is none in
  // the RTL and at most the specification's 1,000 after.
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int CHAIN_LIMIT = 1000;
  localparam int SHIFT_WINDOW = 96;
  localparam int SHIFT_CYCLES = CHAIN_LIMIT + SHIFT_WINDOW;

  logic [CHAINS-1:0] shift_last [SHIFT_CYCLES];
  logic [CHAINS-1:0] seen_late [SHIFT_CYCLES];

  function automatic logic [CHAINS-1:0] random_chains();
    return {random64(), random64()};
  endfunction

  // scan_in changes twice in each cycle: once while clk is high, when every lockup latch holds, and once
  // while clk is low, when a latch with no flop before it passes the change at once
  task automatic scan_path();
    real functional_period;
    int depth;
    int shallow;
    int deep;
    functional_period = period_ns;
    set_sources(0, POOL_MAIN);
    set_sinks(0);
    tick(10);

    // slow clock, then test mode and shift
    @(posedge clk);
    period_ns = SHIFT_PERIOD_NS;
    @(posedge clk);
    #(SHIFT_PERIOD_NS / 4.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
      logic [CHAINS-1:0] closed_before;
      logic [CHAINS-1:0] closed_after;
      @(posedge clk);
      #(SHIFT_PERIOD_NS / 8.0);
      closed_before = scan_out;
      #(SHIFT_PERIOD_NS / 8.0);
      scan_in = random_chains();
      #(SHIFT_PERIOD_NS / 8.0);
      closed_after = scan_out;
      if (closed_after !== closed_before) begin
        report_error($sformatf("scan_out went from %h to %h while clk was high in shift cycle %0d", closed_before,
                               closed_after, shift));
      end
      #(SHIFT_PERIOD_NS * 3.0 / 8.0);
      shift_last[shift] = random_chains();
      scan_in = shift_last[shift];
      #(SHIFT_PERIOD_NS / 8.0);
      seen_late[shift] = scan_out;
    end

    // depth of each chain, from the value that the first flop takes at each rising edge; the scan
    // flop's output is inverted, so a chain of an odd number of flops delivers its input inverted
    shallow = NEVER;
    deep = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      depth = -1;
      for (int lag = 0; lag <= CHAIN_LIMIT && depth < 0; lag++) begin
        bit match;
        match = 1'b1;
        for (int shift = lag; shift < SHIFT_CYCLES && match; shift++) begin
          match = seen_late[shift][chain] === (shift_last[shift - lag][chain] ^ lag[0]);
        end
        if (match) begin
          depth = lag;
        end
      end
      if (depth >= 0) begin
        shallow = (depth < shallow) ? depth : shallow;
        deep = (depth > deep) ? depth : deep;
        continue;
      end
      for (int shift = 0; shift < SHIFT_CYCLES; shift++) begin
        if (seen_late[shift][chain] !== shift_last[shift][chain]) begin
          report_error($sformatf("scan_out[%0d] does not follow scan_in[%0d] through any chain of up to %0d flops; with none it reads %b for %b in shift cycle %0d",
                                 chain, chain, CHAIN_LIMIT, seen_late[shift][chain], shift_last[shift][chain], shift));
          break;
        end
      end
    end
    $display("scan_path: %0d chains shifted for %0d cycles at %0.1f ns, scan_out follows scan_in after %0d to %0d flops",
             CHAINS, SHIFT_CYCLES, SHIFT_PERIOD_NS, shallow, deep);

    // shifting leaves the registers in any state, so a core reset in functional mode follows
    @(posedge clk);
    #(SHIFT_PERIOD_NS / 4.0);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    period_ns = functional_period;
    test_mode = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    set_sinks(100);
    wait_ready(20, "a core reset after the scan shift");
  endtask

  task automatic run_resets();
    int taken_before [SLICES];
    string outcome;
    real update_edge;
    int start_cycle;
    int duration;
    bit ran;
    logic [127:0] value;
    cycle_limit = 150000;
    power_up();
    scan_path();
    preload(4'b0011, 0);

    // core reset alone, with traffic and a TAP access across it
    set_sources(100, POOL_MAIN);
    set_sinks(70);
    tick(150);
    tap_instruction(IR_IDCODE);
    fork
      read_idcode("across a core reset");
      begin
        #(period_ns * 20.3);
        core_reset(4);
      end
    join
    tick(200);
    $display("resets: core reset alone passed with traffic");

    // TAP reset alone, with traffic, then a TAP access in the first tck cycle after it
    tap_instruction(IR_BYPASS);
    @(negedge tck);
    #3.0;
    tap_reset_pin();
    tap_step(1'b0, 1'b0, value[0]);
    read_idcode("in the first tck cycle after a TAP reset");
    tick(100);

    // TAP reset in the middle of an instruction scan
    begin
      logic unused;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b1, unused);
      #3.0;
      tap_reset_pin();
      tap_step(1'b0, 1'b0, unused);
      read_idcode("after a TAP reset in an instruction scan");
    end

    // both resets together, at their minimum lengths, with traffic
    #(period_ns * 0.37);
    fork
      core_reset(4);
      tap_reset_pin();
    join
    tap_step(1'b0, 1'b0, value[0]);
    read_idcode("after both resets");
    tick(200);
    drain(500);
    $display("resets: TAP reset alone and both resets together passed with traffic");

    // core reset in test mode, with a key beat on every slice from the first cycle of key_ready
    rst_n = 1'b0;
    test_mode = 1'b1;
    set_sources(100, POOL_MAIN);
    for (int slice = 0; slice < SLICES; slice++) begin
      source_budget[slice] = 4;
    end
    test_ready_edges = -1;
    latency_min = NEVER;
    latency_max = 0;
    measure_latency = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      taken_before[slice] = taken[slice];
    end
    #(period_ns * 4);
    rst_n = 1'b1;
    wait_ready(20, "a core reset in test mode");
    begin
      int first_taken [SLICES];
      int ready_cycle;
      ready_cycle = cycle;
      tick(1);
      for (int slice = 0; slice < SLICES; slice++) begin
        first_taken[slice] = (taken[slice] > taken_before[slice]) ? expect_cycle[slice][expect_head[slice]] : NEVER;
      end
      tick(4);
      drain(100);
      measure_latency = 1'b0;
      $display("resets: test mode, key_ready rose %0d edges after rst_n rose, latency %0d to %0d cycles",
               test_ready_edges, latency_min, latency_max);
      if (test_ready_edges != TEST_READY_EDGES) begin
        report_error($sformatf("key_ready rose %0d edges after rst_n rose in test mode, expected %0d",
                               test_ready_edges, TEST_READY_EDGES));
      end
      for (int slice = 0; slice < SLICES; slice++) begin
        if (taken[slice] - taken_before[slice] != 4 || first_taken[slice] != ready_cycle + 1) begin
          report_error($sformatf("slice %0d took %0d of 4 key beats in test mode, the first in cycle %0d, expected %0d",
                                 slice, taken[slice] - taken_before[slice], first_taken[slice], ready_cycle + 1));
        end
      end
      if (latency_min != LATENCY || latency_max != LATENCY) begin
        report_error($sformatf("latency %0d to %0d cycles after a core reset in test mode, expected %0d", latency_min,
                               latency_max, LATENCY));
      end
    end

    // back to functional mode through a reset
    rst_n = 1'b0;
    test_mode = 1'b0;
    #(period_ns * 4);
    rst_n = 1'b1;
    wait_ready(20, "a core reset that left test mode");
    tick(10);

    // core reset in each clk cycle of the start bit's crossing
    for (int edge_choice = 0; edge_choice < 2; edge_choice++) begin
      for (int delay = -1; delay <= 3; delay++) begin
        bit ran_before;
        real reset_at;
        write_start(1'b0, update_edge);
        tap_instruction(IR_MBIST_CTRL);
        @(posedge tck);
        reset_at = 110.0 + 10.0 * edge_choice + period_ns * delay + 0.3;
        ran_before = 1'b0;
        fork
          begin
            logic [127:0] unused;
            tap_dr(1, 128'h1, unused);
          end
          begin
            #(reset_at);
            ran_before = (key_ready === '0);
            core_reset(4);
          end
        join
        tick(10);
        start_cycle = cycle;
        watch_run(start_cycle, 300, ran);
        outcome = ran_before ? "aborted the run" : ran ? "the run went ahead" : "no run";
        $display("resets: core reset %0.1f ns after the start's Update-DR edge: %s", reset_at - 100.0, outcome);
        if (ran && ran_before) begin
          report_error("a run aborted by a core reset restarted with the start bit held high");
        end
        if (ran) begin
          check_status("after a run that a reset crossed", 1'b1);
        end else begin
          check_status("after a start that a reset cancelled", 1'b0);
        end
      end
    end
    bist_once("after the resets in the start crossing", duration);
    check_status("after the resets in the start crossing", 1'b1);

    // TAP reset in each clk cycle of the start bit's crossing
    for (int delay = -1; delay <= 3; delay++) begin
      real reset_at;
      write_start(1'b0, update_edge);
      tap_instruction(IR_MBIST_CTRL);
      @(posedge tck);
      reset_at = 110.0 + period_ns * delay + 0.3;
      fork
        begin
          logic [127:0] unused;
          tap_dr(1, 128'h1, unused);
        end
        begin
          #(reset_at);
          tap_reset_pin();
        end
      join
      start_cycle = cycle;
      watch_run(start_cycle, 300, ran);
      outcome = ran ? "the run went ahead" : "no run";
      $display("resets: TAP reset %0.1f ns after the start's Update-DR edge: %s", reset_at - 100.0, outcome);
      if (ran) begin
        check_status("after a run that a TAP reset crossed", 1'b1);
      end
    end

    // core reset in each tck cycle of the done flag's crossing
    for (int delay = 0; delay < 4; delay++) begin
      real update;
      write_start(1'b0, update_edge);
      write_start(1'b1, update_edge);
      start_cycle = cycle - int'(($realtime - update_edge) / period_ns);
      while (cycle - start_cycle < duration - 2 + 20 * delay) begin
        tick(1);
      end
      core_reset(4);
      wait_ready(200, "a core reset in the done crossing");
      tick(10);
      watch_run(cycle, 300, ran);
      if (ran) begin
        report_error("a run restarted after a core reset with the start bit held high");
      end
      check_status($sformatf("after a core reset %0d cycles from the end of a run", 20 * delay - 2), 1'b0);
    end
    bist_once("after the resets in the done crossing", duration);
    check_status("after the resets in the done crossing", 1'b1);
  endtask

  task automatic run_reset_broadcast();
    int target;
    int probe;
    int stage;
    int table_index;
    int row;
    logic [RW-1:0] old_vector;
    logic [RW-1:0] new_vector;
    cycle_limit = 40000;
    power_up();
    preload(4'b0011, 0);

    // a target and a lookup that tells its old and new contents apart
    target = -1;
    probe = -1;
    for (int index = target_count - 1; index >= 0 && target < 0; index--) begin
      for (int lookup = 0; lookup < main_cases; lookup++) begin
        if (affected[index][lookup] && lookup_file[lookup][255:248] != CFG_TYPE) begin
          target = index;
          probe = lookup;
          break;
        end
      end
    end
    stage = int'(target_file[target][143:140]);
    table_index = int'(target_file[target][137:136]);
    row = int'(target_file[target][135:128]);
    old_vector = expect_file[probe];
    new_vector = target_vector[target][probe];
    $display("reset_broadcast: stage %0d table %0d row %0d, lookup %0d gives %h before and %h after", stage,
             table_index, row, probe, old_vector, new_vector);

    for (int delay = 4; delay <= 24; delay += 4) begin
      bit new_contents;
      string seen;
      new_contents = (delay / 4) % 2 == 1;
      set_sources(0, POOL_MAIN);
      source_rate[7] = 100;
      source_pool[7] = POOL_MAIN;
      tick(50);
      write_row(stage, table_index, row,
                new_contents ? target_file[target][127:0] : (table_index == 0 ? exact_file[stage*ROWS + row]
                                                                              : {64'h0, range_file[stage*ROWS + row]}), 0);
      wait_packets_sent(100);
      tick(delay);
      core_reset(4);
      wait_ready(200, "a core reset during a broadcast");

      // which contents each slice holds
      seen = "";
      set_sources(0, POOL_MAIN);
      tick(20);
      drain(200);
      for (int slice = 0; slice < SLICES; slice++) begin
        int first;
        first = log_count[slice];
        source_rate[slice] = 100;
        source_pool[slice] = POOL_FIXED;
        source_case[slice] = probe;
        source_budget[slice] = 4;
        tick(40);
        drain(200);
        for (int index = first; index < log_count[slice]; index++) begin
          logic [RW-1:0] vector;
          vector = log_vector[slice][index % LOG];
          if (vector !== log_vector[slice][first % LOG]) begin
            report_error($sformatf("slice %0d changed its row without a write", slice));
          end
        end
        if (log_count[slice] == first) begin
          report_error($sformatf("no probe result on slice %0d", slice));
        end else if (log_vector[slice][first % LOG] === (new_contents ? new_vector : old_vector)) begin
          seen = {seen, " written"};
        end else begin
          seen = {seen, " previous"};
        end
      end
      $display("reset_broadcast: core reset %0d cycles after a write, slices 0 to 7 hold%s", delay, seen);

      // a rewrite makes every slice equal again
      write_row(stage, table_index, row, new_contents ? target_file[target][127:0]
                : (table_index == 0 ? exact_file[stage*ROWS + row] : {64'h0, range_file[stage*ROWS + row]}), 0);
      wait_settled();
      set_sources(100, POOL_FIXED);
      for (int slice = 0; slice < SLICES; slice++) begin
        source_case[slice] = probe;
        source_budget[slice] = 8;
      end
      tick(60);
      drain(200);
      set_sources(0, POOL_MAIN);
    end
  endtask

  // rows that the chosen lookups read with the first set of field selects and the case tables
  task automatic write_chosen();
    bit exact_written [STAGES][ROWS];
    bit range_written [STAGES][ROWS];
    logic [HEADER_BITS-1:0] header;
    logic [14:0] selects;
    logic [15:0] previous;
    logic [KEY_BITS-1:0] key;
    int exact_row;
    int range_row;
    int writes;
    writes = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      write_row(stage, 2, random_below(256), {113'h0, select_file[stage]}, 0);
      for (int row = 0; row < ROWS; row++) begin
        exact_written[stage][row] = 1'b0;
        range_written[stage][row] = 1'b0;
      end
    end
    foreach (chosen_case[index]) begin
      header = lookup_file[chosen_case[index]];
      previous = 16'h0000;
      for (int stage = 0; stage < STAGES; stage++) begin
        selects = select_file[stage];
        key = {field(header, selects[4:0]), field(header, selects[9:5]), previous};
        exact_row = int'(crc8(key));
        range_row = int'(field(header, selects[14:10]) >> 8);
        if (!exact_written[stage][exact_row]) begin
          write_row(stage, 0, exact_row, exact_file[stage*ROWS + exact_row], 0);
          exact_written[stage][exact_row] = 1'b1;
          writes++;
        end
        if (!range_written[stage][range_row]) begin
          write_row(stage, 1, range_row, {64'h0, range_file[stage*ROWS + range_row]}, 0);
          range_written[stage][range_row] = 1'b1;
          writes++;
        end
        previous = expect_file[chosen_case[index]][16*stage +: 16];
      end
    end
    wait_settled();
    if (trace_packets) begin
      $display("%0d rows of the chosen lookups written", writes);
    end
  endtask

  task automatic choose_cases();
    int count;
    count = 0;
    for (int index = 0; index < main_cases && count < CHOSEN; index++) begin
      if (lookup_file[index][255:248] != CFG_TYPE) begin
        chosen_case[count] = index;
        count++;
      end
    end
    if (count < CHOSEN) begin
      report_error($sformatf("only %0d lookup cases for the chosen pool", count));
    end
  endtask

  // BIST starts while one slice alone still has lookups in flight: those admitted before the hold must
  // complete against the old contents, and the run must pass
  task automatic run_bist_slices();
    real update_edge;
    int start_cycle;
    int planned_start;
    int held_cycle;
    int held_delivered;
    int held_unchecked;
    int in_flight;
    int last_offset;
    int final_taken;
    int length [SLICES + 1];
    string previous;
    bit ran;
    cycle_limit = 90000;
    power_up();
    choose_cases();

    // A first run with every slice empty, then one with each slice busy. Slice 7 goes first at full rate and
    // gives the last cycle, counted from the start, in which a beat is admitted ahead of the hold. The others
    // take their last beat in that cycle, moved by one for each slice, with a gap of three cycles before it,
    // so that nothing else stands in the cascade's last registers while it drains.
    previous = "";
    last_offset = NEVER;
    for (int round = 0; round <= SLICES; round++) begin
      int busy;
      busy = (round == 0) ? -1 : (round == 1) ? SLICES - 1 : round - 2;
      set_sources(0, POOL_MAIN);
      set_sinks(100);
      fork
        begin
          if (busy >= 0) begin
            write_chosen();
          end
        end
        begin
          if (round > 0) begin
            check_status($sformatf("after the run with %s", previous), 1'b1);
          end
          tap_instruction(IR_MBIST_CTRL);
        end
      join

      // one slice busy, the others empty
      if (busy >= 0) begin
        source_rate[busy] = 100;
        source_pool[busy] = POOL_CHOSEN;
      end
      tick(30);
      held_cycle = NEVER;
      held_delivered = 0;
      held_unchecked = unchecked;
      planned_start = NEVER;
      final_taken = NEVER;
      fork
        begin
          logic [127:0] unused;
          tap_dr(1, 128'h1, unused);
          update_edge = tap_edge - 20.0;
          start_cycle = cycle - int'(($realtime - update_edge) / period_ns);
        end
        begin
          int limit;
          limit = cycle + 400;
          while (busy >= 0 && key_ready[busy] !== 1'b0 && cycle < limit) begin
            tick(1);
          end
          if (busy >= 0) begin
            held_cycle = cycle;
            held_delivered = delivered[busy];
            held_unchecked = unchecked;
          end
        end
        begin
          int target;
          if (busy >= 0 && busy < SLICES - 1 && last_offset != NEVER) begin
            // the update of the start bit is at the fifth rising tck edge of the scan
            @(negedge tck);
            repeat (5) @(posedge tck);
            planned_start = cycle;
            target = planned_start + last_offset + busy;
            if (cycle >= target - 3) begin
              report_error($sformatf("bench: the last beat for slice %0d is due in cycle %0d, too soon", busy, target));
            end
            wait_cycle(target - 3);
            source_rate[busy] = 0;
            wait_cycle(target - 1);
            source_budget[busy] = 1;
            source_rate[busy] = 100;
            wait_cycle(target);
            source_rate[busy] = 0;
            if (taken[busy] == 0 || expect_cycle[busy][(expect_tail[busy] + DEPTH - 1) % DEPTH] != target) begin
              report_error($sformatf("slice %0d did not take its last beat in cycle %0d", busy, target));
            end
            final_taken = target;
          end
        end
      join
      if (planned_start != NEVER && planned_start != start_cycle) begin
        report_error($sformatf("bench: start bit updated in cycle %0d, planned for %0d", start_cycle, planned_start));
      end
      bist_active = 1'b1;
      wipe_release = NEVER;
      bist_wipe(start_cycle);

      // the start bit falls during the run, so the next round needs only its rise
      fork
        watch_run(start_cycle, 400, ran);
        begin
          real unused;
          write_start(1'b0, unused);
        end
      join
      if (!ran) begin
        report_error($sformatf("no BIST run followed the start with slice %0d busy", busy));
      end
      content_check_until = release_cycle + 8;
      wipe_release = release_cycle + 8;
      bist_active = 1'b0;
      length[busy + 1] = release_cycle - start_cycle;
      previous = (busy < 0) ? "every slice empty" : $sformatf("slice %0d busy", busy);

      // the last result out before the release belongs to the last beat admitted ahead of the hold
      if (busy == SLICES - 1) begin
        last_offset = delivered_taken[busy] - start_cycle - busy;
      end else if (busy >= 0 && delivered_taken[busy] != final_taken) begin
        report_error($sformatf("the last beat of slice %0d, taken in cycle %0d, was not admitted ahead of the hold as slice %0d's beat %0d cycles after the start was (last result before the release from cycle %0d)",
                               busy, final_taken, SLICES - 1, last_offset + SLICES - 1, delivered_taken[busy]));
      end
      tick(8);
      if (busy < 0) begin
        $display("bist_slices: every slice empty, release %0d cycles after the start", length[0]);
        continue;
      end
      in_flight = delivered[busy] - held_delivered;
      source_rate[busy] = 0;
      $display("bist_slices: slice %0d busy, last beat admitted %0d, hold seen %0d and release %0d cycles after the start, %0d results out after the hold",
               busy, last_offset + busy, held_cycle - start_cycle, length[busy + 1], in_flight);
      if (in_flight == 0) begin
        report_error($sformatf("no lookup of slice %0d was in flight when it saw the hold", busy));
      end
      if (unchecked != held_unchecked) begin
        report_error($sformatf("%0d results of slice %0d admitted before the hold were not checked",
                               unchecked - held_unchecked, busy));
      end
      drain(500);
      content_check_until = NEVER;
    end
    check_status($sformatf("after the run with %s", previous), 1'b1);

    // The hold and the start reach slice k through k + 1 registers and its idle returns through k + 1, so an
    // empty slice 7 reports to the scheduler 2 x SLICES cycles after the hold. A busy slice k keeps the lookup
    // that it admitted just before it saw the hold in the cascade for 3 x STAGES cycles, so its idle arrives
    // 2 x (k + 1) + 3 x STAGES cycles after the hold at the earliest, and the run cannot start sooner.
    for (int slice = 0; slice < SLICES; slice++) begin
      int delay;
      delay = 2 * (slice + 1) + 3 * STAGES - 2 * SLICES;
      if (length[slice + 1] - length[0] < delay) begin
        report_error($sformatf("the run with slice %0d busy released key_ready %0d cycles after the start, %0d after the run with every slice empty, expected at least %0d",
                               slice, length[slice + 1], length[slice + 1] - length[0], delay));
      end
    end

    // The slices are alike and each admitted its last beat at the same point of its hold, so that beat delays
    // every slice's idle by the same number of cycles. The run with slice 7 busy gives that number, and the run
    // with slice k busy must start exactly max(0, 2 x (k + 1) + extra - 2 x SLICES) cycles after the run with
    // every slice empty.
    begin
      int extra;
      int expected;
      extra = length[SLICES] - length[0];
      for (int slice = 0; slice < SLICES; slice++) begin
        expected = 2 * (slice + 1) + extra - 2 * SLICES;
        expected = (expected > 0) ? expected : 0;
        if (length[slice + 1] - length[0] != expected) begin
          report_error($sformatf("the run with slice %0d busy started %0d cycles after the run with every slice empty, expected %0d as slice %0d gives %0d",
                                 slice, length[slice + 1] - length[0], expected, SLICES - 1, extra));
        end
      end
    end
  endtask

  // MBIST_STATUS with planted faults shows exactly their map, whatever the state of done
  task automatic check_fault_status(input string when, input bit want_done);
    logic done;
    logic [MAP_BITS-1:0] map;
    read_status(done, map);
    if (done !== want_done) begin
      report_error($sformatf("MBIST_STATUS done %b %s, expected %b", done, when, want_done));
    end
    if (map !== expect_map) begin
      report_error($sformatf("MBIST_STATUS map %h %s, expected %h", map, when, expect_map));
    end
  endtask

  // from Run-Test/Idle with MBIST_CTRL selected: write the start bit high and go on to Capture-DR of
  // MBIST_STATUS without pausing, about 11 tck cycles after the update
  task automatic start_then_status(output real update_edge, output logic [127:0] data_out);
    logic unused;
    logic [3:0] captured;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    update_edge = tap_edge;

    // Select-DR, Select-IR, Capture-IR and the instruction
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, IR_MBIST_STATUS[bit_index], captured[bit_index]);
    end
    if (captured !== 4'b0001) begin
      report_error($sformatf("instruction register captured %b, expected 0001", captured));
    end

    // Update-IR, Select-DR, Capture-DR and the status
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < STATUS_BITS; bit_index++) begin
      tap_step(bit_index == STATUS_BITS - 1, 1'b0, data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic run_bist_fault();
    logic [127:0] value;
    real update_edge;
    int start_cycle;
    int cycles;
    int shown_done;
    bit ran;
    real offsets [8];
    offsets = '{-90.0, -70.0, -50.0, -30.0, -15.0, -5.5, -0.5, 5.5};
    cycle_limit = 120000;
    if (expect_map == '0) begin
      report_error("no fault planted: the run needs +fault_macro");
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("bist_fault: slice %0d expects fail bits %b", slice, expect_map[slice*MACROS +: MACROS]);
    end
    power_up();

    // nothing to show before the first run, then exactly the planted faults
    begin
      logic done;
      logic [MAP_BITS-1:0] map;
      read_status(done, map);
      if (done !== 1'b0 || map !== '0) begin
        report_error($sformatf("MBIST_STATUS done %b map %h before any run, expected 0 and 0", done, map));
      end
    end
    bist_once("with planted faults", cycles);
    check_fault_status("after a run with planted faults", 1'b1);

    // a TAP reset clears the TAP's copy, which is taken again from the core
    tap_reset_pin();
    tap_step(1'b0, 1'b0, value[0]);
    check_fault_status("after a TAP reset", 1'b1);

    // a capture early in the next run, while the slices have cleared their fail bits, shows the last map
    write_start(1'b0, update_edge);
    fork
      start_then_status(update_edge, value);
      wait_hold(cycle, 400, ran);
    join
    start_cycle = cycle - int'(($realtime - update_edge) / period_ns);
    $display("bist_fault: capture %0d core cycles after the start bit's update: done %b map %h",
             int'((tap_edge - 20.0 * (STATUS_BITS + 2) - update_edge) / period_ns), value[0], value[MAP_BITS:1]);
    if (value[0] !== 1'b0 || value[MAP_BITS:1] !== expect_map) begin
      report_error($sformatf("MBIST_STATUS done %b map %h early in a run, expected 0 and %h", value[0],
                             value[MAP_BITS:1], expect_map));
    end
    if (!ran) begin
      report_error("no BIST run followed the start");
    end else begin
      wait_release(start_cycle);
    end
    check_fault_status("after the second run", 1'b1);

    // a core reset near the capture never shows done with a map cleared by the reset
    shown_done = 0;
    foreach (offsets[index]) begin
      real offset;
      int pause;
      offset = offsets[index];
      pause = (offset < -60.0) ? int'((-60.0 - offset) / 20.0) + 1 : 0;
      bist_once("before a capture", cycles);
      tap_instruction(IR_MBIST_STATUS);
      @(posedge tck);
      fork
        begin
          #(60.0 + 20.0 * pause + offset);
          core_reset(4);
        end
        begin
          repeat (pause) @(posedge tck);
          tap_dr(STATUS_BITS, '0, value);
        end
      join
      if (value[0] === 1'b1) begin
        shown_done++;
      end
      if (value[0] !== 1'b1 && value[0] !== 1'b0) begin
        report_error($sformatf("capture with a core reset %0.1f ns from Capture-DR shows done %b", offset, value[0]));
      end
      if (value[MAP_BITS:1] !== expect_map) begin
        report_error($sformatf("capture with a core reset %0.1f ns from Capture-DR shows done %b with map %h, expected %h",
                               offset, value[0], value[MAP_BITS:1], expect_map));
      end
      wait_ready(200, "a core reset near a capture");
      $display("bist_fault: core reset %0.1f ns from Capture-DR: done %b map %h", offset, value[0], value[MAP_BITS:1]);
    end
    $display("bist_fault: %0d of %0d captures showed done", shown_done, $size(offsets));
    check_fault_status("after the core resets", 1'b0);
  endtask

  // cases and the bench's own model against the reference model
  task automatic load_cases();
    int index;
    $readmemh("tests/cases/meta.hex", meta_file);
    $readmemh("tests/cases/selects.hex", select_file);
    $readmemh("tests/cases/exact.hex", exact_file);
    $readmemh("tests/cases/range.hex", range_file);
    $readmemh("tests/cases/used.hex", used_file);
    $readmemh("tests/cases/lookups.hex", lookup_file);
    $readmemh("tests/cases/expect.hex", expect_file);
    $readmemh("tests/cases/expect_targets.hex", expect_targets_file);
    $readmemh("tests/cases/targets.hex", target_file);
    $readmemh("tests/cases/script.hex", script_file);
    $readmemh("tests/cases/script_gap.hex", gap_file);
    $readmemh("tests/cases/readback.hex", readback_file);
    if (meta_file[0] !== 32'(STAGES) || meta_file[1] !== 32'(RW)) begin
      report_error($sformatf("cases were made for %0d stages and %0d result bits, the design has %0d and %0d",
                             meta_file[0], meta_file[1], STAGES, RW));
      finish_run();
    end
    main_cases = int'(meta_file[2]);
    config_cases = int'(meta_file[3]);
    target_count = int'(meta_file[4]);
    script_length = int'(meta_file[5]);
    readback_length = int'(meta_file[6]);

    load_history(0, 1'b0, -1);
    for (index = 0; index < main_cases; index++) begin
      evaluate(lookup_file[index], 0, 0, 0);
      if (path_wild || path_count != 1 || path_vector[0] !== expect_file[index]) begin
        report_error($sformatf("bench and model disagree on lookup %0d: %h against %h", index, path_vector[0],
                               expect_file[index]));
      end
    end
    load_history(1, 1'b0, -1);
    for (index = main_cases; index < main_cases + config_cases; index++) begin
      evaluate(lookup_file[index], 0, 0, 0);
      if (path_wild || path_count != 1 || path_vector[0] !== expect_file[index]) begin
        report_error($sformatf("bench and model disagree on lookup %0d: %h against %h", index, path_vector[0],
                               expect_file[index]));
      end
    end
    load_history(0, 1'b1, -1);
    for (index = 0; index < main_cases; index++) begin
      evaluate(lookup_file[index], 0, 0, 0);
      if (path_wild || path_count != 1 || path_vector[0] !== expect_targets_file[index]) begin
        report_error($sformatf("bench and model disagree on lookup %0d with rewrites: %h against %h", index,
                               path_vector[0], expect_targets_file[index]));
      end
      affected_any[index] = (expect_targets_file[index] !== expect_file[index]);
    end
    for (int target = 0; target < target_count; target++) begin
      load_history(0, 1'b0, target);
      for (index = 0; index < main_cases; index++) begin
        evaluate(lookup_file[index], 0, 0, 0);
        target_vector[target][index] = path_vector[0];
        affected[target][index] = (path_vector[0] !== expect_file[index]);
      end
    end
    clear_history();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_packets = $test$plusargs("trace_packets");
    if ($value$plusargs("fault_macro=%s", fault_list)) begin
      expect_map = planted_map(fault_list);
    end
    if ($value$plusargs("expect_fail=%d", expect_fail_bit)) begin
      expect_map = MAP_BITS'(1) << expect_fail_bit;
    end
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int slice = 0; slice < SLICES; slice++) begin
      allowed_lookups[slice] = 0;
      offer_active[slice] = 1'b0;
      key_take[slice] = 1'b0;
      res_take[slice] = 1'b0;
      next_tag[slice] = '0;
      expect_head[slice] = 0;
      expect_tail[slice] = 0;
      taken[slice] = 0;
      delivered[slice] = 0;
      delivered_taken[slice] = NEVER;
      window_delivered[slice] = 0;
      log_count[slice] = 0;
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      allowed_table_writes[macro] = 0;
      allowed_table_reads[macro] = 0;
    end
    set_sources(0, POOL_MAIN);
    set_sinks(100);
    load_cases();
    $display("run %s: %0d stages, %0d + %0d lookup cases, %0d rewrites, expected fail map %h", test_name, STAGES,
             main_cases, config_cases, target_count, expect_map);
    clear_history();
    case (test_name)
      "workload": run_workload();
      "config": run_config();
      "backpressure": run_backpressure();
      "r1_burst": run_r1_burst();
      "bist": run_bist();
      "r2_bist_traffic": run_r2_bist_traffic();
      "r4_reset": run_r4_reset();
      "resets": run_resets();
      "readback_starve": run_readback_starve();
      "reset_broadcast": run_reset_broadcast();
      "bist_slices": run_bist_slices();
      "bist_fault": run_bist_fault();
      default: report_error($sformatf("no run named %s", test_name));
    endcase
    access_final();
    summary();
    $display("run %s: %0d cycles", test_name, cycle);
    finish_run();
  end

endmodule

module fle_window_probe_tb;

  import fle_pkg::*;

  localparam int PACKETS = 16384;
  localparam int RUNS = 512;
  localparam int QUEUE = 64;
  localparam int LOOKUP_TAGS = 1 << (TAG_BITS - 1);
  localparam int UNSEEN = -1;
  localparam int FAR = 32'h3fff_ffff;
  localparam int SELECT_BITS = 3 * OFFSET_BITS;
  localparam int MESSAGES = 20;
  localparam real PERIOD_NS = 1.0;
  localparam real TCK_NS = 20.0;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0010;

  // drain limits and gap
  localparam int DRAIN_LIMIT = 4000;
  localparam int BIST_LIMIT = 12000;
  localparam int GAP = 400;

  // clk cycles from the start of a data scan to the start bit's update
  localparam int TAP_UPDATE = 110;

  // packets of a reset scenario, and clk cycles allowed for leaving reset
  localparam int NAMED = 16;
  localparam int RESET_LIMIT = 100;

  localparam int KIND_IDLE = 0;
  localparam int KIND_SINGLE = 1;
  localparam int KIND_BURST = 2;
  localparam int KIND_READS = 3;
  localparam int KIND_RANDOM = 4;
  localparam int KIND_BIST = 5;
  localparam int KIND_LEAD = 6;
  localparam int KIND_BACKUP = 7;
  localparam int KIND_RESET = 8;
  localparam int KINDS = 9;

  // Mixed runs rotate through idle to lead only. A reset kind in the rotation would move
  // every later scenario of a seed to another kind and change the runs already measured.
  localparam int ROTATION = KIND_LEAD + 1;

  localparam int MIX_RANDOM = 0;
  localparam int MIX_LAST_STAGE = 1;
  localparam int MIX_ALTERNATE = 2;
  localparam int MIX_ONE_TABLE = 3;
  localparam int MIX_READ_LEAD = 4;
  localparam int MIXES = 5;

  function automatic string kind_name(input int kind);
    case (kind)
      KIND_IDLE: return "idle";
      KIND_SINGLE: return "single";
      KIND_BURST: return "burst";
      KIND_READS: return "reads";
      KIND_RANDOM: return "random";
      KIND_BIST: return "bist";
      KIND_LEAD: return "lead";
      KIND_RESET: return "reset";
      default: return "backup";
    endcase
  endfunction

  // ports
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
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

  // clocks, tck edges away from clk edges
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

  // rising edges of clk since time zero; events are named by the edge that samples them
  int cycle = 0;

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

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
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

  function automatic void reseed(input int value);
    random_state = (64'(value) + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
    repeat (8) begin
      void'(random64());
    end
  endfunction

  // probes inside the block
  wire                                        command_valid_pin;
  wire [TAG_BITS-1:0]                         command_tag_pin;
  wire [1:0]                                  entry_valid_pin;
  wire [SLICES-1:0][1:0]                      credit_pin;
  wire                                        scheduler_hold_pin;
  wire                                        slice_hold_pin;
  wire [SLICES-1:0]                           slot_pin;
  wire [SLICES-1:0]                           drop_pin;
  wire [SLICES-1:0][TAG_BITS-1:0]             head_tag_pin;
  wire [SLICES-1:0][1:0]                      head_table_pin;
  wire [SLICES-1:0][STAGE_BITS-1:0]           head_stage_pin;
  wire [SLICES-1:0][1:0]                      queue_count_pin;
  wire [SLICES-1:0]                           admit_pin;
  wire [SLICES-1:0][TAG_BITS-1:0]             admit_tag_pin;
  wire [SLICES-1:0]                           select_write_pin;
  wire [SLICES-1:0][STAGE_BITS-1:0]           select_stage_pin;
  wire [SLICES-1:0][SELECT_BITS-1:0]          select_data_pin;
  wire [SLICES-1:0][STAGES-1:0]               lookup_pin;
  wire [SLICES-1:0][STAGES-1:0][TAG_BITS-1:0] lookup_tag_pin;
  wire [SLICES-1:0][STAGES-1:0]               bist_pin;
  wire [SLICES-1:0][STAGES-1:0]               exact_enable_pin;
  wire [SLICES-1:0][STAGES-1:0]               exact_write_pin;
  wire [SLICES-1:0][STAGES-1:0][ROW_BITS-1:0] exact_address_pin;
  wire [SLICES-1:0][STAGES-1:0][127:0]        exact_data_pin;
  wire [SLICES-1:0][STAGES-1:0]               range_enable_pin;
  wire [SLICES-1:0][STAGES-1:0]               range_write_pin;
  wire [SLICES-1:0][STAGES-1:0][ROW_BITS-1:0] range_address_pin;
  wire [SLICES-1:0][STAGES-1:0][63:0]         range_data_pin;

  // one row of every macro model, and the field-select registers
  logic [ROW_BITS-1:0]                        peek_row = '0;
  wire [SLICES-1:0][STAGES-1:0][127:0]        exact_row_pin;
  wire [SLICES-1:0][STAGES-1:0][63:0]         range_row_pin;
  wire [SLICES-1:0][STAGES-1:0][SELECT_BITS-1:0] select_pin;

  assign command_valid_pin = dut.u_cfg_decoder.command_valid;
  assign command_tag_pin = dut.u_cfg_decoder.command_tag;
  assign entry_valid_pin = dut.u_cfg_decoder.entry_valid;
  assign scheduler_hold_pin = dut.u_bist_scheduler.hold;
  assign slice_hold_pin = dut.bist_hold[1];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_probe
    assign credit_pin[k] = dut.u_cfg_decoder.credit[k];
    assign slot_pin[k] = dut.g_slice[k].u_slice.u_command.issue;
    assign drop_pin[k] = dut.g_slice[k].u_slice.u_command.head_drop;
    assign head_tag_pin[k] = dut.g_slice[k].u_slice.u_command.head_tag;
    assign head_table_pin[k] = dut.g_slice[k].u_slice.u_command.head_table;
    assign head_stage_pin[k] = dut.g_slice[k].u_slice.u_command.head_stage;
    assign queue_count_pin[k] = dut.g_slice[k].u_slice.u_command.count;
    assign admit_pin[k] = dut.g_slice[k].u_slice.u_select.admit;
    assign admit_tag_pin[k] = dut.g_slice[k].u_slice.u_select.tag;
    assign select_write_pin[k] = dut.g_slice[k].u_slice.u_select.select_write;
    assign select_stage_pin[k] = dut.g_slice[k].u_slice.u_select.select_stage;
    assign select_data_pin[k] = dut.g_slice[k].u_slice.u_select.select_data;
    assign select_pin[k] = dut.g_slice[k].u_slice.u_select.field_selects;

    for (genvar s = 0; s < STAGES; s++) begin : g_stage_probe
      assign lookup_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.in_valid;
      assign lookup_tag_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.in_tag;
      assign bist_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.bist_select;
      assign exact_enable_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_exact.enable;
      assign exact_write_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_exact.write;
      assign exact_address_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_exact.address;
      assign exact_data_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_exact.write_data;
      assign range_enable_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_range.enable;
      assign range_write_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_range.write;
      assign range_address_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_range.address;
      assign range_data_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_range.write_data;
      assign exact_row_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_exact.u_macro.memory[peek_row];
      assign range_row_pin[k][s] = dut.g_slice[k].u_slice.g_stage[s].u_stage.u_range.u_macro.memory[peek_row];
    end
  end

  // packet records
  logic [HEADER_BITS-1:0] packet_header [PACKETS];
  int packet_scenario [PACKETS];
  int packet_taken [PACKETS];
  bit packet_idle [PACKETS];
  int packet_issued [PACKETS];
  int packet_slot [PACKETS][SLICES];
  bit packet_drop [PACKETS][SLICES];
  int packet_write [PACKETS][SLICES];
  int packet_readback [PACKETS];
  int packet_count = 0;

  function automatic bit packet_legal(input int index);
    logic [HEADER_BITS-1:0] header;
    header = packet_header[index];
    return !header[247] && header[245:244] != 2'd3 && int'(header[243:240]) < STAGES;
  endfunction

  function automatic bit packet_read(input int index);
    return packet_legal(index) && packet_header[index][246];
  endfunction

  function automatic bit packet_complete(input int index);
    if (packet_taken[index] == UNSEEN) begin
      return 1'b0;
    end
    if (!packet_legal(index)) begin
      return 1'b1;
    end
    for (int k = 0; k < SLICES; k++) begin
      if (packet_slot[index][k] == UNSEEN) begin
        return 1'b0;
      end
      if (!packet_read(index) && packet_write[index][k] == UNSEEN) begin
        return 1'b0;
      end
    end
    return !packet_read(index) || packet_readback[index] != UNSEEN;
  endfunction

  // BIST runs
  int run_count = 0;
  int run_scenario [RUNS];
  int run_update [RUNS];
  int run_hold [RUNS];
  int run_hold_end [RUNS];
  int run_slice_release [RUNS];
  int run_release [RUNS];
  bit hold_seen = 1'b0;
  bit slice_hold_seen = 1'b0;
  bit release_wanted = 1'b0;
  bit slice_release_wanted = 1'b0;

  // core resets
  int reset_edge = UNSEEN;
  int reset_release = UNSEEN;
  bit reset_low = 1'b0;
  int reset_of [int];

  // lookup distances, the key select edge at index STAGES
  int lookup_taken [SLICES][LOOKUP_TAGS];
  int distance_min [SLICES][STAGES+1];
  int distance_max [SLICES][STAGES+1];
  longint distance_count [SLICES][STAGES+1];

  function automatic void note_distance(input int k, input int target, input logic [TAG_BITS-1:0] tag);
    int distance;
    if (tag[TAG_BITS-1] !== 1'b0 || lookup_taken[k][tag[TAG_BITS-2:0]] == UNSEEN) begin
      return;
    end
    distance = cycle - lookup_taken[k][tag[TAG_BITS-2:0]];
    distance_count[k][target]++;
    if (distance < distance_min[k][target]) begin
      distance_min[k][target] = distance;
    end
    if (distance > distance_max[k][target]) begin
      distance_max[k][target] = distance;
    end
  endfunction

  // probe faults
  int mismatches = 0;
  int strays = 0;

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= MESSAGES) begin
      $display("probe mismatch cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void stray(input string message);
    strays++;
    if (strays <= MESSAGES) begin
      $display("probe stray cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int packet_of(input logic [TAG_BITS-1:0] tag);
    int index;
    if (tag[TAG_BITS-1] !== 1'b1 || $isunknown(tag)) begin
      return UNSEEN;
    end
    index = int'(tag[TAG_BITS-2:0]);
    return (index < packet_count) ? index : UNSEEN;
  endfunction

  // writes, checked against their packet
  int pending_packet [SLICES][STAGES];

  function automatic void note_write(input int index, input int k, input int s, input logic [1:0] table_index,
                                     input logic [ROW_BITS-1:0] row, input logic [127:0] data);
    logic [HEADER_BITS-1:0] header;
    if (index == UNSEEN) begin
      stray($sformatf("slice %0d stage %0d table %0d write with no packet", k, s, table_index));
      return;
    end
    header = packet_header[index];
    if (header[245:244] != table_index || int'(header[243:240]) != s || header[246]) begin
      mismatch($sformatf("slice %0d stage %0d table %0d write from packet %0d (table %0d stage %0d)", k, s,
                         table_index, index, header[245:244], header[243:240]));
    end
    if (table_index != TABLE_SELECT && header[239:232] != row) begin
      mismatch($sformatf("slice %0d stage %0d write to row %0d, packet %0d names %0d", k, s, row, index,
                         header[239:232]));
    end
    if ((table_index == TABLE_EXACT && data !== header[127:0])
        || (table_index == TABLE_RANGE && data[63:0] !== header[63:0])
        || (table_index == TABLE_SELECT && data[SELECT_BITS-1:0] !== header[SELECT_BITS-1:0])) begin
      mismatch($sformatf("slice %0d stage %0d write data of packet %0d differs", k, s, index));
    end
    if (packet_write[index][k] != UNSEEN) begin
      mismatch($sformatf("packet %0d written twice in slice %0d", index, k));
    end
    packet_write[index][k] = cycle;
  endfunction

  // traffic
  int source_rate [SLICES];
  int sink_rate [SLICES];
  int sink_low_from [SLICES];
  int sink_low_until [SLICES];
  bit fill_policy = 1'b0;
  bit offer_active [SLICES];
  bit offer_packet [SLICES];
  int offer_index [SLICES];
  logic [HEADER_BITS-1:0] offer_header [SLICES];
  logic [TAG_BITS-1:0] offer_tag [SLICES];
  logic [TAG_BITS-2:0] next_tag [SLICES];
  int queue_index [QUEUE];
  int queue_not_before [QUEUE];
  int queue_head = 0;
  int queue_tail = 0;

  function automatic logic [HEADER_BITS-1:0] lookup_header(input int k);
    logic [HEADER_BITS-1:0] header;
    for (int word = 0; word < HEADER_BITS / 64; word++) begin
      header[64*word +: 64] = random64();
    end
    if (k == 0 && header[HEADER_BITS-1 -: 8] == CFG_TYPE) begin
      header[HEADER_BITS-1 -: 8] = 8'h00;
    end
    return header;
  endfunction

  // drive at the falling edge
  always @(negedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      bit low;
      low = (cycle >= sink_low_from[k]) && (cycle < sink_low_until[k]);
      res_ready[k] = !low && chance(sink_rate[k]);
      if (!offer_active[k]) begin
        if (k == 0 && queue_head != queue_tail && cycle >= queue_not_before[queue_head]
            && (!fill_policy || key_ready[0] === 1'b1)) begin
          offer_active[k] = 1'b1;
          offer_packet[k] = 1'b1;
          offer_index[k] = queue_index[queue_head];
          offer_header[k] = packet_header[queue_index[queue_head]];
          offer_tag[k] = {1'b1, 15'(queue_index[queue_head])};
          queue_head = (queue_head + 1) % QUEUE;
        end else if (chance(source_rate[k])) begin
          offer_active[k] = 1'b1;
          offer_packet[k] = 1'b0;
          offer_header[k] = lookup_header(k);
          offer_tag[k] = {1'b0, next_tag[k]};
          next_tag[k]++;
        end
      end
      if (offer_active[k]) begin
        key_header[k*HEADER_BITS +: HEADER_BITS] = offer_header[k];
        key_tag[k*TAG_BITS +: TAG_BITS] = offer_tag[k];
      end
      key_valid[k] = offer_active[k];
    end
  end

  // observe every rising edge
  always @(posedge clk) begin
    int index;
    bit credits_home;
    cycle = cycle + 1;

    // core reset, named by the first edge that sees rst_n low
    if (rst_n !== 1'b1 && !reset_low) begin
      reset_edge = cycle;
    end
    if (rst_n === 1'b1 && reset_low) begin
      reset_release = cycle;
    end
    reset_low = rst_n !== 1'b1;

    // port transfers
    for (int k = 0; k < SLICES; k++) begin
      if (key_valid[k] && key_ready[k] === 1'b1) begin
        if (offer_packet[k]) begin
          index = offer_index[k];
          credits_home = 1'b1;
          for (int j = 0; j < SLICES; j++) begin
            credits_home = credits_home && credit_pin[j] == 2'd2;
          end
          packet_taken[index] = cycle;
          packet_idle[index] = entry_valid_pin == 2'b00 && !command_valid_pin && credits_home;
        end else begin
          lookup_taken[k][offer_tag[k][TAG_BITS-2:0]] = cycle;
        end
        offer_active[k] = 1'b0;
      end
    end
    if (res_valid[0] === 1'b1 && res_ready[0] && res_tag[TAG_BITS-1] === 1'b1) begin
      index = packet_of(res_tag[TAG_BITS-1:0]);
      if (index == UNSEEN || !packet_read(index)) begin
        stray($sformatf("read-back tag %h matches no read", res_tag[TAG_BITS-1:0]));
      end else begin
        packet_readback[index] = cycle;
      end
    end

    // decoder issue, one edge before the command register shows it
    if (command_valid_pin === 1'b1) begin
      index = packet_of(command_tag_pin);
      if (index == UNSEEN) begin
        stray($sformatf("command tag %h matches no packet", command_tag_pin));
      end else begin
        packet_issued[index] = cycle - 1;
      end
    end

    // slots, drops and writes of each slice
    for (int k = 0; k < SLICES; k++) begin
      if (slot_pin[k] === 1'b1 || drop_pin[k] === 1'b1) begin
        index = packet_of(head_tag_pin[k]);
        if (index == UNSEEN) begin
          stray($sformatf("slice %0d slot for tag %h", k, head_tag_pin[k]));
        end else begin
          packet_slot[index][k] = cycle;
          packet_drop[index][k] = drop_pin[k] === 1'b1;
          if (slot_pin[k] === 1'b1 && head_table_pin[k] != TABLE_SELECT) begin
            pending_packet[k][head_stage_pin[k]] = index;
          end
        end
      end
      if (select_write_pin[k] === 1'b1) begin
        note_write(packet_of(head_tag_pin[k]), k, int'(select_stage_pin[k]), TABLE_SELECT, '0,
                   128'(select_data_pin[k]));
      end
      if (admit_pin[k] === 1'b1) begin
        note_distance(k, STAGES, admit_tag_pin[k]);
      end
      for (int s = 0; s < STAGES; s++) begin
        if (bist_pin[k][s] !== 1'b1) begin
          if (exact_enable_pin[k][s] === 1'b1 && exact_write_pin[k][s] === 1'b1) begin
            note_write(pending_packet[k][s], k, s, TABLE_EXACT, exact_address_pin[k][s], exact_data_pin[k][s]);
          end
          if (range_enable_pin[k][s] === 1'b1 && range_write_pin[k][s] === 1'b1) begin
            note_write(pending_packet[k][s], k, s, TABLE_RANGE, range_address_pin[k][s],
                       128'(range_data_pin[k][s]));
          end
          if (lookup_pin[k][s] === 1'b1) begin
            note_distance(k, s, lookup_tag_pin[k][s]);
          end
        end
      end
    end

    // BIST hold and its release at key_ready[0]
    if (scheduler_hold_pin === 1'b1 && !hold_seen && run_count < RUNS) begin
      run_hold[run_count] = cycle;
      run_hold_end[run_count] = UNSEEN;
      run_scenario[run_count] = UNSEEN;
      run_update[run_count] = UNSEEN;
      run_slice_release[run_count] = UNSEEN;
      run_release[run_count] = UNSEEN;
      run_count++;
    end
    if (scheduler_hold_pin !== 1'b1 && hold_seen && run_count > 0) begin
      run_hold_end[run_count-1] = cycle;
      release_wanted = 1'b1;
    end
    if (slice_hold_pin !== 1'b1 && slice_hold_seen && run_count > 0) begin
      run_slice_release[run_count-1] = cycle;
    end
    if (release_wanted && key_ready[0] === 1'b1) begin
      run_release[run_count-1] = cycle;
      release_wanted = 1'b0;
    end
    hold_seen = scheduler_hold_pin === 1'b1;
    slice_hold_seen = slice_hold_pin === 1'b1;
  end

  task automatic tick(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // packets
  function automatic int add_packet(input logic [1:0] operation, input logic [1:0] table_index, input int stage,
                                    input int scenario);
    logic [HEADER_BITS-1:0] header;
    int index;
    if (packet_count >= PACKETS) begin
      $error("more than %0d packets in one run", PACKETS);
      return UNSEEN;
    end
    for (int word = 0; word < HEADER_BITS / 64; word++) begin
      header[64*word +: 64] = random64();
    end
    header[255:248] = CFG_TYPE;
    header[247:246] = operation;
    header[245:244] = table_index;
    header[243:240] = 4'(stage);
    index = packet_count;
    packet_count++;
    packet_header[index] = header;
    packet_scenario[index] = scenario;
    packet_taken[index] = UNSEEN;
    packet_idle[index] = 1'b0;
    packet_issued[index] = UNSEEN;
    packet_readback[index] = UNSEEN;
    for (int k = 0; k < SLICES; k++) begin
      packet_slot[index][k] = UNSEEN;
      packet_drop[index][k] = 1'b0;
      packet_write[index][k] = UNSEEN;
    end
    return index;
  endfunction

  function automatic void queue_packet(input int index, input int not_before);
    if ((queue_tail + 1) % QUEUE == queue_head) begin
      $error("packet queue of the bench overflows");
      return;
    end
    queue_index[queue_tail] = index;
    queue_not_before[queue_tail] = not_before;
    queue_tail = (queue_tail + 1) % QUEUE;
  endfunction

  // one packet of a burst
  function automatic int random_packet(input int scenario, input int mix, input int position, input int reads,
                                       input int selects, input int reserved, input logic [1:0] fixed_table);
    logic [1:0] operation;
    logic [1:0] table_index;
    int stage;
    operation = chance(reads) ? 2'd1 : 2'd0;
    table_index = chance(selects) ? TABLE_SELECT : (chance(50) ? TABLE_RANGE : TABLE_EXACT);
    stage = random_below(STAGES);
    case (mix)
      MIX_LAST_STAGE: begin
        stage = chance(80) ? STAGES - 1 : stage;
      end
      MIX_ALTERNATE: begin
        stage = (position % 2 == 0) ? 0 : STAGES - 1;
      end
      MIX_ONE_TABLE: begin
        table_index = fixed_table;
      end
      MIX_READ_LEAD: begin
        operation = (position == 0 || chance(reads / 4)) ? 2'd1 : 2'd0;
        stage = (operation == 2'd0 || chance(50)) ? STAGES - 1 : stage;
        table_index = (table_index == TABLE_SELECT && operation == 2'd0) ? TABLE_EXACT : table_index;
      end
      default: begin
      end
    endcase
    if (chance(reserved)) begin
      case (random_below(3))
        0: operation = 2'd2 + 2'(random_below(2));
        1: table_index = 2'd3;
        default: stage = STAGES + random_below(16 - STAGES);
      endcase
    end
    return add_packet(operation, table_index, stage, scenario);
  endfunction

  function automatic void set_traffic(input int source, input int sink);
    for (int k = 0; k < SLICES; k++) begin
      source_rate[k] = source;
      sink_rate[k] = sink;
      sink_low_from[k] = 0;
      sink_low_until[k] = 0;
    end
  endfunction

  function automatic bit decoder_quiet();
    if (entry_valid_pin != 2'b00 || command_valid_pin !== 1'b0 || scheduler_hold_pin !== 1'b0) begin
      return 1'b0;
    end
    for (int k = 0; k < SLICES; k++) begin
      if (credit_pin[k] != 2'd2 || queue_count_pin[k] != 2'd0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit scenario_complete(input int scenario);
    if (queue_head != queue_tail || (offer_active[0] && offer_packet[0])) begin
      return 1'b0;
    end
    for (int index = 0; index < packet_count; index++) begin
      if (packet_scenario[index] == scenario && !packet_complete(index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // traffic runs on until every packet of the scenario has shown its events, so that the last
  // commands still meet full-rate lookups; only then do the sources stop
  task automatic drain(input int scenario, input int limit);
    int start;
    start = cycle;
    while (!scenario_complete(scenario) && cycle - start < limit) begin
      tick(1);
    end
    if (!scenario_complete(scenario)) begin
      $display("scenario %0d incomplete after %0d cycles of traffic", scenario, limit);
    end
    set_traffic(0, 100);
    start = cycle;
    while (!(scenario_complete(scenario) && decoder_quiet()) && cycle - start < limit) begin
      tick(1);
    end
    if (!scenario_complete(scenario)) begin
      $display("scenario %0d incomplete after %0d quiet cycles", scenario, limit);
    end
    $display("scenario %0d end %0d", scenario, cycle);
    tick(GAP);
  endtask

  // TAP steps
  task automatic tap_step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int position = 0; position < 4; position++) begin
      tap_step(position == 3, code[position]);
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // the start bit updates on the falling edge of tck in Update-DR
  task automatic tap_start(input logic value, output int update_cycle);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, value);
    tap_step(1'b1, 1'b0);
    @(negedge tck);
    update_cycle = cycle;
    tms = 1'b0;
    @(posedge tck);
  endtask

  // reset scenarios
  bit named_target [int];
  string named_before [NAMED];
  string named_after [NAMED];

  function automatic int target_key(input int index);
    logic [HEADER_BITS-1:0] header;
    header = packet_header[index];
    return (int'(header[245:244]) * STAGES + int'(header[243:240])) * 256
           + ((header[245:244] == TABLE_SELECT) ? 0 : int'(header[239:232]));
  endfunction

  // Every packet of a reset scenario names its own row or select stage, so that a slice's
  // contents after the reset tell which packets reached it.
  function automatic int distinct_packet(input int scenario, input int mix, input int position, input int reads,
                                         input logic [1:0] fixed_table);
    int index;
    index = random_packet(scenario, mix, position, reads, 25, 0, fixed_table);
    if (index == UNSEEN) begin
      return UNSEEN;
    end
    if (packet_header[index][245:244] == TABLE_SELECT && named_target.exists(target_key(index))) begin
      packet_header[index][245:244] = chance(50) ? TABLE_RANGE : TABLE_EXACT;
    end
    while (named_target.exists(target_key(index))) begin
      packet_header[index][239:232] = 8'(random_below(256));
    end
    named_target[target_key(index)] = 1'b1;
    return index;
  endfunction

  function automatic string data_text(input int index);
    case (packet_header[index][245:244])
      TABLE_EXACT: return $sformatf("%h", packet_header[index][127:0]);
      TABLE_RANGE: return $sformatf("%h", packet_header[index][63:0]);
      default: return $sformatf("%h", packet_header[index][SELECT_BITS-1:0]);
    endcase
  endfunction

  function automatic string content_text(input int index, input int k);
    int stage;
    stage = int'(packet_header[index][243:240]);
    case (packet_header[index][245:244])
      TABLE_EXACT: return $sformatf("%h", exact_row_pin[k][stage]);
      TABLE_RANGE: return $sformatf("%h", range_row_pin[k][stage]);
      default: return $sformatf("%h", select_pin[k][stage]);
    endcase
  endfunction

  // one row a cycle, taken at the edge after peek_row has moved to it
  task automatic read_named(input int first, input int count, input bit after);
    string text;
    for (int position = 0; position < count; position++) begin
      peek_row = packet_header[first + position][239:232];
      tick(1);
      text = "";
      for (int k = 0; k < SLICES; k++) begin
        text = {text, (k == 0) ? "" : ",", content_text(first + position, k)};
      end
      if (after) begin
        named_after[position] = text;
      end else begin
        named_before[position] = text;
      end
    end
  endtask

  function automatic bit named_complete(input int first, input int count);
    if (queue_head != queue_tail || (offer_active[0] && offer_packet[0])) begin
      return 1'b0;
    end
    for (int index = first; index < first + count; index++) begin
      if (!packet_complete(index)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // rst_n falls phase hundredths of a period after a clk edge, never on one, and takes the
  // packets that the bench has not yet handed to slice 0 with it
  task automatic drop_reset(input int target, input int phase, input int low_cycles);
    do begin
      tick(1);
    end while (cycle < target - 1);
    #(PERIOD_NS * real'(phase) / 100.0);
    rst_n = 1'b0;
    queue_head = queue_tail;
    if (offer_active[0] && offer_packet[0]) begin
      offer_active[0] = 1'b0;
    end
    #(PERIOD_NS * real'(low_cycles));
    rst_n = 1'b1;
  endtask

  // nothing is left to apply after a reset, so the scenario ends once the decoder is quiet
  task automatic settle(input int scenario);
    int start;
    set_traffic(0, 100);
    start = cycle;
    while (!decoder_quiet() && cycle - start < DRAIN_LIMIT) begin
      tick(1);
    end
    if (!decoder_quiet()) begin
      $display("scenario %0d incomplete, the decoder not quiet after %0d cycles", scenario, DRAIN_LIMIT);
    end
    $display("scenario %0d end %0d", scenario, cycle);
    tick(GAP);
  endtask

  // scenarios
  int side_lines = 0;
  int tap_update = UNSEEN;

  task automatic burst(input int scenario, input int count, input int mix, input int reads, input int selects,
                       input int reserved, input int gap_percent, input int gap_limit);
    int index;
    int not_before;
    logic [1:0] fixed_table;
    fixed_table = 2'(random_below(3));
    not_before = cycle;
    for (int position = 0; position < count; position++) begin
      index = random_packet(scenario, mix, position, reads, selects, reserved, fixed_table);
      if (chance(gap_percent)) begin
        not_before += random_range(1, gap_limit);
      end
      queue_packet(index, not_before);
    end
  endtask

  task automatic play_scenario(input int scenario, input int kind, input int seed);
    int count;
    int mix;
    int reads;
    int low;
    int offset;
    int start;
    reseed(seed);
    start = cycle;
    fill_policy = chance(50);
    mix = random_below(MIXES);
    count = random_range(2, 16);
    case (kind)
      KIND_IDLE: begin
        set_traffic(0, 100);
        count = random_range(1, 3);
        $display("scenario %0d kind %s seed %0d start %0d packets %0d", scenario, kind_name(kind), seed, start,
                 count);
        for (int position = 0; position < count; position++) begin
          queue_packet(random_packet(scenario, mix, position, 20, 30, 0, 2'd0), cycle);
          tick(150);
        end
      end
      KIND_SINGLE: begin
        set_traffic(100, 100);
        for (int k = 0; k < SLICES; k++) begin
          if (chance(25)) begin
            source_rate[k] = random_range(30, 100);
            sink_rate[k] = random_range(30, 100);
          end
        end
        count = random_range(1, 3);
        fill_policy = 1'b1;
        $display("scenario %0d kind %s seed %0d start %0d packets %0d sources %0d sinks %0d", scenario,
                 kind_name(kind), seed, start, count, source_rate[0], sink_rate[0]);
        tick(80);
        for (int position = 0; position < count; position++) begin
          queue_packet(random_packet(scenario, MIX_LAST_STAGE, position, 20, 30, 0, 2'd0), cycle);
          tick(150);
        end
      end
      KIND_BURST: begin
        set_traffic(100, 100);
        $display("scenario %0d kind %s seed %0d start %0d packets %0d mix %0d fill %0d", scenario,
                 kind_name(kind), seed, start, count, mix, fill_policy);
        tick(60);
        burst(scenario, count, mix, 5, 30, 5, 20, 20);
      end
      KIND_READS: begin
        set_traffic(100, 100);
        reads = random_range(20, 60);
        low = chance(25) ? 0 : random_range(1, 300);
        offset = random_range(-60, 120);
        tick(100);
        sink_low_from[0] = cycle + offset;
        sink_low_until[0] = cycle + offset + low;
        if (chance(30)) begin
          sink_rate[0] = random_range(20, 90);
        end
        if (chance(40)) begin
          mix = MIX_READ_LEAD;
        end
        $display("scenario %0d kind %s seed %0d start %0d packets %0d mix %0d fill %0d reads %0d low %0d from %0d sink0 %0d",
                 scenario, kind_name(kind), seed, start, count, mix, fill_policy, reads, low, offset, sink_rate[0]);
        burst(scenario, count, mix, reads, 30, 0, 15, 30);
      end
      KIND_RANDOM: begin
        set_traffic(100, 100);
        for (int k = 0; k < SLICES; k++) begin
          source_rate[k] = random_range(0, 100);
          sink_rate[k] = random_range(10, 100);
        end
        $display("scenario %0d kind %s seed %0d start %0d packets %0d mix %0d fill %0d source0 %0d sink0 %0d",
                 scenario, kind_name(kind), seed, start, count, mix, fill_policy, source_rate[0], sink_rate[0]);
        tick(60);
        burst(scenario, count, mix, 20, 30, 5, 40, 40);
      end
      KIND_BIST: begin
        int tap_delay;
        int burst_delay;
        int update;
        reads = chance(50) ? 0 : 20;
        count = chance(50) ? random_range(1, 4) : random_range(2, 16);
        set_traffic(100, 100);
        if (!chance(70)) begin
          for (int k = 0; k < SLICES; k++) begin
            source_rate[k] = random_range(0, 100);
            sink_rate[k] = random_range(20, 100);
          end
        end
        tap_delay = random_range(0, 100);
        burst_delay = tap_delay + TAP_UPDATE + random_range(-120, 60);
        if (burst_delay < 0) begin
          burst_delay = 0;
        end
        $display("scenario %0d kind %s seed %0d start %0d packets %0d mix %0d fill %0d reads %0d tap %0d burst %0d",
                 scenario, kind_name(kind), seed, start, count, mix, fill_policy, reads, tap_delay, burst_delay);
        tap_start(1'b0, update);
        start = cycle;
        fork
          begin
            while (cycle - start < tap_delay) begin
              tick(1);
            end
            tap_start(1'b1, update);
            tap_update = update;
          end
          begin
            while (cycle - start < burst_delay) begin
              tick(1);
            end
            burst(scenario, count, mix, reads, 30, 0, 10, 10);
          end
        join
        while (scheduler_hold_pin !== 1'b1 && cycle - start < BIST_LIMIT) begin
          tick(1);
        end
        while (scheduler_hold_pin === 1'b1 && cycle - start < BIST_LIMIT) begin
          tick(1);
        end
        if (run_count > 0) begin
          run_scenario[run_count-1] = scenario;
          run_update[run_count-1] = tap_update;
        end
      end
      KIND_LEAD: begin
        int settle;
        set_traffic(100, 100);
        low = random_range(40, 300);
        settle = random_range(0, 40);
        count = random_range(3, 9);
        $display("scenario %0d kind %s seed %0d start %0d packets %0d fill %0d low %0d settle %0d", scenario,
                 kind_name(kind), seed, start, count, fill_policy, low, settle);
        tick(80);
        sink_low_from[0] = cycle;
        sink_low_until[0] = cycle + low;
        if (chance(30)) begin
          sink_rate[0] = random_range(30, 90);
        end
        tick(settle);
        burst(scenario, count, MIX_READ_LEAD, 40, 20, 0, 0, 1);
      end
      KIND_RESET: begin
        int first;
        int index;
        int place;
        int reference;
        int lead;
        int target;
        int phase;
        int low_cycles;
        int tap_delay;
        int burst_delay;
        int burst_lead;
        int update;
        int first_run;
        int ready;
        int not_before;
        bit bist;
        bit tap_done;
        logic [1:0] fixed_table;
        string place_name;
        set_traffic(100, 100);
        if (chance(30)) begin
          for (int k = 0; k < SLICES; k++) begin
            source_rate[k] = random_range(0, 100);
            sink_rate[k] = random_range(20, 100);
          end
        end
        count = random_range(1, NAMED);
        reads = chance(35) ? random_range(20, 60) : 0;
        low = (reads == 0 || chance(25)) ? 0 : random_range(1, 300);
        offset = random_range(-60, 120);
        if (reads != 0 && chance(30)) begin
          mix = MIX_READ_LEAD;
        end
        if (reads != 0 && chance(30)) begin
          sink_rate[0] = random_range(20, 90);
        end
        bist = chance(15);
        tap_delay = random_range(0, 100);
        burst_delay = bist ? tap_delay + TAP_UPDATE + random_range(-120, 60) : 60;
        if (burst_delay < 0) begin
          burst_delay = 0;
        end

        // reset edge: early in the burst, at a packet's window, after a hold's release or after the last write
        place = random_below(100);
        reference = random_below(count);
        burst_lead = 0;
        if (bist && place < 50) begin
          place_name = "release";
          lead = random_range(0, 80);
        end else if (place < 10) begin
          place_name = "early";
          burst_lead = 4;
          lead = random_range(1, 44);
        end else if (place < 75) begin
          place_name = "packet";
          lead = random_range(30, 80);
        end else if (place < 85) begin
          place_name = "wide";
          lead = random_range(0, 300);
        end else begin
          place_name = "after";
          lead = random_range(0, 300);
        end
        phase = random_range(5, 95);
        if (phase == 50) begin
          phase = 51;
        end
        low_cycles = random_range(4, 8);
        fixed_table = 2'(random_below(3));
        $display("scenario %0d kind %s seed %0d start %0d packets %0d mix %0d fill %0d source0 %0d sink0 %0d reads %0d low %0d from %0d bist %0d tap %0d burst %0d place %s reference %0d lead %0d phase %0d reset_length %0d",
                 scenario, kind_name(kind), seed, start, count, mix, fill_policy, source_rate[0], sink_rate[0], reads,
                 low, offset, bist, tap_delay, burst_delay, place_name, reference, lead, phase, low_cycles);

        // packets and the contents they replace
        named_target.delete();
        first = packet_count;
        for (int position = 0; position < count; position++) begin
          void'(distinct_packet(scenario, mix, position, reads, fixed_table));
        end
        read_named(first, count, 1'b0);

        first_run = run_count;
        update = UNSEEN;
        tap_done = !bist;
        if (bist) begin
          tap_start(1'b0, update);
        end
        start = cycle;
        fork
          begin
            if (bist) begin
              while (cycle - start < tap_delay) begin
                tick(1);
              end
              tap_start(1'b1, update);
              tap_update = update;
              tap_done = 1'b1;
            end
          end
          begin
            while (cycle - start < burst_delay) begin
              tick(1);
            end
            if (low > 0) begin
              sink_low_from[0] = cycle + offset;
              sink_low_until[0] = cycle + offset + low;
            end
            not_before = cycle + burst_lead;
            for (int position = 0; position < count; position++) begin
              if (chance(15)) begin
                not_before += random_range(1, 30);
              end
              queue_packet(first + position, not_before);
            end
            target = cycle + lead;
            if (place_name == "packet" || place_name == "wide") begin
              while (packet_taken[first + reference] == UNSEEN && cycle - start < BIST_LIMIT) begin
                tick(1);
              end
              target = ((packet_taken[first + reference] == UNSEEN) ? cycle : packet_taken[first + reference]) + lead;
            end else if (place_name == "release") begin
              while (!tap_done || (scheduler_hold_pin !== 1'b1 && cycle - start < BIST_LIMIT)) begin
                tick(1);
              end
              while ((scheduler_hold_pin === 1'b1 || key_ready[0] !== 1'b1) && cycle - start < BIST_LIMIT) begin
                tick(1);
              end
              target = cycle + lead;
            end else if (place_name == "after") begin
              while (!named_complete(first, count) && cycle - start < BIST_LIMIT) begin
                tick(1);
              end
              target = cycle + lead;
            end

            // A start bit that updates after the reset would launch a run over the rows
            // before they are read, so the reset waits for the update.
            while (!tap_done) begin
              tick(1);
            end
            if (bist && target <= update) begin
              target = update + 1;
            end
            drop_reset(target, phase, low_cycles);
          end
        join

        // contents once every slice and the top are out of reset
        ready = cycle;
        while (key_ready !== {SLICES{1'b1}} && cycle - ready < RESET_LIMIT) begin
          tick(1);
        end
        if (key_ready !== {SLICES{1'b1}}) begin
          $display("scenario %0d incomplete, key_ready low %0d cycles after the reset", scenario, RESET_LIMIT);
        end
        reset_of[scenario] = reset_edge;
        $display("reset scenario=%0d edge=%0d phase=%0d length=%0d release=%0d ready=%0d", scenario, reset_edge, phase,
                 low_cycles, reset_release, cycle);
        read_named(first, count, 1'b1);
        for (int position = 0; position < count; position++) begin
          string operation;
          string row;
          string data;
          index = first + position;
          operation = packet_read(index) ? "read" : "write";
          row = (packet_header[index][245:244] == TABLE_SELECT) ? "-" : $sformatf("%0d", packet_header[index][239:232]);
          data = packet_read(index) ? "-" : data_text(index);
          $display("content id=%0d scenario=%0d op=%s table=%s stage=%0d row=%s data=%s before=%s after=%s", index,
                   scenario, operation, table_name(index), packet_header[index][243:240], row, data,
                   named_before[position], named_after[position]);
        end
        for (int run = first_run; run < run_count; run++) begin
          run_scenario[run] = scenario;
          run_update[run] = update;
        end
      end
      default: begin
        int offered;
        int backed;
        int ready_high;
        int taken_at;
        int index;
        set_traffic(100, 100);
        low = random_range(150, 300);
        $display("scenario %0d kind %s seed %0d start %0d packets 1 low %0d", scenario, kind_name(kind), seed,
                 start, low);
        fill_policy = 1'b0;
        tick(60);
        sink_low_from[0] = cycle;
        sink_low_until[0] = cycle + low;
        backed = UNSEEN;
        while (backed == UNSEEN && cycle < sink_low_until[0]) begin
          tick(1);
          if (key_ready[0] !== 1'b1) begin
            backed = cycle;
          end
        end
        tick(10);
        index = random_packet(scenario, MIX_RANDOM, 0, 0, 30, 0, 2'd0);
        offered = cycle;
        queue_packet(index, cycle);
        ready_high = 0;
        while (cycle < sink_low_until[0]) begin
          tick(1);
          if (key_ready[0] === 1'b1) begin
            ready_high++;
          end
        end
        while (packet_taken[index] == UNSEEN && cycle - offered < DRAIN_LIMIT) begin
          tick(1);
        end
        taken_at = packet_taken[index];
        $display("side scenario=%0d low_from=%0d low_until=%0d backed=%0d offered=%0d ready_high_while_low=%0d taken=%0d",
                 scenario, sink_low_from[0], sink_low_until[0], backed, offered, ready_high, taken_at);
        side_lines++;
      end
    endcase
    if (kind == KIND_RESET) begin
      settle(scenario);
    end else begin
      drain(scenario, (kind == KIND_BIST) ? BIST_LIMIT : DRAIN_LIMIT);
    end
  endtask

  function automatic string table_name(input int index);
    case (packet_header[index][245:244])
      TABLE_EXACT: return "exact";
      TABLE_RANGE: return "range";
      TABLE_SELECT: return "select";
      default: return "reserved";
    endcase
  endfunction

  function automatic string cycle_text(input int value);
    return (value == UNSEEN) ? "-" : $sformatf("%0d", value);
  endfunction

  function automatic void report_packet(input int index);
    string slots;
    string writes;
    string operation;
    string reset;
    int last;
    slots = "";
    writes = "";
    last = UNSEEN;
    for (int k = 0; k < SLICES; k++) begin
      slots = {slots, (k == 0) ? "" : ",", cycle_text(packet_slot[index][k]), packet_drop[index][k] ? "d" : ""};
      writes = {writes, (k == 0) ? "" : ",", cycle_text(packet_write[index][k])};
      if (packet_write[index][k] != UNSEEN && packet_write[index][k] > last) begin
        last = packet_write[index][k];
      end
      if (packet_write[index][k] == UNSEEN && packet_legal(index) && !packet_read(index)) begin
        last = FAR;
      end
    end
    operation = !packet_legal(index) ? "reserved" : (packet_read(index) ? "read" : "write");
    reset = reset_of.exists(packet_scenario[index]) ? $sformatf(" reset=%0d", reset_of[packet_scenario[index]]) : "";
    $display("packet id=%0d scenario=%0d tag=%h op=%s table=%s stage=%0d row=%0d taken=%s idle=%0d issued=%s slots=%s writes=%s last=%s readback=%s complete=%0d%s",
             index, packet_scenario[index], {1'b1, 15'(index)}, operation, table_name(index),
             packet_header[index][243:240], packet_header[index][239:232], cycle_text(packet_taken[index]),
             packet_idle[index], cycle_text(packet_issued[index]), slots, writes,
             (last == FAR) ? "-" : cycle_text(last), cycle_text(packet_readback[index]), packet_complete(index), reset);
  endfunction

  function automatic int kind_of(input string name);
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind_name(kind) == name) begin
        return kind;
      end
    end
    return UNSEEN;
  endfunction

  initial begin
    int seed;
    int scenarios;
    int only_kind;
    int kind;
    int update;
    string name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("scenarios=%d", scenarios)) begin
      scenarios = 12;
    end
    only_kind = UNSEEN;
    if ($value$plusargs("kind=%s", name)) begin
      only_kind = kind_of(name);
      if (only_kind == UNSEEN) begin
        $error("+kind=%s names no scenario kind", name);
        $finish;
      end
    end
    for (int k = 0; k < SLICES; k++) begin
      offer_active[k] = 1'b0;
      next_tag[k] = '0;
      for (int tag = 0; tag < LOOKUP_TAGS; tag++) begin
        lookup_taken[k][tag] = UNSEEN;
      end
      for (int target = 0; target <= STAGES; target++) begin
        distance_min[k][target] = FAR;
        distance_max[k][target] = 0;
        distance_count[k][target] = 0;
      end
      for (int s = 0; s < STAGES; s++) begin
        pending_packet[k][s] = UNSEEN;
      end
    end
    set_traffic(0, 100);
    $display("run seed %0d scenarios %0d stages %0d", seed, scenarios, STAGES);

    // core and TAP reset
    #2.3;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(2.0 * TCK_NS);
    trst_n = 1'b1;
    #(8.0 * PERIOD_NS);
    rst_n = 1'b1;
    while (key_ready !== {SLICES{1'b1}}) begin
      tick(1);
    end
    tap_step(1'b0, 1'b0);
    tap_ir(IR_MBIST_CTRL);
    tap_start(1'b0, update);
    tick(GAP);

    for (int scenario = 0; scenario < scenarios; scenario++) begin
      kind = (only_kind != UNSEEN) ? only_kind : (seed + scenario) % ROTATION;
      play_scenario(scenario, kind, seed * 1000 + scenario);
    end
    if (only_kind == UNSEEN && side_lines == 0) begin
      play_scenario(scenarios, KIND_BACKUP, seed * 1000 + scenarios);
    end

    for (int index = 0; index < packet_count; index++) begin
      report_packet(index);
    end
    for (int run = 0; run < run_count; run++) begin
      $display("bist id=%0d scenario=%0d update=%s hold=%s hold_end=%s slice_release=%s release=%s", run,
               run_scenario[run], cycle_text(run_update[run]), cycle_text(run_hold[run]),
               cycle_text(run_hold_end[run]), cycle_text(run_slice_release[run]), cycle_text(run_release[run]));
    end
    for (int k = 0; k < SLICES; k++) begin
      for (int target = 0; target <= STAGES; target++) begin
        $display("distance slice=%0d target=%s min=%s max=%0d count=%0d", k,
                 (target == STAGES) ? "select" : $sformatf("stage%0d", target),
                 (distance_count[k][target] == 0) ? "-" : $sformatf("%0d", distance_min[k][target]),
                 distance_max[k][target], distance_count[k][target]);
      end
    end
    $display("end cycles=%0d packets=%0d runs=%0d mismatches=%0d strays=%0d", cycle, packet_count, run_count,
             mismatches, strays);
    $finish;
  end

endmodule

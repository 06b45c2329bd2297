diff -ruN a/tb/fle_ref_pkg.sv b/tb/fle_ref_pkg.sv
--- a/tb/fle_ref_pkg.sv
+++ b/tb/fle_ref_pkg.sv
@@ -50,6 +50,17 @@
     return 17'h0;
   endfunction
 
+  // bypass words
+  function automatic logic [127:0] exact_bypass_word(input logic [127:0] write_data, input logic [7:0] row,
+                                                     input logic enable, input logic write);
+    return write_data ^ {118'h0, write, enable, row};
+  endfunction
+
+  function automatic logic [63:0] range_bypass_word(input logic [63:0] write_data, input logic [7:0] row,
+                                                    input logic enable, input logic write);
+    return write_data ^ {6'h0, write, enable, row, 48'h0};
+  endfunction
+
   function automatic logic [HEADER_BITS-1:0] make_packet(input logic [1:0] operation, input logic [1:0] table_index,
                                                          input logic [3:0] stage, input logic [7:0] row,
                                                          input logic way, input logic [127:0] data,
diff -ruN a/tb/fle_tb.sv b/tb/fle_tb.sv
--- a/tb/fle_tb.sv
+++ b/tb/fle_tb.sv
@@ -45,6 +45,8 @@
   localparam int POOL_FIXED = 4;
   localparam int POOL_AFFECTED = 5;
   localparam int POOL_CHOSEN = 6;
+  localparam int POOL_BYPASS = 7;
+  localparam int POOL_BYPASS_TABLES = 8;
 
   // lookups whose rows are rewritten after each BIST run
   localparam int CHOSEN = 8;
@@ -500,6 +502,75 @@
   logic [RW-1:0] log_vector [SLICES][LOG];
   int log_count [SLICES];
 
+  // read-data bypass
+  localparam int CAPTURE_DEPTH = 256;
+  localparam int BYPASS_LOOKUPS = 16;
+  bit bypass_capture = 1'b0;
+  logic [127:0] bypass_data [STAGES];
+  logic [15:0] bypass_way1_result [STAGES];
+  bit bypass_force = 1'b0;
+  logic [31:0] bypass_force_fields = '0;
+  logic [HEADER_BITS-1:0] bypass_lookup [BYPASS_LOOKUPS];
+  logic [HEADER_BITS-1:0] capture_header [SLICES][CAPTURE_DEPTH];
+  logic [RW-1:0] capture_vector [SLICES][CAPTURE_DEPTH];
+  int capture_cycle [SLICES][CAPTURE_DEPTH];
+  int capture_taken [SLICES][CAPTURE_DEPTH];
+  int capture_count [SLICES];
+
+  // slice 0's write data, which a read changes on slice 0 alone (the other slices drop reads)
+  logic [127:0] bypass_data0 [STAGES];
+
+  // Read-backs under the bypass, each paired with its own command by the packet's tag, so that lookups
+  // that earlier core resets dropped in flight don't matter.
+  localparam int BYPASS_READS = 8;
+  bit burst_read = 1'b0;
+  int read_commands = 0;
+  logic [HEADER_BITS-1:0] read_command_header [BYPASS_READS];
+  logic [TAG_BITS-1:0] read_command_tag [BYPASS_READS];
+  int read_command_taken [BYPASS_READS];
+  int read_command_delivered [BYPASS_READS];
+  logic [RW-1:0] read_command_vector [BYPASS_READS];
+
+  function automatic void note_bypass_read(input logic [HEADER_BITS-1:0] header, input logic [TAG_BITS-1:0] tag,
+                                           input int t);
+    if (read_commands == BYPASS_READS) begin
+      report_error($sformatf("bench: more than %0d read commands under the bypass in one burst", BYPASS_READS));
+      return;
+    end
+    read_command_header[read_commands] = header;
+    read_command_tag[read_commands] = tag;
+    read_command_taken[read_commands] = t;
+    read_command_delivered[read_commands] = NEVER;
+    read_commands++;
+  endfunction
+
+  function automatic void capture_read(input logic [TAG_BITS-1:0] tag, input logic [RW-1:0] vector);
+    for (int index = 0; index < read_commands; index++) begin
+      if (read_command_tag[index] === tag && read_command_delivered[index] == NEVER) begin
+        read_command_delivered[index] = cycle;
+        read_command_vector[index] = vector;
+        return;
+      end
+    end
+    report_error($sformatf("slice 0 returned read-back tag %h in cycle %0d under the bypass, and no read command taken under the bypass with that tag is waiting",
+                           tag, cycle));
+  endfunction
+
+  function automatic void capture_result(input int slice, input logic [HEADER_BITS-1:0] header,
+                                         input logic [RW-1:0] vector, input int taken_at);
+    int index;
+    index = capture_count[slice];
+    if (index == CAPTURE_DEPTH) begin
+      report_error($sformatf("bench: more than %0d bypass results of slice %0d in one burst", CAPTURE_DEPTH, slice));
+      return;
+    end
+    capture_header[slice][index] = header;
+    capture_vector[slice][index] = vector;
+    capture_cycle[slice][index] = cycle;
+    capture_taken[slice][index] = taken_at;
+    capture_count[slice]++;
+  endfunction
+
   function automatic int queued_packets();
     return (packet_tail - packet_head + QUEUE) % QUEUE;
   endfunction
@@ -531,6 +602,12 @@
     if (pool == POOL_CHOSEN) begin
       return lookup_file[chosen_case[random_below(CHOSEN)]];
     end
+    if (pool == POOL_BYPASS) begin
+      return bypass_header(slice);
+    end
+    if (pool == POOL_BYPASS_TABLES) begin
+      return bypass_lookup[random_below(BYPASS_LOOKUPS)];
+    end
     for (int attempt = 0; attempt < 1000; attempt++) begin
       if (pool == POOL_CONFIG) begin
         index = main_cases + random_below(config_cases);
@@ -621,6 +698,9 @@
     end else if (table_index < 2'd2) begin
       allowed_table_reads[2 * stage + int'(table_index)]++;
     end
+    if (bypass_capture && operation == OP_READ && !lost) begin
+      note_bypass_read(header, tag, t);
+    end
     if (operation == OP_WRITE) begin
       data = header[127:0];
       if (table_index == 2'd1) begin
@@ -690,6 +770,14 @@
     if ((vector >> 64) !== '0) begin
       report_error($sformatf("read-back %h returned %h above bit 63, expected zeros", tag, vector >> 64));
     end
+
+    // under the bypass, checked after the burst against its own command
+    if (bypass_capture) begin
+      capture_read(tag, vector);
+      settle_before(read_packet[read_head], cycle + SETTLE_CYCLES);
+      read_head = (read_head + 1) % READS;
+      return;
+    end
     if (delivered[0] < read_before[read_head]) begin
       report_error($sformatf("read-back %h overtook %0d lookups taken before its packet", tag,
                              read_before[read_head] - delivered[0]));
@@ -763,6 +851,13 @@
     end
     log_vector[slice][log_count[slice] % LOG] = vector;
     log_count[slice]++;
+
+    // bypass results
+    if (bypass_capture) begin
+      capture_result(slice, expect_header[slice][slot], vector, expect_cycle[slice][slot]);
+      return;
+    end
+
     // A lookup that came out at the latency without contention was admitted two cycles after it was
     // taken, ahead of any command from a later packet. One that waited for an output credit may have been
     // admitted after such a command.
@@ -2225,6 +2320,699 @@
     end
     bist_once("after the resets in the done crossing", duration);
     check_status("after the resets in the done crossing", 1'b1);
+    run_bypass();
+  endtask
+
+  // Read-data bypass in scan test. Stage s takes fields A, B and C at byte offsets 6s, 6s + 2 and 6s + 4,
+  // bytes of its own.
+  localparam int BYPASS_SHIFTS = 8;
+  localparam int BYPASS_BURST = 40;
+  localparam int COMMAND_LEAD = 24;
+  localparam int COMMAND_TAIL = 64;
+  localparam int TABLE_LOOKUPS = 16;
+  localparam int READ_TAIL = 32;
+  localparam int READ_ROUNDS = 3;
+
+  // A command's write data reach its stage as it enters the cascade, so slots up to a cascade ahead of it
+  // may meet either data there.
+  localparam int DATA_WINDOW = LATENCY;
+
+  int bypass_compared = 0;
+  int bypass_expected = 0;
+  int bypass_way0 = 0;
+  int bypass_way1 = 0;
+  int bypass_range = 0;
+  int behind_command_way0 = 0;
+  int behind_command_range = 0;
+  int table_checked = 0;
+  logic [127:0] burst_data [STAGES];
+  logic [127:0] burst_data0 [STAGES];
+  bit burst_command = 1'b0;
+  int reads_issued = 0;
+  int reads_bypass_checked = 0;
+  int reads_way0 = 0;
+  int reads_way1 = 0;
+  int reads_range = 0;
+  int reads_lookups_ahead = 0;
+  logic [127:0] read_first [STAGES][3];
+  logic [HEADER_BITS-1:0] burst_packet = '0;
+  bit table_exact_used [STAGES][ROWS];
+  bit table_range_used [STAGES][ROWS];
+  logic [127:0] table_exact [STAGES][ROWS];
+  logic [63:0] table_range [STAGES][ROWS];
+
+  function automatic logic [KEY_BITS-1:0] bypass_key(input logic [HEADER_BITS-1:0] header, input int stage,
+                                                    input logic [15:0] previous);
+    return {header[48*stage +: 16], header[48*stage + 16 +: 16], previous};
+  endfunction
+
+  function automatic logic [15:0] bypass_field_c(input logic [HEADER_BITS-1:0] header, input int stage);
+    return header[48*stage + 32 +: 16];
+  endfunction
+
+  // key fields, A above B
+  function automatic logic [HEADER_BITS-1:0] plant_fields(input logic [HEADER_BITS-1:0] header, input int stage,
+                                                          input logic [31:0] fields);
+    header[48*stage +: 16] = fields[31:16];
+    header[48*stage + 16 +: 16] = fields[15:0];
+    return header;
+  endfunction
+
+  // lookups for the bypass
+  function automatic logic [HEADER_BITS-1:0] bypass_header(input int slice);
+    logic [HEADER_BITS-1:0] header;
+    logic [127:0] data;
+    int choice;
+    header = random_header(1'b1);
+    for (int stage = 0; stage < STAGES; stage++) begin
+      data = (slice == 0) ? bypass_data0[stage] : bypass_data[stage];
+      choice = random_below(100);
+      if (stage == 0 && bypass_force) begin
+        header = plant_fields(header, stage, bypass_force_fields);
+      end else if (choice < 50) begin
+        header = plant_fields(header, stage, data[127:96]);
+      end else if (choice < 80) begin
+        header = plant_fields(header, stage, data[63:32]);
+      end
+      choice = random_below(16);
+      if (choice < 3) begin
+        header[48*stage + 32 +: 16] = data[16*choice +: 16];
+      end else if (choice < 6) begin
+        header[48*stage + 32 +: 16] = data[16*(choice - 3) +: 16] - 16'd1;
+      end
+    end
+    return header;
+  endfunction
+
+  // Both ways take the way 1 result of the stage before as previous result, so a lookup that hits way 1
+  // there can hit here. Way 0's result keeps bit 15 clear, so that no fold empties it.
+  function automatic logic [127:0] bypass_design(input int stage, input logic [31:0] way0_fields);
+    logic [15:0] previous;
+    previous = (stage == 0) ? 16'h0000 : bypass_way1_result[stage - 1];
+    return {32'(random64()), previous, bypass_way1_result[stage], way0_fields, previous, 1'b0, 15'(random64())};
+  endfunction
+
+  function automatic void bypass_write(input int stage, input int table_index, input int row,
+                                       input logic [127:0] data);
+    write_row(stage, table_index, row, data, 0);
+    bypass_data[stage] = data;
+    bypass_data0[stage] = data;
+  endfunction
+
+  // unused row
+  function automatic int free_row(input int stage, input int table_index);
+    int row;
+    row = 0;
+    for (int attempt = 0; attempt < 1000; attempt++) begin
+      row = random_below(ROWS);
+      if (table_index == 0 ? !table_exact_used[stage][row] : !table_range_used[stage][row]) begin
+        return row;
+      end
+    end
+    return row;
+  endfunction
+
+  // selects and table rows
+  task automatic write_bypass_tables();
+    logic [HEADER_BITS-1:0] header;
+    logic [KEY_BITS-1:0] key;
+    logic [127:0] data;
+    logic [16:0] hit;
+    logic [15:0] previous;
+    logic [15:0] field_c;
+    int row;
+    int writes;
+    int start;
+    start = cycle;
+    writes = 0;
+    for (int stage = 0; stage < STAGES; stage++) begin
+      write_row(stage, 2, random_below(ROWS), {113'h0, 5'(6*stage + 4), 5'(6*stage + 2), 5'(6*stage)}, 0);
+      for (row = 0; row < ROWS; row++) begin
+        table_exact_used[stage][row] = 1'b0;
+        table_range_used[stage][row] = 1'b0;
+      end
+    end
+    header = '0;
+    previous = 16'h0000;
+    for (int item = 0; item < BYPASS_LOOKUPS * STAGES; item++) begin
+      int stage;
+      stage = item % STAGES;
+      if (stage == 0) begin
+        header = random_header(1'b1);
+        previous = 16'h0000;
+      end
+      key = bypass_key(header, stage, previous);
+      row = int'(crc8(key));
+      if (!table_exact_used[stage][row]) begin
+        data = {random64(), random64()};
+        case (random_below(3))
+          0: data[63:0] = {key, 1'b0, 15'(random64())};
+          1: data[127:64] = {key, 1'b0, 15'(random64())};
+          default: ;
+        endcase
+        table_exact[stage][row] = data;
+        table_exact_used[stage][row] = 1'b1;
+        bypass_write(stage, 0, row, data);
+        writes++;
+      end
+      hit = exact_result(table_exact[stage][row], key);
+      if (hit[16]) begin
+        previous = hit[15:0];
+      end else begin
+        field_c = bypass_field_c(header, stage);
+        row = int'(field_c[15:8]);
+        if (!table_range_used[stage][row]) begin
+          table_range[stage][row] = random64();
+          table_range_used[stage][row] = 1'b1;
+          bypass_write(stage, 1, row, {random64(), table_range[stage][row]});
+          writes++;
+        end
+        previous = range_result(table_range[stage][row], field_c);
+      end
+      bypass_lookup[item / STAGES] = header;
+    end
+    wait_settled();
+    $display("bypass: %0d rows and %0d field selects written in test mode in %0d cycles", writes, STAGES,
+             cycle - start);
+  endtask
+
+  // designed write data
+  task automatic design_write_data(input int table_index);
+    for (int stage = 0; stage < STAGES; stage++) begin
+      bypass_write(stage, table_index, free_row(stage, table_index), bypass_design(stage, 32'(random64())));
+    end
+    wait_settled();
+  endtask
+
+  // Keys take as previous result what the ports show for the stage before, defined or not.
+  function automatic void compare_stage(input int slice, input int index, input int stage, input int command_after);
+    logic [HEADER_BITS-1:0] header;
+    logic [HEADER_BITS-1:0] follower;
+    logic [RW-1:0] vector;
+    logic [15:0] previous;
+    logic [15:0] field_c;
+    logic [KEY_BITS-1:0] key;
+    logic [127:0] data;
+    logic [127:0] exact_word;
+    logic [63:0] range_word;
+    logic [16:0] hit;
+    logic [15:0] expected;
+    logic [15:0] result;
+    logic [1:0] command_table;
+    logic command_write;
+    logic [7:0] exact_row;
+    logic [7:0] range_row;
+    int follow_cycle;
+    int command_cycle;
+    bit behind_lookup;
+    bit behind_command;
+    bit named;
+    string behind;
+    header = capture_header[slice][index];
+    vector = capture_vector[slice][index];
+    follow_cycle = capture_cycle[slice][index] + 1;
+    behind_lookup = index + 1 < capture_count[slice] && capture_cycle[slice][index + 1] == follow_cycle;
+    behind_command = index == command_after;
+    named = burst_command && (!burst_read || slice == 0) && stage == int'(burst_packet[243:240]);
+    if (!behind_lookup && !(behind_command && named)) begin
+      return;
+    end
+
+    // write data
+    data = (slice == 0) ? burst_data0[stage] : burst_data[stage];
+    if (named) begin
+      if (command_after < 0) begin
+        return;
+      end
+      command_cycle = capture_cycle[slice][command_after] + 1;
+      if (follow_cycle >= command_cycle) begin
+        data = burst_packet[127:0];
+      end else if (command_cycle - follow_cycle <= DATA_WINDOW) begin
+        return;
+      end
+    end
+
+    // slot behind
+    if (behind_lookup) begin
+      follower = capture_header[slice][index + 1];
+      previous = (stage == 0) ? 16'h0000 : capture_vector[slice][index + 1][16*(stage-1) +: 16];
+      key = bypass_key(follower, stage, previous);
+      if ($isunknown(key)) begin
+        return;
+      end
+      field_c = bypass_field_c(follower, stage);
+      exact_row = crc8(key);
+      range_row = field_c[15:8];
+      exact_word = exact_bypass_word(data, exact_row, 1'b1, 1'b0);
+      range_word = range_bypass_word(data[63:0], range_row, 1'b1, 1'b0);
+      behind = "a lookup";
+    end else begin
+      command_table = burst_packet[245:244];
+      command_write = burst_packet[247:246] == OP_WRITE;
+      exact_row = burst_packet[239:232];
+      range_row = exact_row;
+      exact_word = exact_bypass_word(data, exact_row, command_table == 2'd0, command_table == 2'd0 && command_write);
+      range_word = range_bypass_word(data[63:0], range_row, command_table == 2'd1,
+                                     command_table == 2'd1 && command_write);
+      behind = $sformatf("a table %0d command", command_table);
+    end
+
+    // expected result
+    previous = (stage == 0) ? 16'h0000 : vector[16*(stage-1) +: 16];
+    key = bypass_key(header, stage, previous);
+    if ($isunknown(key)) begin
+      return;
+    end
+    field_c = bypass_field_c(header, stage);
+    hit = exact_result(exact_word, key);
+    expected = hit[16] ? hit[15:0] : range_result(range_word, field_c);
+    result = vector[16*stage +: 16];
+    bypass_compared++;
+    if (exact_word[63:16] == key && exact_word[15:0] != EMPTY_RESULT) begin
+      bypass_way0++;
+      behind_command_way0 += int'(behind_command);
+    end else if (hit[16]) begin
+      bypass_way1++;
+    end else begin
+      bypass_range++;
+      behind_command_range += int'(behind_command);
+    end
+    if (result !== expected) begin
+      report_error($sformatf("slice %0d bypass result delivered in cycle %0d, stage %0d: %h, expected %h from the words behind it (%s, exact row %0d, range row %0d, write data %h)",
+                             slice, capture_cycle[slice][index], stage, result, expected, behind, exact_row, range_row,
+                             data));
+    end
+  endfunction
+
+  // With res_ready high, the cycles in which results leave give the slots: a table command takes the
+  // only empty one.
+  function automatic void compare_burst();
+    int command_after [SLICES];
+    for (int slice = 0; slice < SLICES; slice++) begin
+      int count;
+      int gaps;
+      int last_gap;
+      count = capture_count[slice];
+      gaps = 0;
+      last_gap = -1;
+      for (int index = 0; index + 1 < count; index++) begin
+        if (capture_cycle[slice][index + 1] != capture_cycle[slice][index] + 1) begin
+          gaps++;
+          last_gap = index;
+        end
+      end
+      command_after[slice] = -1;
+      if (!burst_command || (burst_read && slice != 0)) begin
+        if (gaps > 0) begin
+          report_error($sformatf("slice %0d left %0d gaps between results of back-to-back lookups", slice, gaps));
+        end
+        bypass_expected += (count > 0) ? (count - 1) * STAGES : 0;
+      end else begin
+        // Slice 0 takes the packet as a key beat, which may leave an idle slot first.
+        bypass_expected++;
+        if (last_gap >= 0 && gaps <= ((slice == 0) ? 2 : 1)
+            && capture_cycle[slice][last_gap + 1] == capture_cycle[slice][last_gap] + 2) begin
+          command_after[slice] = last_gap;
+        end else begin
+          report_error($sformatf("slice %0d left %0d gaps between results around a table command, expected one slot directly behind a lookup",
+                                 slice, gaps));
+        end
+      end
+    end
+
+    // every result and stage
+    for (int item = 0; item < SLICES * CAPTURE_DEPTH * STAGES; item++) begin
+      int slice;
+      int index;
+      slice = item / (CAPTURE_DEPTH * STAGES);
+      index = item / STAGES % CAPTURE_DEPTH;
+      if (index < capture_count[slice]) begin
+        compare_stage(slice, index, item % STAGES, command_after[slice]);
+      end
+    end
+    if (burst_read) begin
+      compare_reads();
+    end
+  endfunction
+
+  // A read-back under the bypass holds its way or range word as formed in the slot directly behind it at its
+  // stage, from its own data field (the stage's write data from its slot on). Lookups taken on slice 0 before
+  // its packet leave ahead of it, and at most READ_BOUND taken after it do.
+  function automatic void compare_reads();
+    logic [HEADER_BITS-1:0] command;
+    logic [HEADER_BITS-1:0] follower;
+    logic [RW-1:0] vector;
+    logic [127:0] data;
+    logic [15:0] previous;
+    logic [15:0] field_c;
+    logic [KEY_BITS-1:0] key;
+    logic [127:0] exact_word;
+    logic [63:0] range_word;
+    logic [63:0] expected;
+    logic [1:0] table_index;
+    logic way;
+    int stage;
+    int delivered_at;
+    int follower_index;
+    int ahead;
+    for (int entry = 0; entry < read_commands; entry++) begin
+      command = read_command_header[entry];
+      stage = int'(command[243:240]);
+      table_index = command[245:244];
+      way = command[231];
+      data = command[127:0];
+      delivered_at = read_command_delivered[entry];
+      if (delivered_at == NEVER) begin
+        report_error($sformatf("read command tag %h taken in cycle %0d under the bypass returned no read-back",
+                               read_command_tag[entry], read_command_taken[entry]));
+        continue;
+      end
+      vector = read_command_vector[entry];
+
+      // order against slice 0's lookups, by the cycles in which they were taken
+      ahead = 0;
+      follower_index = -1;
+      for (int index = 0; index < capture_count[0]; index++) begin
+        if (capture_taken[0][index] < read_command_taken[entry] && capture_cycle[0][index] > delivered_at) begin
+          report_error($sformatf("read-back %h delivered in cycle %0d overtook the lookup taken in cycle %0d, before its packet (cycle %0d)",
+                                 read_command_tag[entry], delivered_at, capture_taken[0][index],
+                                 read_command_taken[entry]));
+        end
+        if (capture_taken[0][index] > read_command_taken[entry] && capture_cycle[0][index] < delivered_at) begin
+          ahead++;
+        end
+        if (capture_cycle[0][index] == delivered_at + 1) begin
+          follower_index = index;
+        end
+      end
+      if (ahead > READ_BOUND) begin
+        report_error($sformatf("read-back %h came after %0d lookups taken behind its packet (bound %0d)",
+                               read_command_tag[entry], ahead, READ_BOUND));
+      end
+      reads_lookups_ahead += ahead;
+
+      // slot behind
+      if (follower_index < 0) begin
+        report_error($sformatf("read-back %h delivered in cycle %0d has no lookup directly behind it, so its bypass word is not known",
+                               read_command_tag[entry], delivered_at));
+        continue;
+      end
+      follower = capture_header[0][follower_index];
+      previous = (stage == 0) ? 16'h0000 : capture_vector[0][follower_index][16*(stage-1) +: 16];
+      key = bypass_key(follower, stage, previous);
+      field_c = bypass_field_c(follower, stage);
+      if ($isunknown(key) || $isunknown(field_c)) begin
+        report_error($sformatf("read-back %h: the key of the lookup behind it at stage %0d is unknown (%h)",
+                               read_command_tag[entry], stage, key));
+        continue;
+      end
+      exact_word = exact_bypass_word(data, crc8(key), 1'b1, 1'b0);
+      range_word = range_bypass_word(data[63:0], field_c[15:8], 1'b1, 1'b0);
+      if (table_index == 2'd1) begin
+        expected = range_word;
+        reads_range++;
+      end else if (way) begin
+        expected = exact_word[127:64];
+        reads_way1++;
+      end else begin
+        expected = exact_word[63:0];
+        reads_way0++;
+      end
+      reads_bypass_checked++;
+      if (vector[63:0] !== expected || (vector >> 64) !== '0) begin
+        report_error($sformatf("read-back %h under the bypass (table %0d, stage %0d, way %0d, taken in cycle %0d) returned %h in cycle %0d, expected the bypass word %h of the lookup behind it (exact row %0d, range row %0d, write data %h)",
+                               read_command_tag[entry], table_index, stage, way, read_command_taken[entry], vector,
+                               delivered_at, expected, crc8(key), field_c[15:8], data));
+      end
+    end
+  endfunction
+
+  // one comparison process
+  event compare_request;
+  bit compare_pending = 1'b0;
+
+  always @(compare_request) begin
+    compare_burst();
+    compare_pending = 1'b0;
+  end
+
+  task automatic compare_results();
+    compare_pending = 1'b1;
+    -> compare_request;
+    wait (!compare_pending);
+  endtask
+
+  task automatic bypass_burst(input int length);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      capture_count[slice] = 0;
+    end
+    burst_data = bypass_data;
+    burst_data0 = bypass_data0;
+    burst_command = 1'b0;
+    bypass_capture = 1'b1;
+    set_sources(100, POOL_BYPASS);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      source_budget[slice] = length;
+    end
+    tick(length + 4);
+    drain(200);
+    bypass_capture = 1'b0;
+    compare_results();
+  endtask
+
+  // After 16 cycles at the head of the queue, the command stops the admission of lookups and takes a slot
+  // directly behind one. Fields come from the old write data, so that lookup misses unless forced.
+  task automatic command_burst(input int stage, input int table_index, input logic [127:0] data,
+                               input bit force_fields);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      capture_count[slice] = 0;
+    end
+    burst_data = bypass_data;
+    burst_data0 = bypass_data0;
+    bypass_force = force_fields;
+    bypass_capture = 1'b1;
+    set_sources(100, POOL_BYPASS);
+    tick(COMMAND_LEAD);
+    burst_packet = make_packet(OP_WRITE, 2'(table_index), 4'(stage), 8'(free_row(stage, table_index)), 1'b0,
+                               data, filler());
+    burst_command = 1'b1;
+    push_packet(burst_packet, 0, -1);
+    wait_packets_sent(100);
+    tick(COMMAND_TAIL);
+    drain(200);
+    bypass_capture = 1'b0;
+    bypass_force = 1'b0;
+    compare_results();
+    burst_command = 1'b0;
+    bypass_data[stage] = data;
+    bypass_data0[stage] = data;
+    wait_settled();
+  endtask
+
+  // A read on slice 0 takes a slot directly behind a lookup, as a write does, and the next lookup follows it.
+  task automatic read_burst(input int stage, input int table_index, input logic way, input logic [127:0] data);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      capture_count[slice] = 0;
+    end
+    read_commands = 0;
+    burst_data = bypass_data;
+    burst_data0 = bypass_data0;
+    bypass_capture = 1'b1;
+    set_sources(100, POOL_BYPASS);
+    tick(COMMAND_LEAD);
+    burst_packet = make_packet(OP_READ, 2'(table_index), 4'(stage), 8'(random_below(ROWS)), way, data, filler());
+    burst_command = 1'b1;
+    burst_read = 1'b1;
+    push_packet(burst_packet, 0, -1);
+    wait_packets_sent(100);
+    tick(READ_TAIL);
+    drain(200);
+    bypass_capture = 1'b0;
+    reads_issued++;
+    if (read_commands != 1) begin
+      report_error($sformatf("bench: %0d read commands taken in a read burst, expected one", read_commands));
+    end
+    compare_results();
+    burst_command = 1'b0;
+    burst_read = 1'b0;
+    bypass_data0[stage] = data;
+    wait_settled();
+  endtask
+
+  // lookups that read tables
+  task automatic table_lookups(input string when);
+    int total;
+    int checked;
+    int unchecked_before;
+    total = 0;
+    unchecked_before = unchecked;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      total -= delivered[slice];
+    end
+    set_sources(100, POOL_BYPASS_TABLES);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      source_budget[slice] = TABLE_LOOKUPS;
+    end
+    tick(TABLE_LOOKUPS + 4);
+    drain(200);
+    for (int slice = 0; slice < SLICES; slice++) begin
+      total += delivered[slice];
+    end
+    checked = total - (unchecked - unchecked_before);
+    if (checked != SLICES * TABLE_LOOKUPS) begin
+      report_error($sformatf("%0d of %0d lookups %s checked against the tables", checked, SLICES * TABLE_LOOKUPS, when));
+    end
+    table_checked += checked;
+  endtask
+
+  // Bare lockup latches pass scan_in to scan_out in the same low phase; stitched chains deliver their old
+  // contents.
+  task automatic bypass_shift(output bit stitched);
+    real functional_period;
+    functional_period = period_ns;
+    stitched = 1'b0;
+    set_sinks(0);
+    test_mode = 1'b1;
+    tick(4);
+    @(posedge clk);
+    period_ns = SHIFT_PERIOD_NS;
+    @(posedge clk);
+    #(SHIFT_PERIOD_NS / 4.0);
+    scan_en = 1'b1;
+    for (int shift = 0; shift < BYPASS_SHIFTS; shift++) begin
+      @(negedge clk);
+      #(SHIFT_PERIOD_NS / 8.0);
+      scan_in = random_chains();
+      #(SHIFT_PERIOD_NS / 8.0);
+      if (scan_out !== scan_in) begin
+        stitched = 1'b1;
+      end
+    end
+    @(posedge clk);
+    #(SHIFT_PERIOD_NS / 4.0);
+    scan_en = 1'b0;
+    scan_in = '0;
+    if (stitched) begin
+      // reset in functional mode
+      rst_n = 1'b0;
+      period_ns = functional_period;
+      test_mode = 1'b0;
+      repeat (6) @(posedge clk);
+      #(period_ns / 4.0);
+      rst_n = 1'b1;
+      set_sinks(100);
+      wait_ready(20, "a core reset after the bypass shift");
+      return;
+    end
+    period_ns = functional_period;
+    tick(4);
+    set_sinks(100);
+  endtask
+
+  task automatic run_bypass();
+    bit stitched;
+    logic [31:0] fields;
+    if (cycle_limit < cycle + 30000) begin
+      cycle_limit = cycle + 30000;
+    end
+    drain(500);
+    wait_settled();
+
+    // rows undefined after BIST
+    bist_wipe(cycle);
+    wipe_release = cycle;
+
+    // shift sets the flag
+    bypass_shift(stitched);
+    if (stitched) begin
+      $display("bypass: the chains are stitched, so the shift has moved every register and no bypass result or read-back is compared");
+      return;
+    end
+
+    // tables and write data
+    for (int stage = 0; stage < STAGES; stage++) begin
+      bypass_way1_result[stage] = {1'b0, 15'(random64())};
+    end
+    write_bypass_tables();
+    design_write_data(0);
+    repeat (2) bypass_burst(BYPASS_BURST);
+    design_write_data(1);
+    repeat (2) bypass_burst(BYPASS_BURST);
+
+    // Writes of both tables behind way 0 hits show the enable and write bits in way 0's result, and
+    // behind misses in the range base.
+    fields = 32'(random64());
+    bypass_force_fields = fields;
+    command_burst(0, 0, bypass_design(0, fields), 1'b1);
+    command_burst(0, 1, bypass_design(0, fields), 1'b1);
+    command_burst(2, 0, bypass_design(2, 32'(random64())), 1'b0);
+    command_burst(4, 1, bypass_design(4, 32'(random64())), 1'b0);
+
+    // Read-backs of both ways and the range row at every stage. A read's data field shows in its read-back:
+    // the first round's are random and the second's their complements, so that each bit that no row bit
+    // folds into is read back as 0 and as 1; the last round's are designed write data.
+    for (int round = 0; round < READ_ROUNDS; round++) begin
+      for (int stage = 0; stage < STAGES; stage++) begin
+        for (int kind = 0; kind < 3; kind++) begin
+          logic [127:0] data;
+          if (round == 0) begin
+            data = {random64(), random64()};
+            read_first[stage][kind] = data;
+          end else if (round == 1) begin
+            data = ~read_first[stage][kind];
+          end else begin
+            data = bypass_design(stage, 32'(random64()));
+          end
+          read_burst(stage, (kind == 2) ? 1 : 0, 1'(kind == 1), data);
+        end
+      end
+    end
+
+    // bypass off, flag set
+    test_mode = 1'b0;
+    tick(4);
+    table_lookups("with test_mode low and the bypass flag set");
+
+    // bypass on again
+    test_mode = 1'b1;
+    tick(4);
+    bypass_burst(BYPASS_BURST / 2);
+
+    // Rows named in the 48 cycles before a core reset are undefined after it.
+    while (cycle - last_packet_cycle <= SETTLE_CYCLES) begin
+      tick(1);
+    end
+    core_reset(4);
+    wait_ready(20, "a core reset in test mode after the bypass");
+    table_lookups("after a core reset in test mode");
+
+    // back to functional mode
+    rst_n = 1'b0;
+    test_mode = 1'b0;
+    #(period_ns * 4);
+    rst_n = 1'b1;
+    wait_ready(20, "a core reset that left test mode after the bypass");
+
+    $display("bypass: %0d results compared with the bypass words (%0d way 0 hits, %0d way 1 hits, %0d range results), at least %0d expected",
+             bypass_compared, bypass_way0, bypass_way1, bypass_range, bypass_expected);
+    $display("bypass: behind a table command %0d way 0 hits and %0d range results; %0d lookups read the tables with the bypass off",
+             behind_command_way0, behind_command_range, table_checked);
+    if (bypass_compared < bypass_expected) begin
+      report_error($sformatf("%0d bypass results compared, expected at least %0d", bypass_compared, bypass_expected));
+    end
+    if (bypass_way0 == 0 || bypass_way1 == 0 || bypass_range == 0) begin
+      report_error("bench: the bypass results lack way 0 hits, way 1 hits or range results");
+    end
+    if (behind_command_way0 < 2 * SLICES || behind_command_range < 2 * SLICES) begin
+      report_error($sformatf("bench: %0d way 0 hits and %0d range results behind a table command, expected %0d of each",
+                             behind_command_way0, behind_command_range, 2 * SLICES));
+    end
+    $display("bypass: %0d of %0d read-backs checked with the bypass word of the lookup behind them (%0d exact way 0, %0d exact way 1, %0d range), each paired with its command by tag; %0d lookups taken behind a read left ahead of it",
+             reads_bypass_checked, reads_issued, reads_way0, reads_way1, reads_range, reads_lookups_ahead);
+    if (reads_issued != READ_ROUNDS * STAGES * 3 || reads_bypass_checked != reads_issued) begin
+      report_error($sformatf("%0d of %0d read-backs under the bypass checked, expected %0d", reads_bypass_checked,
+                             reads_issued, READ_ROUNDS * STAGES * 3));
+    end
   endtask
 
   task automatic run_reset_broadcast();

// simulation model of the kit's 256x64 macro, written from its LEF and Liberty pins

// accesses of every copy, by slice and stage, which the testbench compares with those that the traffic allows
package fakeram_256x64_access;
  localparam int SLICE_LIMIT = 8;
  localparam int STAGE_LIMIT = 8;
  longint reads [SLICE_LIMIT][STAGE_LIMIT];
  longint writes [SLICE_LIMIT][STAGE_LIMIT];
  int copies [SLICE_LIMIT][STAGE_LIMIT] = '{default: '{default: 0}};
endpackage

module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [63:0]   wd_in,
  output logic [63:0]   rd_out
);

  logic [63:0] memory [256];
  logic [63:0] stuck_one;
  logic [63:0] stuck_zero;
  int slice_index = -1;
  int stage = -1;
  bit counted = 1'b0;

  // first number after name in text, or -1
  function automatic int number_after(input string text, input string name);
    int position;
    int value;
    position = -1;
    for (int start = 0; start + name.len() <= text.len() && position < 0; start++) begin
      if (text.substr(start, start + name.len() - 1) == name) begin
        position = start + name.len();
      end
    end
    if (position < 0) begin
      return -1;
    end
    while (position < text.len() && (text[position] < "0" || text[position] > "9")) begin
      position++;
    end
    if (position >= text.len()) begin
      return -1;
    end
    value = 0;
    while (position < text.len() && text[position] >= "0" && text[position] <= "9") begin
      value = value * 10 + int'(text[position] - "0");
      position++;
    end
    return value;
  endfunction

  // +fault_macro=K:M[:B[:V]],... sticks read data bit B (default 0) at V (default 1) in macro M of slice K,
  // where macro 2s is the exact-match macro of stage s and 2s + 1 its range macro
  initial begin
    string list;
    int macro_index;
    int field [4];
    int count;
    byte character;
    stuck_one = '0;
    stuck_zero = '0;
    slice_index = number_after($sformatf("%m"), "g_slice");
    stage = number_after($sformatf("%m"), "g_stage");
    macro_index = (stage < 0) ? -1 : 2 * stage + 1;
    counted = slice_index >= 0 && slice_index < fakeram_256x64_access::SLICE_LIMIT && stage >= 0
              && stage < fakeram_256x64_access::STAGE_LIMIT;
    if (counted) begin
      fakeram_256x64_access::copies[slice_index][stage]++;
    end
    if ($test$plusargs("fault_list")) begin
      $display("macro slice %0d macro %0d: %m", slice_index, macro_index);
    end
    if ($value$plusargs("fault_macro=%s", list)) begin
      if (slice_index < 0 || macro_index < 0) begin
        $error("fault injection cannot tell the slice and stage of %m");
      end
      count = 0;
      field = '{0, 0, 0, 1};
      for (int position = 0; position <= list.len(); position++) begin
        character = (position < list.len()) ? list[position] : ",";
        if (character >= "0" && character <= "9") begin
          field[count] = field[count] * 10 + int'(character - "0");
        end else if (character == ":" && count < 3) begin
          count++;
          field[count] = 0;
        end else if (character == "," && count > 0) begin
          if (field[0] == slice_index && field[1] == macro_index) begin
            if (field[3] == 0) begin
              stuck_zero[field[2] % 64] = 1'b1;
            end else begin
              stuck_one[field[2] % 64] = 1'b1;
            end
            $display("fault: read data bit %0d of slice %0d macro %0d stuck at %0d (%m)", field[2] % 64,
                     slice_index, macro_index, field[3] != 0);
          end
          count = 0;
          field = '{0, 0, 0, 1};
        end else begin
          $error("+fault_macro=%s is not a list of slice:macro[:bit[:value]]", list);
          break;
        end
      end
    end
  end

  // whole-word write, read of the old word, output held while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= (memory[addr_in] & ~stuck_zero) | stuck_one;
    end
  end

  always @(posedge clk) begin
    if (counted && ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        fakeram_256x64_access::writes[slice_index][stage]++;
      end else begin
        fakeram_256x64_access::reads[slice_index][stage]++;
      end
    end
  end

endmodule

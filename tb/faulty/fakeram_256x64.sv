// simulation model of the kit's 256x64 macro, with one read data bit stuck at one in the instance
// named by +fault_instance, for the faulty-macro run
module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] memory [256];
  logic [63:0] stuck = '0;
  string instance_name;
  int bit_index;

  initial begin
    if ($test$plusargs("fault_list")) begin
      $display("macro fakeram_256x64 %m");
    end
    if ($value$plusargs("fault_instance=%s", instance_name) && instance_name == $sformatf("%m")) begin
      if (!$value$plusargs("fault_bit=%d", bit_index)) begin
        bit_index = 0;
      end
      stuck[bit_index % 64] = 1'b1;
      $display("fault: bit %0d of %m stuck at one", bit_index % 64);
    end
  end

  // whole-word write, read of the old word, output held while idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in] | stuck;
    end
  end

endmodule

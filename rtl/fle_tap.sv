module fle_tap
  import fle_pkg::*;
(
  input  logic                     tck,
  input  logic                     trst_n,
  input  logic                     tms,
  input  logic                     tdi,
  output logic                     tdo,
  output logic                     mbist_start,
  input  logic                     mbist_done,
  input  logic [SLICES*MACROS-1:0] mbist_fail
);

  localparam int STATUS_BITS = 1 + SLICES * MACROS;
  localparam int IDCODE_BITS = 32;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b0010;
  localparam logic [3:0] MBIST_STATUS = 4'b0011;

  localparam logic [IDCODE_BITS-1:0] DEVICE_ID = 32'h1F1E_0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t                   state;
  state_t                   state_next;
  logic [3:0]               instruction_shift;
  logic [3:0]               instruction;
  logic [STATUS_BITS-1:0]   data_shift;
  logic [STATUS_BITS-1:0]   data_shifted;
  logic                     done_sync;
  logic                     done_status;
  logic [SLICES*MACROS-1:0] fail_map;
  logic                     tap_reset;

  assign tap_reset = !trst_n;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= 4'b0001;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // updates take the falling edge inside Update-IR and Update-DR, as IEEE 1149.1 has them
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // status crossing, the fail map is taken when the synchronized done rises
  // and done_status follows one tck later, so a capture never pairs done with an older map
  fle_sync u_done_sync (
    .clk   (tck),
    .reset (tap_reset),
    .d     (mbist_done),
    .q     (done_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_status <= 1'b0;
      fail_map <= '0;
    end else begin
      done_status <= done_sync;
      if (done_sync && !done_status) begin
        fail_map <= mbist_fail;
      end
    end
  end

  // shift towards tdo, with tdi entering at the selected register's length
  always_comb begin
    data_shifted = {1'b0, data_shift[STATUS_BITS-1:1]};
    case (instruction)
      IDCODE: data_shifted[IDCODE_BITS-1] = tdi;
      MBIST_STATUS: data_shifted[STATUS_BITS-1] = tdi;
      default: data_shifted[0] = tdi;
    endcase
  end

  // data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift <= {{(STATUS_BITS - IDCODE_BITS){1'b0}}, DEVICE_ID};
        MBIST_CTRL: data_shift <= {{(STATUS_BITS - 1){1'b0}}, mbist_start};
        MBIST_STATUS: data_shift <= {fail_map, done_status};
        default: data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == MBIST_CTRL)) begin
      mbist_start <= data_shift[0];
    end
  end

  // tdo changes on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end
  end

endmodule

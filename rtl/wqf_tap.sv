// ---------------------------------------------------------------------------
// wqf_tap.sv   IEEE 1149.1 test access port
// ---------------------------------------------------------------------------

module wqf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_mode,
  output logic        mbist_start,
  input  logic        mbist_done_async,
  input  logic [11:0] mbist_fail,
  output logic        snapshot_request,
  input  logic        snapshot_ack_async,
  input  logic [63:0] snapshot
);

  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_COUNTERS     = 4'b1010;
  localparam logic [31:0] IDCODE          = 32'h1000_1001;

  logic        synchronized_trst_n;
  logic        tap_reset_n;
  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [63:0] data_shift;
  logic [63:0] data_shifted;
  logic [63:0] data_captured;
  logic        bypass_selected;
  logic        mbist_done;
  logic        snapshot_ack;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // TRST* acts at once, even with TCK stopped, and is released on TCK.
  // scan_mode holds the TAP out of reset so that its flops can shift.
  wqf_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_reset_sync (
    .clk         (tck),
    .rst_n_async (trst_n | scan_mode),
    .rst_n       (synchronized_trst_n)
  );

  assign tap_reset_n = synchronized_trst_n | scan_mode;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  wqf_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (tck),
    .d   ({snapshot_ack_async, mbist_done_async}),
    .q   ({snapshot_ack, mbist_done})
  );

  // Fail bits and the snapshot are taken only behind their synchronized
  // qualifier, because the core holds them stable only while it is high.
  always_comb begin
    case (instruction)
      IR_IDCODE:       data_captured = {32'd0, IDCODE};
      IR_MBIST_CTRL:   data_captured = {62'd0, snapshot_request, mbist_start};
      IR_MBIST_STATUS: data_captured = {50'd0, snapshot_ack, mbist_fail & {12{mbist_done}}, mbist_done};
      IR_COUNTERS:     data_captured = snapshot & {64{snapshot_ack}};
      default:         data_captured = 64'd0;
    endcase
  end

  // One shift register serves every instruction. TDI enters at the top bit of
  // the selected length, and the bits above it are never read.
  assign bypass_selected = (instruction != IR_IDCODE)
                         & (instruction != IR_MBIST_CTRL)
                         & (instruction != IR_MBIST_STATUS)
                         & (instruction != IR_COUNTERS);

  assign data_shifted = {tdi,
                         data_shift[63:33],
                         (instruction == IR_IDCODE) ? tdi : data_shift[32],
                         data_shift[31:15],
                         (instruction == IR_MBIST_STATUS) ? tdi : data_shift[14],
                         data_shift[13:3],
                         (instruction == IR_MBIST_CTRL) ? tdi : data_shift[2],
                         bypass_selected ? tdi : data_shift[1]};

  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      data_shift <= 64'd0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_captured;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // MBIST_CTRL update
  always_ff @(posedge tck or negedge tap_reset_n) begin
    if (!tap_reset_n) begin
      mbist_start      <= 1'b0;
      snapshot_request <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start      <= 1'b0;
      snapshot_request <= 1'b0;
    end else if ((state == UPDATE_DR) && (instruction == IR_MBIST_CTRL)) begin
      mbist_start      <= data_shift[0];
      snapshot_request <= data_shift[1];
    end
  end

  // ---------------------------------------------------------------------------
  // TDO
  // ---------------------------------------------------------------------------

  // No reset here: ASAP7 has no falling-edge flop with an asynchronous reset,
  // and TDO is only read in the shift states.
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else begin
      tdo <= data_shift[0];
    end
  end

endmodule

// ---------------------------------------------------------------------------
// tb_tap.sv   Unit testbench of the test access port
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_tap;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_COUNTERS     = 4'b1010;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        scan_mode = 1'b0;
  logic        mbist_start;
  logic        mbist_done_async = 1'b0;
  logic [11:0] mbist_fail = 12'ha5c;
  logic        snapshot_request;
  logic        snapshot_ack_async = 1'b0;
  logic [63:0] snapshot = 64'h0123_4567_89ab_cdef;

  int          errors = 0;
  int          tck_cycles = 0;
  realtime     last_fall = 0.0;

  wqf_tap dut (
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .scan_mode          (scan_mode),
    .mbist_start        (mbist_start),
    .mbist_done_async   (mbist_done_async),
    .mbist_fail         (mbist_fail),
    .snapshot_request   (snapshot_request),
    .snapshot_ack_async (snapshot_ack_async),
    .snapshot           (snapshot)
  );

  // TDO may move only on a falling edge of TCK, or when TRST* resets it
  always @(negedge tck) begin
    last_fall = $realtime;
  end

  always @(tdo) begin
    if (($realtime != last_fall) && (trst_n === 1'b1) && ($realtime > 0.0)) begin
      errors++;
      $display("ERROR %0t: tdo changed away from a falling edge of tck", $time);
    end
  end

  // ---------------------------------------------------------------------------
  // TAP access
  // ---------------------------------------------------------------------------

  // One 50 MHz TCK cycle. TMS and TDI are set while TCK is low, and TDO is
  // sampled just before the rising edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    tck = 1'b1;
    #10;
    tck = 1'b0;
    tck_cycles++;
  endtask

  task automatic clock_tms(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a scan back to Run-Test/Idle
  task automatic scan(input bit instruction_scan, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic sampled;
    data_out = '0;
    clock_tms(1'b1);
    if (instruction_scan) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      clock(bit_index == length - 1, data_in[bit_index], sampled);
      data_out[bit_index] = sampled;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [63:0] captured;
    scan(1'b1, 4, {60'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) begin
      errors++;
      $display("ERROR: Capture-IR shifted out %b", captured[3:0]);
    end
  endtask

  task automatic expect_dr(input int length, input logic [63:0] data_in, input logic [63:0] expected,
                           input string what);
    logic [63:0] captured;
    logic [63:0] mask;
    mask = (length == 64) ? {64{1'b1}} : ((64'd1 << length) - 64'd1);
    scan(1'b0, length, data_in, captured);
    if ((captured & mask) !== (expected & mask)) begin
      errors++;
      $display("ERROR: %s read %h, expected %h", what, captured & mask, expected & mask);
    end
  endtask

  task automatic check_idcode(input string what);
    expect_dr(32, 64'h0, 64'h1000_1001, what);
  endtask

  // Bypass delays TDI by one bit, and its captured value 0 leads
  task automatic check_bypass(input string what);
    logic [63:0] pattern;
    pattern = {$urandom, $urandom};
    expect_dr(40, pattern, {pattern[62:0], 1'b0}, what);
  endtask

  task automatic test_logic_reset_by_tms();
    repeat (5) clock_tms(1'b1);
    clock_tms(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [63:0] captured;

  initial begin
    // TRST* with TCK stopped, then two edges that the synchronizer absorbs
    #35;
    trst_n = 1'b1;
    #15;
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    check_idcode("IDCODE after trst_n");
    $display("IDCODE read after trst_n");

    load_instruction(IR_BYPASS);
    check_bypass("BYPASS");
    load_instruction(4'b0101);
    check_bypass("unused code 0101");
    load_instruction(4'b0000);
    check_bypass("unused code 0000");
    $display("BYPASS and unused codes give a one-bit register");

    // Five TMS-high clocks from the middle of an IR scan
    clock_tms(1'b1);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b1);
    clock_tms(1'b0);
    test_logic_reset_by_tms();
    check_idcode("IDCODE after five TMS-high clocks");
    load_instruction(IR_BYPASS);
    test_logic_reset_by_tms();
    check_idcode("IDCODE after five TMS-high clocks from BYPASS");
    load_instruction(IR_BYPASS);
    check_bypass("BYPASS after five TMS-high clocks");
    load_instruction(IR_IDCODE);
    check_idcode("IDCODE loaded by scan");
    $display("IDCODE and BYPASS read after five TMS-high clocks");

    // MBIST_CTRL updates and captures its own value
    load_instruction(IR_MBIST_CTRL);
    expect_dr(2, 64'b01, 64'b00, "MBIST_CTRL after reset");
    if ((mbist_start !== 1'b1) || (snapshot_request !== 1'b0)) begin
      errors++;
      $display("ERROR: MBIST_CTRL update gave start %b request %b", mbist_start, snapshot_request);
    end
    expect_dr(2, 64'b10, 64'b01, "MBIST_CTRL readback");
    if ((mbist_start !== 1'b0) || (snapshot_request !== 1'b1)) begin
      errors++;
      $display("ERROR: MBIST_CTRL update gave start %b request %b", mbist_start, snapshot_request);
    end

    // Status and counters read zero until their qualifier is seen
    load_instruction(IR_MBIST_STATUS);
    expect_dr(14, 64'h3fff, 64'h0, "MBIST_STATUS before done");
    mbist_done_async = 1'b1;
    snapshot_ack_async = 1'b1;
    expect_dr(14, 64'h0, {50'd0, 1'b1, 12'ha5c, 1'b1}, "MBIST_STATUS after done");
    if ((mbist_start !== 1'b0) || (snapshot_request !== 1'b1)) begin
      errors++;
      $display("ERROR: an MBIST_STATUS update changed MBIST_CTRL");
    end
    load_instruction(IR_COUNTERS);
    expect_dr(64, 64'h0, snapshot, "COUNTERS with ack");
    snapshot_ack_async = 1'b0;
    expect_dr(64, 64'h0, 64'h0, "COUNTERS without ack");
    $display("MBIST_CTRL, MBIST_STATUS and COUNTERS read as specified");

    // Test-Logic-Reset clears MBIST_CTRL
    load_instruction(IR_MBIST_CTRL);
    expect_dr(2, 64'b11, 64'b10, "MBIST_CTRL set both");
    test_logic_reset_by_tms();
    if ((mbist_start !== 1'b0) || (snapshot_request !== 1'b0)) begin
      errors++;
      $display("ERROR: Test-Logic-Reset left MBIST_CTRL set");
    end

    // scan_mode holds TRST* off, and TRST* acts with TCK stopped
    load_instruction(IR_MBIST_CTRL);
    expect_dr(2, 64'b01, 64'b00, "MBIST_CTRL start");
    scan_mode = 1'b1;
    #5 trst_n = 1'b0;
    #5;
    if (mbist_start !== 1'b1) begin
      errors++;
      $display("ERROR: trst_n reset the TAP in scan mode");
    end
    trst_n = 1'b1;
    #5 scan_mode = 1'b0;
    #5 trst_n = 1'b0;
    #1;
    if (mbist_start !== 1'b0) begin
      errors++;
      $display("ERROR: trst_n did not act at once");
    end
    #20 trst_n = 1'b1;
    clock_tms(1'b0);
    clock_tms(1'b0);
    clock_tms(1'b0);
    check_idcode("IDCODE after a second trst_n");

    if (errors != 0) begin
      $fatal(1, "FAIL tap: %0d errors", errors);
    end
    $display("PASS tap: %0d tck cycles", tck_cycles);
    $finish;
  end

endmodule

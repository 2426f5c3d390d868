// ---------------------------------------------------------------------------
// mbist_tb.sv   Memory test through the TAP on the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module mbist_tb;

  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;
  localparam int         STATUS_LENGTH   = 14;
  localparam int         MACROS          = 12;

  // March C- makes 10 accesses a word over 256 words, for each background
  localparam int         MARCH_CYCLES    = 5120;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic mac_clk  = 1'b0;
  logic tck      = 1'b0;

  always #0.5   core_clk = ~core_clk;
  always #0.588 mac_clk  = ~mac_clk;
  always #10    tck      = ~tck;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         core_rst_n = 1'b0;
  logic         mac_rst_n  = 1'b0;
  logic         trst_n     = 1'b0;
  logic         tms        = 1'b1;
  logic         tdi        = 1'b0;

  wire          host_rx_ready;
  wire          host_rd_valid;
  wire  [63:0]  host_rd_addr;
  wire  [2:0]   host_rd_len;
  wire  [7:0]   host_rd_tag;
  wire          host_cpl_ready;
  wire          desc_valid;
  wire  [575:0] desc_data;
  wire          pt_out_valid;
  wire  [575:0] pt_out_data;
  wire  [15:0]  scan_out;
  wire          tdo;

  // No traffic: the test owns every macro from its start
  darter_wqf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_rx_valid  (1'b0),
    .host_rx_ready  (host_rx_ready),
    .host_rx_data   (64'd0),
    .host_rx_last   (1'b0),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (1'b1),
    .host_rd_addr   (host_rd_addr),
    .host_rd_len    (host_rd_len),
    .host_rd_tag    (host_rd_tag),
    .host_cpl_valid (1'b0),
    .host_cpl_ready (host_cpl_ready),
    .host_cpl_data  (512'd0),
    .host_cpl_tag   (8'd0),
    .host_cpl_last  (1'b0),
    .host_cpl_err   (1'b0),
    .desc_valid     (desc_valid),
    .desc_ready     (1'b1),
    .desc_data      (desc_data),
    .mac_clk        (mac_clk),
    .mac_rst_n      (mac_rst_n),
    .pt_in_valid    (1'b0),
    .pt_in_data     (576'd0),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo)
  );

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------

  int unsigned core_cycle = 0;
  int          errors     = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // TMS and TDI change on the falling edge of TCK. TDO, which the TAP
  // changes on the falling edge, is taken on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle through Shift-IR and back, checking the capture value
  task automatic shift_ir(input logic [3:0] code);
    logic       unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== IR_CAPTURE) begin
      $display("FAIL instruction capture reads %b, %b expected", captured, IR_CAPTURE);
      errors++;
    end
  endtask

  // From Run-Test/Idle through Shift-DR and back. The readout cycle is the
  // core cycle of the last shift edge, the update cycle that of Update-DR.
  task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] captured,
                          output int unsigned readout_cycle, output int unsigned update_cycle);
    logic unused;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], captured[i]);
    end
    readout_cycle = core_cycle;
    tap_step(1'b1, 1'b0, unused);
    update_cycle = core_cycle;
    tap_step(1'b0, 1'b0, unused);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  int unsigned limit;
  int unsigned start_cycle;
  int unsigned readout_cycle;
  int unsigned update_cycle;
  int unsigned taken;
  int          polls;
  logic [63:0] captured;
  logic        unused;
  logic [13:0] status;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 50000;
    end

    // Resets
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    repeat (16) @(negedge mac_clk);
    mac_rst_n = 1'b1;
    repeat (16) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Test-Logic-Reset to Run-Test/Idle
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // Start: MBIST_CTRL from 0 to 1, which must read back 0 before it
    shift_ir(IR_MBIST_CTRL);
    shift_dr(2, 64'd1, captured, readout_cycle, update_cycle);
    start_cycle = update_cycle;
    if (captured[1:0] !== 2'b00) begin
      $display("FAIL MBIST_CTRL reads %b before the start", captured[1:0]);
      errors++;
    end
    $display("start written at core cycle %0d", start_cycle);

    // Poll MBIST_STATUS until done, or until the limit has passed
    shift_ir(IR_MBIST_STATUS);
    polls = 0;
    do begin
      shift_dr(STATUS_LENGTH, 64'd0, captured, readout_cycle, update_cycle);
      status = captured[13:0];
      polls++;
    end while (status[0] !== 1'b1 && readout_cycle - start_cycle <= limit);
    taken = readout_cycle - start_cycle;

    // Results
    $display("MBIST_STATUS %b after %0d polls, read %0d core cycles after the start", status, polls, taken);
    $display("%-6s %-24s %s", "bit", "macro", "result");
    for (int i = 0; i < MACROS; i++) begin
      $display("%-6d %-24s %s", i + 1,
               (i < 4) ? $sformatf("queue state %0d", i) : (i < 8) ? $sformatf("prefetch buffer %0d", i - 4)
                                                              : $sformatf("translation way %0d", i - 8),
               (status[i + 1] === 1'b0) ? "PASS" : "FAIL");
    end
    if (status[0] !== 1'b1) begin
      $display("FAIL memory test not done %0d core cycles after the start", taken);
      errors++;
    end else begin
      if (status[12:1] !== '0) begin
        $display("FAIL fail bits %b", status[12:1]);
        errors++;
      end
      if (taken > limit) begin
        $display("FAIL %0d cycles from start to readout, %0d at most", taken, limit);
        errors++;
      end
      if (taken < MARCH_CYCLES) begin
        $display("FAIL done after %0d cycles, sooner than March C- with two backgrounds allows", taken);
        errors++;
      end
    end
    $display("FIGURE mbist_cycles %0d", taken);
    $display("MBIST %s", (errors == 0) ? "PASS" : "FAIL");
    if (errors == 0) begin
      $finish;
    end else begin
      $fatal(1, "memory test failed");
    end
  end

endmodule

// ---------------------------------------------------------------------------
// reset_x_tb.sv   Control outputs known after reset, from all X
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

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

  // Valids low and data at 0 throughout; only the state starts unknown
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
    .tdi            (1'b0),
    .tdo            (tdo)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Each output is sampled at the opposite edge of its clock, from a start
  // cycle set after its reset until the end of the run.
  localparam int OUTPUTS = 7;

  string       names [OUTPUTS] = '{"host_rx_ready", "host_rd_valid", "host_cpl_ready", "desc_valid",
                                   "pt_out_valid", "scan_out", "tdo"};
  logic        armed [OUTPUTS];
  int unsigned samples [OUTPUTS];
  int unsigned unknown [OUTPUTS];
  realtime     first_unknown [OUTPUTS];
  int unsigned rises [OUTPUTS];
  logic [15:0] last_value [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      armed[i]         = 1'b0;
      samples[i]       = 0;
      unknown[i]       = 0;
      first_unknown[i] = 0;
      rises[i]         = 0;
      last_value[i]    = 'x;
    end
  end

  task automatic sample(input int index, input logic [15:0] value);
    if (!armed[index]) begin
      return;
    end
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown[index]++;
    end else if (last_value[index] === 16'd0 && value !== 16'd0) begin
      rises[index]++;
    end
    last_value[index] = value;
  endtask

  always @(negedge core_clk) begin
    sample(0, {15'd0, host_rx_ready});
    sample(1, {15'd0, host_rd_valid});
    sample(2, {15'd0, host_cpl_ready});
    sample(3, {15'd0, desc_valid});
    sample(5, scan_out);
  end

  always @(negedge mac_clk) begin
    sample(4, {15'd0, pt_out_valid});
  end

  // tdo changes on the falling edge of tck
  always @(posedge tck) begin
    sample(6, {15'd0, tdo});
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int unsigned core_cycles;
  int unsigned cycle = 0;
  int unsigned release_cycle = 0;
  int unsigned ready_cycle = 0;
  int          failures;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (release_cycle != 0 && ready_cycle == 0 && host_rx_ready === 1'b1) begin
      ready_cycle <= cycle;
    end
  end

  initial begin
    if (!$value$plusargs("core_cycles=%d", core_cycles)) begin
      core_cycles = 4600;
    end

    // scan_out is gated by scan_mode and must be known from the start
    @(negedge core_clk);
    armed[5] = 1'b1;

    // Three resets, each held for 16 cycles of its own clock
    fork
      begin
        repeat (16) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
        release_cycle = cycle;
        repeat (8) @(posedge core_clk);
        armed[0] = 1'b1;
        armed[1] = 1'b1;
        armed[2] = 1'b1;
        armed[3] = 1'b1;
      end
      begin
        repeat (16) @(posedge mac_clk);
        #0.2 mac_rst_n = 1'b1;
        repeat (8) @(posedge mac_clk);
        armed[4] = 1'b1;
      end
      begin
        repeat (2) @(posedge tck);
        #4 trst_n = 1'b1;
        repeat (8) @(posedge tck);
        armed[6] = 1'b1;
      end
    join

    // Through the sweep, then idle with tms held at 1 (Test-Logic-Reset)
    wait (cycle >= core_cycles);
    @(negedge core_clk);

    // Results
    failures = 0;
    $display("%-16s %8s %8s %6s %14s %6s", "output", "samples", "unknown", "rises", "first unknown", "last");
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%-16s %8d %8d %6d %14s %6h", names[i], samples[i], unknown[i], rises[i],
               unknown[i] ? $sformatf("%.3f ns", first_unknown[i]) : "-", last_value[i]);
    end
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0) begin
        $display("FAIL %s was never sampled", names[i]);
        failures++;
      end else if (unknown[i] != 0) begin
        $display("FAIL %s unknown in %0d of %0d samples, first at %.3f ns", names[i], unknown[i], samples[i],
                 first_unknown[i]);
        failures++;
      end else begin
        $display("PASS %s known in all %0d samples", names[i], samples[i]);
      end
    end
    if (ready_cycle == 0) begin
      $display("NOTE host_rx_ready did not rise in %0d core cycles", core_cycles);
    end else begin
      $display("NOTE host_rx_ready rose %0d core cycles after core_rst_n", ready_cycle - release_cycle);
    end
    $display("RESET_X %s", failures == 0 ? "PASS" : "FAIL");
    if (failures == 0) begin
      $finish;
    end else begin
      $fatal(1, "reset x failed");
    end
  end

endmodule

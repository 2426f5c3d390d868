// ---------------------------------------------------------------------------
// scan_shift_tb.sv   Shift through every scan chain of the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // ---------------------------------------------------------------------------
  // Clock and design
  // ---------------------------------------------------------------------------

  // Shift runs all three clocks from one 100 MHz waveform
  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               host_rx_ready;
  wire               host_rd_valid;
  wire  [63:0]       host_rd_addr;
  wire  [2:0]        host_rd_len;
  wire  [7:0]        host_rd_tag;
  wire               host_cpl_ready;
  wire               desc_valid;
  wire  [575:0]      desc_data;
  wire               pt_out_valid;
  wire  [575:0]      pt_out_data;
  wire               tdo;

  // Resets stay asserted: shift must not depend on them
  darter_wqf dut (
    .core_clk       (clk),
    .core_rst_n     (1'b0),
    .host_rx_valid  (1'b0),
    .host_rx_ready  (host_rx_ready),
    .host_rx_data   (64'd0),
    .host_rx_last   (1'b0),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (1'b0),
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
    .desc_ready     (1'b0),
    .desc_data      (desc_data),
    .mac_clk        (clk),
    .mac_rst_n      (1'b0),
    .pt_in_valid    (1'b0),
    .pt_in_data     (576'd0),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tck            (clk),
    .trst_n         (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo)
  );

  // ---------------------------------------------------------------------------
  // Chain description
  // ---------------------------------------------------------------------------

  int    flops        [CHAINS];
  int    listed       [CHAINS];
  int    lockups      [CHAINS];
  int    falling      [CHAINS];
  int    falling_late [CHAINS];
  bit    seen         [CHAINS];
  int    errors       = 0;

  task automatic read_description(input string path);
    int    file;
    int    line_number;
    int    chain;
    int    count;
    int    fields;
    int    rising_seen;
    string line;
    string word;
    string name;
    string tree;
    string clock_edge;
    string port_in;
    string port_out;

    for (int c = 0; c < CHAINS; c++) begin
      flops[c]        = 0;
      listed[c]       = 0;
      lockups[c]      = 0;
      falling[c]      = 0;
      falling_late[c] = 0;
      seen[c]         = 1'b0;
    end

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL chain description %s cannot be read", path);
      errors++;
      return;
    end

    chain       = -1;
    line_number = 0;
    rising_seen = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      word   = "";
      fields = $sscanf(line, "%s", word);
      if (fields < 1) begin
        continue;
      end

      if (word == "chain") begin
        fields = $sscanf(line, "chain %d", chain);
        if (chain < 0 || chain >= CHAINS || seen[chain]) begin
          $display("FAIL line %0d: chain %0d out of range or listed twice", line_number, chain);
          errors++;
          chain = -1;
          continue;
        end
        fields = $sscanf(line, "chain %d %s %s flops %d", count, port_in, port_out, flops[chain]);
        if (fields != 4) begin
          $display("FAIL line %0d: chain header not read: %s", line_number, line);
          errors++;
        end
        seen[chain] = 1'b1;
        rising_seen = 0;
      end else if (word == "flop" && chain >= 0) begin
        fields = $sscanf(line, " flop %s %s %s", name, tree, clock_edge);
        if (fields != 3 || (clock_edge != "rising" && clock_edge != "falling")) begin
          $display("FAIL line %0d: flop line not read: %s", line_number, line);
          errors++;
        end
        listed[chain]++;
        if (clock_edge == "falling") begin
          falling[chain]++;
          if (rising_seen) begin
            falling_late[chain]++;
          end
        end else begin
          rising_seen = 1;
        end
      end else if (word == "lockup" && chain >= 0) begin
        fields = $sscanf(line, " lockup %s %s", name, tree);
        if (fields != 2) begin
          $display("FAIL line %0d: lockup line not read: %s", line_number, line);
          errors++;
        end
        lockups[chain]++;
      end else if (word == "end" && chain >= 0) begin
        chain = -1;
      end else begin
        $display("FAIL line %0d: not understood: %s", line_number, line);
        errors++;
      end
    end
    $fclose(file);

    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $display("FAIL chain %0d is not described", c);
        errors++;
      end else if (listed[c] != flops[c] || flops[c] == 0) begin
        $display("FAIL chain %0d header gives %0d flops, %0d listed", c, flops[c], listed[c]);
        errors++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Flush: a walking one through zeros, then a walking zero through ones.
  // Then a pseudo-random stretch of its own for each chain.
  logic [CHAINS-1:0] stimulus [];
  logic [CHAINS-1:0] response [];
  int                flush_length;
  int                random_length;
  int                cycles;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic build_patterns(input int longest);
    logic [31:0] state [CHAINS];

    flush_length  = longest + 64;
    random_length = longest + 64;
    cycles        = flush_length + random_length + longest + 8;
    stimulus      = new[cycles];
    response      = new[cycles];

    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0101_0101);
    end
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k < flush_length / 2) begin
          stimulus[k][c] = (k == flush_length / 4);
        end else if (k < flush_length) begin
          stimulus[k][c] = (k != 3 * flush_length / 4);
        end else if (k < flush_length + random_length) begin
          state[c]       = xorshift(state[c]);
          stimulus[k][c] = state[c][31];
        end else begin
          stimulus[k][c] = 1'b0;
        end
      end
    end
  endtask

  // Mismatches of chain c when its output lags its input by lag cycles. Every
  // flop inverts, since the scan flops have only QN. Lockup latches do not.
  function automatic int mismatches(input int c, input int lag);
    int count;
    logic expected;
    count = 0;
    for (int k = 0; k < flush_length + random_length; k++) begin
      if (k + lag < cycles) begin
        expected = stimulus[k][c] ^ flops[c][0];
        if (response[k + lag][c] !== expected) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  string path;
  int    longest;
  int    failures;
  int    wrong;
  int    best_lag;
  int    best_wrong;
  string measured;
  string placement;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      path = "build/darter_wqf/scan_chains.txt";
    end
    read_description(path);
    if (errors != 0) begin
      $display("SCAN_SHIFT FAIL");
      $fatal(1, "chain description not read");
    end

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (flops[c] > longest) ? flops[c] : longest;
    end
    build_patterns(longest);

    // scan_in changes just after the falling edge, so that a falling-edge
    // flop at the head of a chain takes each bit one full cycle after it is
    // applied, like every rising-edge flop behind it.
    for (int j = 0; j < cycles; j++) begin
      @(negedge clk);
      #1;
      response[j] = scan_out;
      scan_in     = stimulus[j];
    end

    // Results
    failures = 0;
    $display("%-6s %6s %8s %8s %9s %9s %7s  %s", "chain", "flops", "lockups", "falling", "expected", "measured",
             "errors", "result");
    for (int c = 0; c < CHAINS; c++) begin
      wrong      = mismatches(c, flops[c]);
      best_lag   = -1;
      best_wrong = flush_length + random_length;
      for (int lag = ((flops[c] > 32) ? flops[c] - 32 : 1); lag <= flops[c] + 32; lag++) begin
        int count;
        count = mismatches(c, lag);
        if (count < best_wrong) begin
          best_wrong = count;
          best_lag   = lag;
        end
      end
      measured  = (best_wrong == 0) ? $sformatf("%0d", best_lag) : "none";
      placement = (falling[c] == 0) ? "-" : (falling_late[c] == 0) ? $sformatf("%0d head", falling[c])
                                                                    : $sformatf("%0d late", falling[c]);
      $display("%-6d %6d %8d %8s %9d %9s %7d  %s", c, flops[c], lockups[c], placement, flops[c], measured, wrong,
               (wrong == 0) ? "PASS" : "FAIL");
      if (wrong != 0) begin
        failures++;
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      wrong = mismatches(c, flops[c]);
      if (wrong == 0) begin
        $display("PASS chain %0d shifts %0d bits in %0d cycles", c, flush_length + random_length, flops[c]);
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles", c, wrong, flush_length + random_length,
                 flops[c]);
      end
    end
    $display("%0d chains, %0d cycles, %0d failed", CHAINS, cycles, failures);
    $display("SCAN_SHIFT %s", (failures == 0) ? "PASS" : "FAIL");
    if (failures == 0) begin
      $finish;
    end else begin
      $fatal(1, "scan shift failed");
    end
  end

endmodule

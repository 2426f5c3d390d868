// ---------------------------------------------------------------------------
// tb_passthru.sv   Unit testbench of the pass-through stages
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_passthru;

  localparam real HALF_PERIOD = 0.588;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         in_valid = 1'b0;
  logic [575:0] in_data = '0;
  logic         out_valid;
  logic [575:0] out_data;

  // History of the inputs as sampled at the last two edges
  logic         sampled_rst_n [2];
  logic         sampled_valid [2];
  logic [575:0] sampled_data [2];
  logic         sampled_scan [2];

  int errors = 0;
  int beats_out = 0;
  int edges = 0;

  wqf_passthru dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    edges <= edges + 1;
    sampled_rst_n[1] <= sampled_rst_n[0];
    sampled_valid[1] <= sampled_valid[0];
    sampled_data[1]  <= sampled_data[0];
    sampled_scan[1]  <= sampled_scan[0];
    sampled_rst_n[0] <= rst_n;
    sampled_valid[0] <= in_valid;
    sampled_data[0]  <= in_data;
    sampled_scan[0]  <= scan_en;
  end

  // A beat sampled at one edge leaves after the next, that is two cycles after
  // it was presented, unless the reset was seen at either edge. With the test
  // enable held, data moves every cycle whatever the valid.
  always @(negedge clk) begin
    logic expected_valid;
    if (edges >= 2) begin
      expected_valid = sampled_rst_n[0] & sampled_rst_n[1] & sampled_valid[1];
      if (out_valid !== expected_valid) begin
        errors++;
        $display("ERROR %0t: out_valid %b, expected %b", $time, out_valid, expected_valid);
      end
      if ((expected_valid || (sampled_scan[0] && sampled_scan[1])) && (out_data !== sampled_data[1])) begin
        errors++;
        $display("ERROR %0t: out_data differs from the input two cycles earlier", $time);
      end
      if (out_valid === 1'b1) begin
        beats_out++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  function automatic logic [575:0] random_beat();
    logic [575:0] value;
    for (int word = 0; word < 18; word++) begin
      value[word * 32 +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic drive(input logic valid);
    @(negedge clk);
    in_valid = valid;
    in_data  = random_beat();
  endtask

  int first_seen;
  int width;
  int start_edge;

  initial begin
    repeat (4) drive(1'b1);
    if (out_valid !== 1'b0) begin
      errors++;
      $display("ERROR: out_valid is %b during reset", out_valid);
    end
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) drive(1'b0);

    // Isolated beats, each timed from the cycle it is presented
    for (int beat = 0; beat < 20; beat++) begin
      drive(1'b1);
      start_edge = edges;
      drive(1'b0);
      first_seen = -1;
      width = 0;
      for (int cycle = 0; cycle < 6; cycle++) begin
        @(negedge clk);
        if (out_valid === 1'b1) begin
          width++;
          if (first_seen < 0) begin
            first_seen = edges - start_edge;
          end
        end
      end
      if ((first_seen != 2) || (width != 1)) begin
        errors++;
        $display("ERROR: isolated beat %0d left after %0d cycles for %0d cycles", beat, first_seen, width);
      end
    end
    $display("isolated beats: 20, delay 2 cycles, each valid for 1 cycle");

    // Random stream
    for (int cycle = 0; cycle < 400; cycle++) begin
      drive(($urandom % 10) < 7);
    end

    // Reset in mid-stream, then a beat in the first cycle after it
    for (int cycle = 0; cycle < 20; cycle++) begin
      drive(1'b1);
    end
    rst_n = 1'b0;
    for (int cycle = 0; cycle < 5; cycle++) begin
      drive(1'b1);
      if (out_valid !== 1'b0) begin
        errors++;
        $display("ERROR: out_valid is %b during reset", out_valid);
      end
    end
    @(negedge clk);
    rst_n    = 1'b1;
    in_valid = 1'b1;
    in_data  = random_beat();
    start_edge = edges;
    for (int cycle = 0; cycle < 20; cycle++) begin
      drive(($urandom % 2) == 1);
    end
    $display("reset in mid-stream: no beat during reset, first beat after it passed");

    // Test enable opens every gate
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 10; cycle++) begin
      drive(1'b0);
    end
    scan_en = 1'b0;
    repeat (4) drive(1'b0);

    if (errors != 0) begin
      $fatal(1, "FAIL passthru: %0d errors", errors);
    end
    $display("PASS passthru: %0d beats, %0d cycles", beats_out, edges);
    $finish;
  end

endmodule

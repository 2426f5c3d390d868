// ---------------------------------------------------------------------------
// seq_cells_tb.sv   Sequential cell models against the kit models
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module seq_cells_tb;

  localparam int CELLS = 33;
  localparam int STEPS = 20000;

  // One input changes at a time, so that no clock edge meets a data edge
  logic d      = 1'b0;
  logic se     = 1'b0;
  logic si     = 1'b0;
  logic ena    = 1'b0;
  logic clk    = 1'b0;
  logic resetn = 1'b1;
  logic setn   = 1'b1;

  wire [CELLS-1:0] kit;
  wire [CELLS-1:0] twin;
  string           names [CELLS];

  // ---------------------------------------------------------------------------
  // Cell pairs
  // ---------------------------------------------------------------------------

  `define FLOP_PAIR(index, cell, pin) \
    cell kit_``index (.pin(kit[index]), .D(d), .CLK(clk)); \
    twin_``cell twin_``index (.pin(twin[index]), .D(d), .CLK(clk)); \
    initial names[index] = `"cell`";

  `define SCAN_PAIR(index, cell) \
    cell kit_``index (.QN(kit[index]), .D(d), .SE(se), .SI(si), .CLK(clk)); \
    twin_``cell twin_``index (.QN(twin[index]), .D(d), .SE(se), .SI(si), .CLK(clk)); \
    initial names[index] = `"cell`";

  `define GATE_PAIR(index, cell) \
    cell kit_``index (.GCLK(kit[index]), .ENA(ena), .SE(se), .CLK(clk)); \
    twin_``cell twin_``index (.GCLK(twin[index]), .ENA(ena), .SE(se), .CLK(clk)); \
    initial names[index] = `"cell`";

  `FLOP_PAIR(0,  DFFHQNx1_ASAP7_75t_R, QN)
  `FLOP_PAIR(1,  DFFHQNx2_ASAP7_75t_R, QN)
  `FLOP_PAIR(2,  DFFHQNx3_ASAP7_75t_R, QN)
  `FLOP_PAIR(3,  DFFHQx4_ASAP7_75t_R,  Q)
  `FLOP_PAIR(4,  DFFLQNx1_ASAP7_75t_R, QN)
  `FLOP_PAIR(5,  DFFLQNx2_ASAP7_75t_R, QN)
  `FLOP_PAIR(6,  DFFLQNx3_ASAP7_75t_R, QN)
  `FLOP_PAIR(7,  DFFLQx4_ASAP7_75t_R,  Q)
  `FLOP_PAIR(8,  DHLx1_ASAP7_75t_R,    Q)
  `FLOP_PAIR(9,  DHLx2_ASAP7_75t_R,    Q)
  `FLOP_PAIR(10, DHLx3_ASAP7_75t_R,    Q)
  `FLOP_PAIR(11, DLLx1_ASAP7_75t_R,    Q)
  `FLOP_PAIR(12, DLLx2_ASAP7_75t_R,    Q)
  `FLOP_PAIR(13, DLLx3_ASAP7_75t_R,    Q)
  `SCAN_PAIR(14, SDFHx1_ASAP7_75t_R)
  `SCAN_PAIR(15, SDFHx2_ASAP7_75t_R)
  `SCAN_PAIR(16, SDFHx3_ASAP7_75t_R)
  `SCAN_PAIR(17, SDFHx4_ASAP7_75t_R)
  `SCAN_PAIR(18, SDFLx1_ASAP7_75t_R)
  `SCAN_PAIR(19, SDFLx2_ASAP7_75t_R)
  `SCAN_PAIR(20, SDFLx3_ASAP7_75t_R)
  `SCAN_PAIR(21, SDFLx4_ASAP7_75t_R)
  `GATE_PAIR(22, ICGx1_ASAP7_75t_R)
  `GATE_PAIR(23, ICGx2_ASAP7_75t_R)
  `GATE_PAIR(24, ICGx2p67DC_ASAP7_75t_R)
  `GATE_PAIR(25, ICGx3_ASAP7_75t_R)
  `GATE_PAIR(26, ICGx4DC_ASAP7_75t_R)
  `GATE_PAIR(27, ICGx4_ASAP7_75t_R)
  `GATE_PAIR(28, ICGx5_ASAP7_75t_R)
  `GATE_PAIR(29, ICGx5p33DC_ASAP7_75t_R)
  `GATE_PAIR(30, ICGx6p67DC_ASAP7_75t_R)
  `GATE_PAIR(31, ICGx8DC_ASAP7_75t_R)

  DFFASRHQNx1_ASAP7_75t_R kit_32 (.QN(kit[32]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));
  twin_DFFASRHQNx1_ASAP7_75t_R twin_32 (.QN(twin[32]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));
  initial names[32] = "DFFASRHQNx1_ASAP7_75t_R";

  // ---------------------------------------------------------------------------
  // Stimulus and comparison
  // ---------------------------------------------------------------------------

  int unsigned compared   [CELLS];
  int unsigned mismatched [CELLS];
  int unsigned pick;
  int          failures;

  initial begin
    for (int i = 0; i < CELLS; i++) begin
      compared[i]   = 0;
      mismatched[i] = 0;
    end

    // RESETN and SETN are never low together in the design, nor here
    for (int step = 0; step < STEPS; step++) begin
      #1;
      pick = $urandom_range(9);
      case (pick)
        0, 1, 2: clk = ~clk;
        3:       d   = ~d;
        4:       se  = ~se;
        5:       si  = ~si;
        6:       ena = ~ena;
        7:       if (setn) resetn = ~resetn;
        8:       if (resetn) setn = ~setn;
        default: d   = $urandom_range(1);
      endcase
      #0.5;

      // Outputs count once every cell has been clocked with known inputs
      if (step >= 64) begin
        for (int i = 0; i < CELLS; i++) begin
          compared[i]++;
          if (kit[i] !== twin[i]) begin
            if (mismatched[i] == 0) begin
              $display("FAIL %s: kit %b, model %b at %.1f ns", names[i], kit[i], twin[i], $realtime);
            end
            mismatched[i]++;
          end
        end
      end
    end

    failures = 0;
    for (int i = 0; i < CELLS; i++) begin
      if (mismatched[i] != 0 || compared[i] == 0) begin
        failures++;
      end
    end
    $display("%0d cells, %0d samples each, %0d differ from the kit", CELLS, compared[0], failures);
    $display("SEQ_CELLS %s", failures == 0 ? "PASS" : "FAIL");
    if (failures == 0) begin
      $finish;
    end else begin
      $fatal(1, "seq cells failed");
    end
  end

endmodule

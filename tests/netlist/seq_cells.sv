// ---------------------------------------------------------------------------
// seq_cells.sv   ASAP7 sequential cells for Verilator netlist runs
// ---------------------------------------------------------------------------

// The sequential primitive tables of the kit models run as blocking logic in
// this simulator, so in a shift register every flop takes its neighbour's new
// value and the chain collapses. These modules stand in for the kit's
// sequential cells in the compiled runs only. seq_cells_tb.sv compares each
// with its kit model in Icarus, where SEQ_CELLS_TWIN renames them.

`ifdef SEQ_CELLS_TWIN
`define SEQ_CELL(name) twin_``name
`else
`define SEQ_CELL(name) name
`endif

// ---------------------------------------------------------------------------
// Flops
// ---------------------------------------------------------------------------

`define FLOP(name, clock_edge, output_pin, value) \
module `SEQ_CELL(name) (output logic output_pin, input logic D, input logic CLK); \
  always_ff @(clock_edge CLK) output_pin <= value; \
endmodule

`FLOP(DFFHQNx1_ASAP7_75t_R, posedge, QN, ~D)
`FLOP(DFFHQNx2_ASAP7_75t_R, posedge, QN, ~D)
`FLOP(DFFHQNx3_ASAP7_75t_R, posedge, QN, ~D)
`FLOP(DFFHQx4_ASAP7_75t_R,  posedge, Q,  D)
`FLOP(DFFLQNx1_ASAP7_75t_R, negedge, QN, ~D)
`FLOP(DFFLQNx2_ASAP7_75t_R, negedge, QN, ~D)
`FLOP(DFFLQNx3_ASAP7_75t_R, negedge, QN, ~D)
`FLOP(DFFLQx4_ASAP7_75t_R,  negedge, Q,  D)

// SETN wins over RESETN, as in the kit's table
module `SEQ_CELL(DFFASRHQNx1_ASAP7_75t_R) (output logic QN, input logic D, input logic RESETN, input logic SETN,
                                         input logic CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// ---------------------------------------------------------------------------
// Scan flops
// ---------------------------------------------------------------------------

`define SCAN_FLOP(name, clock_edge) \
module `SEQ_CELL(name) (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
  always_ff @(clock_edge CLK) QN <= ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// ---------------------------------------------------------------------------
// Latches
// ---------------------------------------------------------------------------

`define LATCH(name, open) \
module `SEQ_CELL(name) (output logic Q, input logic D, input logic CLK); \
  always_latch if (open) Q <= D; \
endmodule

`LATCH(DHLx1_ASAP7_75t_R, CLK)
`LATCH(DHLx2_ASAP7_75t_R, CLK)
`LATCH(DHLx3_ASAP7_75t_R, CLK)
`LATCH(DLLx1_ASAP7_75t_R, !CLK)
`LATCH(DLLx2_ASAP7_75t_R, !CLK)
`LATCH(DLLx3_ASAP7_75t_R, !CLK)

// ---------------------------------------------------------------------------
// Clock gates
// ---------------------------------------------------------------------------

`define CLOCK_GATE(name) \
module `SEQ_CELL(name) (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

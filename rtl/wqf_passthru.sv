// ---------------------------------------------------------------------------
// wqf_passthru.sv   Two-stage pass-through of the MAC receive bus
// ---------------------------------------------------------------------------

module wqf_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [575:0] in_data,
  output logic         out_valid,
  output logic [575:0] out_data
);

  localparam int GROUPS      = 8;
  localparam int GROUP_WIDTH = 72;

  logic         first_valid;
  logic [575:0] first_data;
  logic         first_enable;
  logic         second_enable;

  // ---------------------------------------------------------------------------
  // Valid flops
  // ---------------------------------------------------------------------------

  // Valid runs on the free clock. Behind a gate enabled by valid, a single
  // beat would leave valid stuck at 1 and repeat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      first_valid <= in_valid;
      out_valid   <= first_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Data flops
  // ---------------------------------------------------------------------------

  assign first_enable  = in_valid & rst_n;
  assign second_enable = first_valid;

  // One gate per 72-bit group keeps each gated branch small for the clock tree
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic                   first_clk;
    logic                   second_clk;
    logic [GROUP_WIDTH-1:0] first_group;
    logic [GROUP_WIDTH-1:0] second_group;

    wqf_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (first_enable),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    wqf_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_enable),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_group <= in_data[group * GROUP_WIDTH +: GROUP_WIDTH];
    end

    always_ff @(posedge second_clk) begin
      second_group <= first_data[group * GROUP_WIDTH +: GROUP_WIDTH];
    end

    assign first_data[group * GROUP_WIDTH +: GROUP_WIDTH] = first_group;
    assign out_data[group * GROUP_WIDTH +: GROUP_WIDTH]   = second_group;
  end

endmodule

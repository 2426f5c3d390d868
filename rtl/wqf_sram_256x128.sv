// ---------------------------------------------------------------------------
// wqf_sram_256x128.sv   256x128 macro with BIST collar
// ---------------------------------------------------------------------------

module wqf_sram_256x128 (
  input  logic                    clk,
  input  logic                    ce,
  input  logic                    we,
  input  logic [7:0]              addr,
  input  logic [127:0]            wdata,
  output logic [127:0]            rdata,
  input  wqf_bist_pkg::bist_cmd_t bist_cmd,
  output logic                    bist_fail
);

  localparam int               WIDTH       = 128;
  localparam logic [WIDTH-1:0] ODD_COLUMNS = {(WIDTH / 2){2'b10}};

  logic             command_access;
  logic             command_write;
  logic [7:0]       command_address;
  logic             command_background;
  logic             command_checkerboard;
  logic             command_compare;
  logic             command_expected;
  logic             command_clear_fail;
  logic [WIDTH-1:0] write_pattern;

  logic             compare_pending;
  logic             compare_expected;
  logic             compare_checkerboard;
  logic             compare_row_odd;
  logic [WIDTH-1:0] expected_pattern;
  logic             miscompare;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;

  // ---------------------------------------------------------------------------
  // Command stage
  // ---------------------------------------------------------------------------

  // The controller sits at the die centre, up to 200 um away, so the broadcast
  // is registered here before it reaches the macro pins.
  always_ff @(posedge clk) begin
    command_access       <= bist_cmd.access;
    command_write        <= bist_cmd.write;
    command_address      <= bist_cmd.address;
    command_background   <= bist_cmd.background;
    command_checkerboard <= bist_cmd.checkerboard;
    command_compare      <= bist_cmd.compare;
    command_expected     <= bist_cmd.expected;
    command_clear_fail   <= bist_cmd.clear_fail;
  end

  // Checkerboard flips on row bit 0 and column bit 0
  assign write_pattern = {WIDTH{command_background}}
                       ^ ({WIDTH{command_checkerboard}} & (ODD_COLUMNS ^ {WIDTH{command_address[0]}}));

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------

  // Select is taken from the controller unregistered, so that case analysis on
  // its one register reaches these multiplexers. The controller holds access
  // low in the cycles around every change of select.
  assign macro_ce    = bist_cmd.select ? command_access : ce;
  assign macro_we    = bist_cmd.select ? command_write : we;
  assign macro_addr  = bist_cmd.select ? command_address : addr;
  assign macro_wdata = bist_cmd.select ? write_pattern : wdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    compare_pending      <= command_access & ~command_write & command_compare;
    compare_expected     <= command_expected;
    compare_checkerboard <= command_checkerboard;
    compare_row_odd      <= command_address[0];
  end

  assign expected_pattern = {WIDTH{compare_expected}}
                          ^ ({WIDTH{compare_checkerboard}} & (ODD_COLUMNS ^ {WIDTH{compare_row_odd}}));

  assign miscompare = compare_pending & (|(rdata ^ expected_pattern));

  // Sticky fail
  always_ff @(posedge clk) begin
    if (command_clear_fail) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= bist_fail | miscompare;
    end
  end

endmodule

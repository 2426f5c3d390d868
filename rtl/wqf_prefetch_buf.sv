// ---------------------------------------------------------------------------
// wqf_prefetch_buf.sv   Prefetch buffer with alternating write and read slots
// ---------------------------------------------------------------------------

module wqf_prefetch_buf
  import wqf_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  wqf_bist_pkg::bist_cmd_t bist_cmd,
  output logic [3:0]              bist_fail,

  output logic                    write_phase,

  input  logic                    write_valid,
  input  logic [SLOT_BITS-1:0]    write_slot,
  input  logic [511:0]            write_data,

  input  logic                    output_read,
  input  logic [SLOT_BITS-1:0]    output_slot,
  input  logic                    reread_read,
  input  logic [SLOT_BITS-1:0]    reread_slot,
  output logic                    reread_grant,
  output logic [511:0]            read_data
);

  logic                 access;
  logic                 write;
  logic [SLOT_BITS-1:0] row;

  // Writes take the even cycles and reads the odd ones, so one descriptor
  // can enter and one leave every two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= !write_phase;
    end
  end

  assign reread_grant = !write_phase && reread_read && !output_read;

  always_comb begin
    access = 1'b0;
    write  = 1'b0;
    row    = output_slot;
    if (write_phase) begin
      access = write_valid;
      write  = 1'b1;
      row    = write_slot;
    end else if (output_read) begin
      access = 1'b1;
    end else if (reread_read) begin
      access = 1'b1;
      row    = reread_slot;
    end
  end

  for (genvar macro = 0; macro < 4; macro++) begin : g_macro
    wqf_sram_256x128 u_row (
      .clk       (clk),
      .ce        (access),
      .we        (write),
      .addr      (row),
      .wdata     (write_data[macro * 128 +: 128]),
      .rdata     (read_data[macro * 128 +: 128]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[macro])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(output_read && write_phase));
    end
  end

endmodule

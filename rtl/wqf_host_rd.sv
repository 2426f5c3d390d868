// ---------------------------------------------------------------------------
// wqf_host_rd.sv   Descriptor and translation read requests
// ---------------------------------------------------------------------------

module wqf_host_rd
  import wqf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                open,

  input  logic                issue_valid,
  input  logic [57:0]         issue_line,
  input  logic [3:0]          issue_count,
  input  logic [TAG_BITS-1:0] issue_tag,
  output logic                issue_room,

  input  logic                table_valid,
  input  logic [57:0]         table_line,
  input  logic [TAG_BITS-1:0] table_tag,
  output logic                table_ready,

  output logic                host_rd_valid,
  input  logic                host_rd_ready,
  output logic [63:0]         host_rd_addr,
  output logic [2:0]          host_rd_len,
  output logic [TAG_BITS-1:0] host_rd_tag
);

  localparam int DEPTH = 4;

  logic [57:0]         fifo_line  [DEPTH];
  logic [2:0]          fifo_len   [DEPTH];
  logic [TAG_BITS-1:0] fifo_tag   [DEPTH];
  logic [1:0]          fifo_read;
  logic [1:0]          fifo_write;
  logic [2:0]          fifo_fill;
  logic                load;
  logic                load_table;
  logic                load_issue;

  // ---------------------------------------------------------------------------
  // Descriptor read queue
  // ---------------------------------------------------------------------------

  // Issued reads cannot wait, so the scheduler sees room for the one in the
  // issue stage and one more.
  assign issue_room = (fifo_fill + 3'(issue_valid)) <= 3'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read  <= '0;
      fifo_write <= '0;
      fifo_fill  <= '0;
    end else begin
      fifo_read  <= fifo_read + 2'(load_issue);
      fifo_write <= fifo_write + 2'(issue_valid);
      fifo_fill  <= fifo_fill + 3'(issue_valid) - 3'(load_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      fifo_line[fifo_write] <= issue_line;
      fifo_len[fifo_write]  <= 3'(issue_count - 4'd1);
      fifo_tag[fifo_write]  <= issue_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  // The port register takes the next request in the edge that transfers the
  // current one, so host_rd_ready reaches its load enable. Translation reads
  // go first because descriptors wait on them.
  assign load        = open && (!host_rd_valid || host_rd_ready);
  assign load_table  = load && table_valid;
  assign load_issue  = load && !table_valid && (fifo_fill != '0);
  assign table_ready = load_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_rd_valid <= 1'b0;
    end else if (!open) begin
      host_rd_valid <= 1'b0;
    end else if (load) begin
      host_rd_valid <= load_table || load_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (load_table) begin
      host_rd_addr <= {table_line, 6'd0};
      host_rd_len  <= 3'd0;
      host_rd_tag  <= table_tag;
    end else if (load_issue) begin
      host_rd_addr <= {fifo_line[fifo_read], 6'd0};
      host_rd_len  <= fifo_len[fifo_read];
      host_rd_tag  <= fifo_tag[fifo_read];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_valid && (fifo_fill == 3'(DEPTH))));
    end
  end

endmodule

// ---------------------------------------------------------------------------
// fakeram_256x64_stuck.v   256x64 macro model with one stuck cell
// ---------------------------------------------------------------------------

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS          = 64;
  parameter WORD_DEPTH    = 256;
  parameter ADDR_WIDTH    = 8;
  parameter STUCK_ADDRESS = 8'h5a;
  parameter STUCK_BIT     = 17;

  output reg [BITS-1:0]       rd_out;
  input      [ADDR_WIDTH-1:0] addr_in;
  input                       we_in;
  input      [BITS-1:0]       wd_in;
  input                       clk;
  input                       ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  reg            faulty;
  reg            stuck_value;

  integer word;
  integer value;
  integer offset;
  string  path;
  string  target;

  // Fault selection
  // Only the instance whose path ends in +stuck_macro=NAME gets the fault, so
  // that every other 256x64 macro of the same build stays correct.
  // +stuck_value=0 selects stuck-at-0, the default is stuck-at-1.
  initial begin
    faulty      = 1'b0;
    stuck_value = 1'b1;
    path        = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", target)) begin
      offset = path.len() - target.len();
      if (offset == 0) begin
        faulty = (path == target);
      end else if (offset > 0) begin
        faulty = (path.substr(offset, path.len() - 1) == target) && (path.substr(offset - 1, offset - 1) == ".");
      end
    end
    if ($value$plusargs("stuck_value=%d", value)) begin
      stuck_value = (value != 0);
    end
    if (faulty) begin
      $display("fakeram_256x64: %s bit %0d of word %0d stuck at %0d", path, STUCK_BIT, STUCK_ADDRESS, stuck_value);
    end
  end

  function [BITS-1:0] stored;
    input [ADDR_WIDTH-1:0] address;
    begin
      stored = mem[address];
      if (faulty && (address == STUCK_ADDRESS)) begin
        stored[STUCK_BIT] = stuck_value;
      end
    end
  endfunction

  // Same behaviour as the correct model, apart from the stuck cell
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= stored(addr_in);
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule

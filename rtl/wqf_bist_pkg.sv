// ---------------------------------------------------------------------------
// wqf_bist_pkg.sv   Memory BIST command broadcast to the collars
// ---------------------------------------------------------------------------

package wqf_bist_pkg;

  // The collar registers every field but select, which drives its macro pin
  // multiplexer straight from the controller so that case analysis on that one
  // register fixes the multiplexers in the BIST mode.
  typedef struct packed {
    logic       select;
    logic       access;
    logic       write;
    logic [7:0] address;
    logic       background;
    logic       checkerboard;
    logic       compare;
    logic       expected;
    logic       clear_fail;
  } bist_cmd_t;

endpackage

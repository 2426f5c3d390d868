// ---------------------------------------------------------------------------
// wqf_cpl_rx.sv   Completion intake, tag lookup and buffer writes
// ---------------------------------------------------------------------------

module wqf_cpl_rx
  import wqf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   open,
  input  logic                   write_phase,

  input  logic                   host_cpl_valid,
  output logic                   host_cpl_ready,
  input  logic [511:0]           host_cpl_data,
  input  logic [TAG_BITS-1:0]    host_cpl_tag,
  input  logic                   host_cpl_last,
  input  logic                   host_cpl_err,

  // Tag lookup
  output logic                   beat_valid,
  output logic [TAG_BITS-1:0]    beat_tag,
  output logic                   beat_last,
  input  logic                   beat_descriptor,
  input  logic                   beat_unknown,
  input  logic [SLOT_BITS-1:0]   beat_slot,

  // Walk to the next slot of the read
  output logic                   walk_valid,
  output logic [TAG_BITS-1:0]    walk_tag,
  output logic [SLOT_BITS-1:0]   walk_slot,
  output logic [SLOT_BITS-1:0]   walk_current,
  input  logic [SLOT_BITS-1:0]   walk_next,
  input  logic                   walk_gen,

  // Table read data
  output logic                   table_valid,
  output logic [TAG_BITS-1:0]    table_tag,
  output logic                   table_error,
  output logic [511:0]           table_data,

  // Buffer write slot
  output logic                   write_valid,
  output logic [SLOT_BITS-1:0]   write_slot,
  output logic                   write_gen,
  output logic                   write_fresh,
  output logic                   write_error,
  output logic                   write_fault,
  output logic [511:0]           write_data,

  // Lookup of the snooped buffer address
  output logic                   snoop_valid,
  output logic [SLOT_BITS-1:0]   snoop_slot,
  output logic                   snoop_gen,
  output logic [35:0]            snoop_page,
  output logic                   snoop_recent,
  output logic [WAY_BITS-1:0]    snoop_way,

  // Page of the latest lookup that hit
  input  logic                   recent_valid,
  input  logic [35:0]            recent_page,
  input  logic [WAY_BITS-1:0]    recent_way,

  // Slots named by waiting beats
  output logic [4:0]             guard_valid,
  output logic [4:0][SLOT_BITS-1:0] guard_slot,

  output logic                   dropped
);

  localparam int DEPTH = 4;

  // Port registers
  logic                 cpl_valid;
  logic [511:0]         cpl_data;
  logic [TAG_BITS-1:0]  cpl_tag;
  logic                 cpl_last;
  logic                 cpl_err;
  logic                 cpl_ready;
  logic                 beat;

  // Walk stage
  logic                 walking;
  logic [TAG_BITS-1:0]  walking_tag;
  logic                 walking_last;
  logic [SLOT_BITS-1:0] walking_slot;
  logic [1:0]           walking_entry;
  logic [SLOT_BITS-1:0] slot_now;

  // Skid
  logic [511:0]         skid_data  [DEPTH];
  logic [SLOT_BITS-1:0] skid_slot  [DEPTH];
  logic [DEPTH-1:0]     skid_gen;
  logic [DEPTH-1:0]     skid_error;
  logic [DEPTH-1:0]     skid_valid;
  logic [1:0]           skid_read;
  logic [1:0]           skid_write;
  logic [2:0]           skid_fill;
  logic [DEPTH-1:0]     skid_fault;
  logic [DEPTH-1:0]     skid_recent;
  logic [WAY_BITS-1:0]  skid_way   [DEPTH];
  logic                 beat_recent;
  logic                 push;
  logic                 pop;

  // Head entry, registered a cycle ahead for the slot table and the lookup
  logic [1:0]           next_read;
  logic [DEPTH-1:0]     read_line;
  logic                 next_error;
  logic                 next_fault;
  logic [2:0]           next_fill;
  logic                 next_pushed;
  logic                 head_fresh;
  logic [SLOT_BITS-1:0] head_slot;
  logic                 head_gen;
  logic                 head_error;
  logic                 head_fault;
  logic [47:12]         head_page;
  logic                 head_recent;
  logic [WAY_BITS-1:0]  head_way;

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    cpl_valid <= host_cpl_valid;
    cpl_data  <= host_cpl_data;
    cpl_tag   <= host_cpl_tag;
    cpl_last  <= host_cpl_last;
    cpl_err   <= host_cpl_err;
  end

  assign beat = cpl_valid & cpl_ready;

  // Ready is registered, so it falls when three entries are taken, counting
  // a descriptor beat in the lookup stage, and the beat at the pins still
  // fits. Table and dropped beats never enter the skid and are not counted,
  // so that they do not hold back the beat behind them and leave a write
  // slot empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_cpl_ready <= 1'b0;
      cpl_ready      <= 1'b0;
    end else begin
      host_cpl_ready <= open && ((skid_fill + 3'(push)) < 3'd3);
      cpl_ready      <= host_cpl_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag lookup
  // ---------------------------------------------------------------------------

  assign beat_valid = beat;
  assign beat_tag   = cpl_tag;
  assign beat_last  = cpl_last;

  // A beat right behind one of its own tag takes the slot that the walk
  // stage is reading out of the list
  assign slot_now = (walking && !walking_last && (walking_tag == cpl_tag)) ? walk_next : beat_slot;
  assign push     = beat_descriptor;
  assign dropped  = beat_unknown;

  assign table_valid = beat;
  assign table_tag   = cpl_tag;
  assign table_error = cpl_err;
  assign table_data  = cpl_data;

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
    end else begin
      walking <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      walking_tag   <= cpl_tag;
      walking_last  <= cpl_last;
      walking_slot  <= slot_now;
      walking_entry <= skid_write;
    end
  end

  assign walk_valid   = walking && !walking_last;
  assign walk_tag     = walking_tag;
  assign walk_slot    = walk_next;
  assign walk_current = walking_slot;

  // ---------------------------------------------------------------------------
  // Skid
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_read  <= '0;
      skid_write <= '0;
      skid_fill  <= '0;
      skid_valid <= '0;
    end else begin
      skid_read  <= skid_read + 2'(pop);
      skid_write <= skid_write + 2'(push);
      skid_fill  <= skid_fill + 3'(push) - 3'(pop);
      if (pop) begin
        skid_valid[skid_read] <= 1'b0;
      end
      if (push) begin
        skid_valid[skid_write] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_write]  <= cpl_data;
      skid_slot[skid_write]  <= slot_now;
      skid_error[skid_write] <= cpl_err;
      skid_fault[skid_write] <= cpl_data[127:112] != '0;
      skid_way[skid_write]   <= recent_way;
    end
    if (walking) begin
      skid_gen[walking_entry] <= walk_gen;
    end
  end

  // A beat on the page of the latest hit takes that way without a lookup.
  // The page is compared as the beat enters the skid, and the output's tag
  // check catches an entry replaced since. A latest hit that is dropped may
  // have been replaced, so every entry compared with it forgets the match.
  assign beat_recent = recent_valid && (cpl_data[111:76] == recent_page);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && (skid_write == 2'(entry))) begin
        skid_recent[entry] <= beat_recent;
      end else if (!recent_valid) begin
        skid_recent[entry] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head entry
  // ---------------------------------------------------------------------------

  // The entry at the head in the next cycle is selected now and its control
  // fields registered, so that the slot table's write events and the lookup
  // start from registers and not from the wide data select. A write takes
  // the next write phase, which follows a read phase.
  assign next_read   = skid_read + 2'(pop);
  assign next_fill   = skid_fill + 3'(push) - 3'(pop);
  assign next_pushed = push && (skid_write == next_read);

  assign next_error = next_pushed ? cpl_err : skid_error[next_read];
  assign next_fault = next_pushed ? (cpl_data[127:112] != '0) : skid_fault[next_read];

  // The data select takes a one-hot copy of the read pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop         <= 1'b0;
      snoop_valid <= 1'b0;
      read_line   <= DEPTH'(1);
    end else begin
      pop         <= !write_phase && (next_fill != '0);
      snoop_valid <= !write_phase && (next_fill != '0) && !next_error && !next_fault;
      read_line   <= DEPTH'(1) << next_read;
    end
  end

  always_ff @(posedge clk) begin
    head_fresh <= next_pushed;
    head_gen   <= (walking && (walking_entry == next_read)) ? walk_gen : skid_gen[next_read];
    head_error <= next_error;
    head_fault <= next_fault;
    if (next_pushed) begin
      head_slot   <= slot_now;
      head_page   <= cpl_data[111:76];
      head_recent <= beat_recent;
      head_way    <= recent_way;
    end else begin
      head_slot   <= skid_slot[next_read];
      head_page   <= skid_data[next_read][111:76];
      head_recent <= skid_recent[next_read] && recent_valid;
      head_way    <= skid_way[next_read];
    end
  end

  always_comb begin
    write_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      write_data |= read_line[entry] ? skid_data[entry] : '0;
    end
  end

  // The generation of the newest entry is read in the cycle after its push.
  // A write in that cycle is of the slot whose generation is being read, so
  // it matches by definition, and only the lookup takes the generation.
  assign write_valid = pop;
  assign write_slot  = head_slot;
  assign write_gen   = head_gen;
  assign write_fresh = head_fresh;
  assign write_error = head_error;
  assign write_fault = head_fault;

  // A write that the slot table drops still starts its lookup, and the
  // result is dropped on its generation.
  assign snoop_slot   = write_slot;
  assign snoop_gen    = head_fresh ? walk_gen : head_gen;
  assign snoop_page   = head_page;
  assign snoop_recent = head_recent;
  assign snoop_way    = head_way;

  // ---------------------------------------------------------------------------
  // Guard
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      guard_valid[entry] = skid_valid[entry];
      guard_slot[entry]  = skid_slot[entry];
    end
    guard_valid[DEPTH] = walking;
    guard_slot[DEPTH]  = walking_slot;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && (skid_fill == 3'(DEPTH))));
    end
  end

endmodule

// ---------------------------------------------------------------------------
// wqf_slot_table.sv   Buffer slot state, per-QP lists and free map
// ---------------------------------------------------------------------------

module wqf_slot_table
  import wqf_pkg::*;
#(
  parameter int GUARD_COUNT = 12
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                fetch_valid,
  input  logic                                fetch_speculative,
  input  logic [QP_BITS-1:0]                  fetch_qp,
  input  logic [INDEX_BITS-1:0]               fetch_index,
  input  logic [3:0]                          fetch_count,
  input  logic [SLOT_BITS-1:0]                fetch_tail,
  input  logic [RECORD_BITS-1:0]              fetch_record,
  output logic [SLOT_BITS-1:0]                fetch_first_slot,
  output logic [SLOT_BITS-1:0]                fetch_last_slot,
  output logic                                fetch_linked,
  output logic [4:0]                          queue_count,
  output logic [SLOT_BITS:0]                  free_count,
  output logic                                engine_free,
  output logic                                engine_idle,

  input  logic [GUARD_COUNT-1:0]              guard_valid,
  input  logic [GUARD_COUNT-1:0][SLOT_BITS-1:0] guard_slot,

  input  logic [SLOT_BITS-1:0]                walk_slot,
  output logic [SLOT_BITS-1:0]                walk_next,
  output logic                                walk_gen,

  input  logic                                write_valid,
  input  logic [SLOT_BITS-1:0]                write_slot,
  input  logic                                write_gen,
  input  logic                                write_error,
  input  logic                                write_fault,
  input  logic                                write_lookup,
  output logic                                write_accept,

  input  logic                                result_valid,
  input  logic [SLOT_BITS-1:0]                result_slot,
  input  logic                                result_gen,
  input  logic                                result_hit,
  input  logic                                result_miss,
  input  logic [WAY_BITS-1:0]                 result_way,
  input  logic [MISS_BITS-1:0]                result_register,

  input  logic                                fill_valid,
  input  logic [MISS_BITS-1:0]                fill_register,
  input  logic [WAY_BITS-1:0]                 fill_way,
  input  logic [1:0]                          fill_status,
  input  logic [SLOT_BITS-1:0]                fill_owner,
  input  logic                                fill_owned,

  output logic [SLOT_COUNT-1:0]               untranslated,
  input  logic                                reread_valid,
  input  logic [SLOT_BITS-1:0]                reread_slot,
  output logic                                reread_accept,
  output logic                                reread_gen,

  output logic [SLOT_COUNT-1:0]               ready_head,
  input  logic                                claim_valid,
  input  logic [SLOT_BITS-1:0]                claim_slot,
  output logic                                claim_accept,
  output logic [QP_BITS-1:0]                  claim_qp,
  output logic [INDEX_BITS-1:0]               claim_index,
  output logic [1:0]                          claim_status,
  output logic [WAY_BITS-1:0]                 claim_way,
  output logic                                claim_last,
  output logic                                claim_gen,

  input  logic                                deliver_valid,
  input  logic [SLOT_BITS-1:0]                deliver_slot,
  input  logic                                retry_valid,
  input  logic [SLOT_BITS-1:0]                retry_slot,
  input  logic                                retry_lookup,

  input  logic                                cancel_done,
  input  logic [RECORD_BITS-1:0]              cancel_record,
  input  logic [SLOT_BITS-1:0]                cancel_prev_tail,
  input  logic [3:0]                          cancel_count,

  output logic                                promote_valid,
  output logic [RECORD_BITS-1:0]              promote_record
);

  localparam int QUEUE_DEPTH = 16;

  // Per-slot state
  logic [2:0]             slot_state  [SLOT_COUNT];
  logic [SLOT_COUNT-1:0]  slot_gen;
  logic [QP_BITS-1:0]     slot_qp     [SLOT_COUNT];
  logic [INDEX_BITS-1:0]  slot_index  [SLOT_COUNT];
  logic [1:0]             slot_status [SLOT_COUNT];
  logic [WAY_BITS-1:0]    slot_way    [SLOT_COUNT];
  logic [SLOT_COUNT-1:0]  slot_last;
  logic [SLOT_COUNT-1:0]  slot_waits;
  logic [MISS_BITS-1:0]   slot_miss   [SLOT_COUNT];
  logic [SLOT_BITS-1:0]   slot_link   [SLOT_COUNT];
  logic [SLOT_COUNT-1:0]  slot_linked;
  logic [SLOT_COUNT-1:0]  slot_head;
  logic [SLOT_COUNT-1:0]  slot_speculative;
  logic [RECORD_BITS-1:0] slot_record [SLOT_COUNT];

  // Free slots, and the queue of slots ready for allocation
  logic [SLOT_COUNT-1:0]  free_map;
  logic [SLOT_BITS-1:0]   queue      [QUEUE_DEPTH];
  logic [3:0]             queue_head;
  logic [4:0]             queue_fill;
  logic [SLOT_BITS:0]     free_total;

  // Allocation engine, second and later slots of a fetch
  logic                   engine_active;
  logic [3:0]             engine_remaining;
  logic [SLOT_BITS-1:0]   engine_previous;
  logic [QP_BITS-1:0]     engine_qp;
  logic [INDEX_BITS-1:0]  engine_index;
  logic                   engine_speculative;
  logic [RECORD_BITS-1:0] engine_record;

  logic                   allocate;
  logic [SLOT_BITS-1:0]   allocate_slot;
  logic [QP_BITS-1:0]     allocate_qp;
  logic [INDEX_BITS-1:0]  allocate_index;
  logic                   allocate_last;
  logic                   allocate_speculative;
  logic [RECORD_BITS-1:0] allocate_record;
  logic                   allocate_head;
  logic                   link_valid;
  logic [SLOT_BITS-1:0]   link_slot;
  logic                   tail_valid;
  logic                   promote_engine;

  logic                   refill_found;
  logic [SLOT_BITS-1:0]   refill_slot;
  logic                   refill_guarded;
  logic                   refill;

  logic                   write_take;
  logic                   result_take;
  logic                   reread_take;
  logic                   claim_take;
  logic                   deliver_next_valid;
  logic [SLOT_BITS-1:0]   deliver_next;
  logic                   head_event;
  logic [SLOT_BITS-1:0]   head_event_slot;
  logic [SLOT_COUNT-1:0]  cancel_free;
  logic [SLOT_COUNT-1:0]  broadcast_match;

  // ---------------------------------------------------------------------------
  // Maps
  // ---------------------------------------------------------------------------

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : g_map
    assign ready_head[slot]      = slot_head[slot] & (slot_state[slot] == SLOT_READY);
    assign untranslated[slot]    = slot_state[slot] == SLOT_UNTRANS;
    assign broadcast_match[slot] = slot_speculative[slot]
                                 & (slot_record[slot] == (promote_valid ? promote_record : cancel_record));
    assign cancel_free[slot]     = cancel_done & broadcast_match[slot];
  end

  // ---------------------------------------------------------------------------
  // Free queue refill
  // ---------------------------------------------------------------------------

  always_comb begin
    refill_found = 1'b0;
    refill_slot  = '0;
    for (int slot = SLOT_COUNT - 1; slot >= 0; slot--) begin
      if (free_map[slot]) begin
        refill_found = 1'b1;
        refill_slot  = SLOT_BITS'(slot);
      end
    end
  end

  // A slot still named by a skid entry, lookup or reread stays out of the
  // queue, because a second allocation would restore the generation that
  // the stale event carries.
  always_comb begin
    refill_guarded = 1'b0;
    for (int entry = 0; entry < GUARD_COUNT; entry++) begin
      if (guard_valid[entry] && (guard_slot[entry] == refill_slot)) begin
        refill_guarded = 1'b1;
      end
    end
  end

  assign refill = refill_found & ~refill_guarded & ((queue_fill + 5'(engine_remaining)) < 5'(QUEUE_DEPTH));

  // ---------------------------------------------------------------------------
  // Allocation
  // ---------------------------------------------------------------------------

  assign fetch_first_slot = queue[queue_head];
  assign fetch_last_slot  = queue[queue_head + fetch_count - 4'd1];
  assign queue_count      = queue_fill;
  assign free_count       = free_total;
  assign engine_free      = !(fetch_valid && (fetch_count > 4'd1))
                          && !(engine_active && (engine_remaining > 4'd1));
  assign engine_idle      = !engine_active && !fetch_valid && !head_event && !promote_valid;

  // The old tail links to the new first slot only while it is still
  // waiting in its QP's list. A tail delivered in this cycle does not count.
  // A fetch that starts an empty list is no longer speculative.
  assign tail_valid = (slot_state[fetch_tail] != SLOT_FREE)
                    && (slot_qp[fetch_tail] == fetch_qp)
                    && !(deliver_valid && (deliver_slot == fetch_tail));

  assign fetch_linked = tail_valid;

  // Slots of a fetch whose first descriptor is already the head, or whose
  // record is promoted while they are still being allocated, must not join
  // the record, because its identifier is reused once it leaves the stack.
  assign promote_engine = promote_valid && (promote_record == allocate_record);

  always_comb begin
    allocate             = 1'b0;
    allocate_slot        = queue[queue_head];
    allocate_qp          = fetch_qp;
    allocate_index       = fetch_index;
    allocate_last        = fetch_count == 4'd1;
    allocate_speculative = fetch_speculative;
    allocate_record      = fetch_record;
    allocate_head        = 1'b0;
    link_valid           = 1'b0;
    link_slot            = fetch_tail;
    if (fetch_valid) begin
      allocate             = 1'b1;
      allocate_head        = !tail_valid;
      allocate_speculative = fetch_speculative && tail_valid && !promote_engine;
      link_valid           = tail_valid;
    end else if (engine_active) begin
      allocate             = 1'b1;
      allocate_slot        = queue[queue_head - engine_remaining];
      allocate_qp          = engine_qp;
      allocate_index       = engine_index;
      allocate_last        = engine_remaining == 4'd1;
      allocate_speculative = engine_speculative && !promote_engine;
      allocate_record      = engine_record;
      link_valid           = 1'b1;
      link_slot            = engine_previous;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active    <= 1'b0;
      engine_remaining <= '0;
    end else if (fetch_valid) begin
      engine_active    <= fetch_count > 4'd1;
      engine_remaining <= fetch_count - 4'd1;
    end else if (engine_active) begin
      engine_active    <= engine_remaining > 4'd1;
      engine_remaining <= engine_remaining - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      engine_qp          <= fetch_qp;
      engine_index       <= fetch_index + 16'd1;
      engine_speculative <= fetch_speculative && tail_valid && !promote_engine;
      engine_record      <= fetch_record;
    end else if (engine_active) begin
      engine_index       <= engine_index + 16'd1;
      engine_speculative <= engine_speculative && !promote_engine;
    end
    if (allocate) begin
      engine_previous <= allocate_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_fill <= '0;
    end else begin
      queue_head <= queue_head + (fetch_valid ? fetch_count : 4'd0);
      queue_fill <= queue_fill - (fetch_valid ? 5'(fetch_count) : 5'd0) + 5'(refill);
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      queue[queue_head + queue_fill[3:0]] <= refill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_total <= (SLOT_BITS + 1)'(SLOT_COUNT);
    end else begin
      free_total <= free_total
                  - (fetch_valid ? (SLOT_BITS + 1)'(fetch_count) : '0)
                  + (SLOT_BITS + 1)'(deliver_valid)
                  + (cancel_done ? (SLOT_BITS + 1)'(cancel_count) : '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Event checks
  // ---------------------------------------------------------------------------

  assign walk_next = slot_link[walk_slot];
  assign walk_gen  = slot_gen[walk_slot];

  assign write_accept = write_valid && (slot_state[write_slot] == SLOT_DATA)
                      && (slot_gen[write_slot] == write_gen);
  assign write_take   = write_accept;

  assign result_take  = result_valid && (slot_state[result_slot] == SLOT_LOOKUP)
                      && (slot_gen[result_slot] == result_gen);

  assign reread_accept = reread_valid && (slot_state[reread_slot] == SLOT_UNTRANS);
  assign reread_take   = reread_accept;
  assign reread_gen    = slot_gen[reread_slot];

  assign claim_accept = claim_valid && (slot_state[claim_slot] == SLOT_READY) && slot_head[claim_slot];
  assign claim_take   = claim_accept;
  assign claim_qp     = slot_qp[claim_slot];
  assign claim_index  = slot_index[claim_slot];
  assign claim_status = slot_status[claim_slot];
  assign claim_way    = slot_way[claim_slot];
  assign claim_last   = slot_last[claim_slot];
  assign claim_gen    = slot_gen[claim_slot];

  assign deliver_next_valid = deliver_valid && slot_linked[deliver_slot];
  assign deliver_next       = slot_link[deliver_slot];

  // ---------------------------------------------------------------------------
  // Promotion
  // ---------------------------------------------------------------------------

  // A speculative slot that becomes a head promotes its fetch one cycle
  // later, and the cancel logic allows for that cycle. Only a delivery makes a
  // speculative slot the head.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_event    <= 1'b0;
      promote_valid <= 1'b0;
    end else begin
      head_event    <= deliver_next_valid;
      promote_valid <= head_event && slot_speculative[head_event_slot] && slot_head[head_event_slot];
    end
  end

  always_ff @(posedge clk) begin
    head_event_slot <= deliver_next;
    promote_record  <= slot_record[head_event_slot];
  end

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  // Later statements win: the cancel frees a slot whatever else happens to
  // it in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map         <= '1;
      slot_gen         <= '0;
      slot_waits       <= '0;
      slot_linked      <= '0;
      slot_head        <= '0;
      slot_speculative <= '0;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        slot_state[slot] <= SLOT_FREE;
      end
    end else begin
      if (refill) begin
        free_map[refill_slot] <= 1'b0;
      end

      // Buffer write
      if (write_take) begin
        if (write_error) begin
          slot_state[write_slot]  <= SLOT_READY;
          slot_status[write_slot] <= STATUS_COMPLETION_ERROR;
        end else if (write_fault) begin
          slot_state[write_slot]  <= SLOT_READY;
          slot_status[write_slot] <= STATUS_TRANSLATION_FAULT;
        end else if (write_lookup) begin
          slot_state[write_slot] <= SLOT_LOOKUP;
        end else begin
          slot_state[write_slot] <= SLOT_UNTRANS;
        end
      end

      // Lookup result
      if (result_take) begin
        if (result_hit) begin
          slot_state[result_slot] <= SLOT_READY;
          slot_way[result_slot]   <= result_way;
        end else if (result_miss) begin
          slot_state[result_slot] <= SLOT_MISS;
          slot_waits[result_slot] <= 1'b1;
          slot_miss[result_slot]  <= result_register;
        end else begin
          slot_state[result_slot] <= SLOT_UNTRANS;
        end
      end

      // Fill wakes the slots that wait for its miss register
      if (fill_valid) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (slot_waits[slot] && (slot_miss[slot] == fill_register)) begin
            if ((fill_status == STATUS_OK) || (fill_owned && (SLOT_BITS'(slot) == fill_owner))) begin
              slot_state[slot] <= SLOT_READY;
            end else begin
              slot_state[slot] <= SLOT_UNTRANS;
            end
            slot_way[slot]    <= fill_way;
            slot_status[slot] <= fill_status;
            slot_waits[slot]  <= 1'b0;
          end
        end
      end

      // Reread of an untranslated row
      if (reread_take) begin
        slot_state[reread_slot] <= SLOT_LOOKUP;
      end

      // Output
      if (claim_take) begin
        slot_state[claim_slot] <= SLOT_OUTPUT;
      end
      if (retry_valid) begin
        slot_state[retry_slot] <= retry_lookup ? SLOT_LOOKUP : SLOT_UNTRANS;
      end
      if (deliver_valid) begin
        slot_state[deliver_slot]       <= SLOT_FREE;
        slot_head[deliver_slot]        <= 1'b0;
        slot_linked[deliver_slot]      <= 1'b0;
        free_map[deliver_slot]         <= 1'b1;
      end
      if (deliver_next_valid) begin
        slot_head[deliver_next] <= 1'b1;
      end

      // Allocation
      if (link_valid) begin
        slot_link[link_slot]   <= allocate_slot;
        slot_linked[link_slot] <= 1'b1;
      end
      if (allocate) begin
        slot_state[allocate_slot]       <= SLOT_DATA;
        slot_gen[allocate_slot]         <= ~slot_gen[allocate_slot];
        slot_waits[allocate_slot]       <= 1'b0;
        slot_linked[allocate_slot]      <= 1'b0;
        slot_head[allocate_slot]        <= allocate_head;
        slot_speculative[allocate_slot] <= allocate_speculative;
        slot_status[allocate_slot]      <= STATUS_OK;
      end

      // Promotion
      if (promote_valid) begin
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (broadcast_match[slot]) begin
            slot_speculative[slot] <= 1'b0;
          end
        end
      end

      // Cancel
      if (cancel_done) begin
        slot_linked[cancel_prev_tail] <= 1'b0;
        for (int slot = 0; slot < SLOT_COUNT; slot++) begin
          if (cancel_free[slot]) begin
            slot_state[slot]       <= SLOT_FREE;
            slot_waits[slot]       <= 1'b0;
            slot_head[slot]        <= 1'b0;
            slot_speculative[slot] <= 1'b0;
            free_map[slot]         <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_qp[allocate_slot]     <= allocate_qp;
      slot_index[allocate_slot]  <= allocate_index;
      slot_last[allocate_slot]   <= allocate_last;
      slot_record[allocate_slot] <= allocate_record;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fetch_valid && engine_active));
      assert (!(fetch_valid && (5'(fetch_count) > queue_fill)));
      assert (!(cancel_done && (fetch_valid || engine_active)));
      assert (!(write_valid && (slot_gen[write_slot] == write_gen)
                && (slot_state[write_slot] != SLOT_FREE) && (slot_state[write_slot] != SLOT_DATA)));
      assert (!(result_valid && (slot_gen[result_slot] == result_gen)
                && (slot_state[result_slot] != SLOT_FREE) && (slot_state[result_slot] != SLOT_LOOKUP)));
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        assert (!(fill_valid && slot_waits[slot] && (slot_miss[slot] == fill_register)
                  && (slot_state[slot] != SLOT_MISS)));
      end
    end
  end

endmodule

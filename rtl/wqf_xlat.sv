// ---------------------------------------------------------------------------
// wqf_xlat.sv   Translation cache, miss registers, fills and rereads
// ---------------------------------------------------------------------------

module wqf_xlat
  import wqf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  wqf_bist_pkg::bist_cmd_t  bist_cmd,
  output logic [3:0]               bist_fail,
  input  logic                     write_phase,
  input  logic [57:0]              table_base,

  // Lookups of snooped buffer addresses
  output logic                     snoop_room,
  input  logic                     snoop_valid,
  input  logic [SLOT_BITS-1:0]     snoop_slot,
  input  logic                     snoop_gen,
  input  logic [35:0]              snoop_page,
  input  logic                     snoop_recent,
  input  logic [WAY_BITS-1:0]      snoop_way,
  output logic                     recent_valid,
  output logic [35:0]              recent_page,
  output logic [WAY_BITS-1:0]      recent_way,

  // Lookups after an output tag mismatch
  output logic                     retry_room,
  input  logic                     retry_valid,
  input  logic [SLOT_BITS-1:0]     retry_slot,
  input  logic                     retry_gen,
  input  logic [35:0]              retry_page,

  // Lookup results
  output logic                     result_valid,
  output logic [SLOT_BITS-1:0]     result_slot,
  output logic                     result_gen,
  output logic                     result_hit,
  output logic                     result_miss,
  output logic [WAY_BITS-1:0]      result_way,
  output logic [MISS_BITS-1:0]     result_register,

  // Tags for table reads
  output logic                     tag_request,
  input  logic                     tag_grant,
  input  logic                     tag_ready,
  input  logic [TAG_BITS-1:0]      tag_value,

  // Table reads
  output logic                     table_valid,
  output logic [57:0]              table_line,
  output logic [TAG_BITS-1:0]      table_tag,
  input  logic                     table_ready,

  // Table read data
  input  logic                     return_valid,
  input  logic [TAG_BITS-1:0]      return_tag,
  input  logic                     return_error,
  input  logic [511:0]             return_data,

  // Fills and faults wake the waiting slots
  output logic                     fill_valid,
  output logic [MISS_BITS-1:0]     fill_register,
  output logic [WAY_BITS-1:0]      fill_way,
  output logic [1:0]               fill_status,
  output logic [SLOT_BITS-1:0]     fill_owner,

  // Rereads of untranslated rows
  input  logic [SLOT_COUNT-1:0]    untranslated,
  output logic                     reread_claim,
  output logic [SLOT_BITS-1:0]     reread_slot,
  input  logic                     reread_accept,
  input  logic                     reread_gen,
  output logic                     reread_read,
  input  logic                     reread_grant,
  input  logic [511:0]             read_data,

  // Output reads of one way
  input  logic                     output_read,
  input  logic [WAY_BITS-1:0]      output_way,
  input  logic [7:0]               output_set,
  output logic [3:0][63:0]         cache_data,

  // Slots named by lookups and rereads
  output logic [9:0]               guard_valid,
  output logic [9:0][SLOT_BITS-1:0] guard_slot,

  output logic                     reread
);

  localparam int DEPTH   = 8;
  localparam int POINTER = $clog2(DEPTH);

  typedef enum logic [1:0] {
    REREAD_IDLE,
    REREAD_CLAIMED,
    REREAD_DATA,
    REREAD_HOLD
  } reread_t;

  // Lookup queue
  logic [SLOT_BITS-1:0]   queue_slot [DEPTH];
  logic [DEPTH-1:0]       queue_gen;
  logic [35:0]            queue_page [DEPTH];
  logic [DEPTH-1:0]       queue_valid;
  logic [POINTER-1:0]     queue_read;
  logic [POINTER-1:0]     queue_write;
  logic [POINTER:0]       queue_fill;
  logic                   push_first;
  logic                   direct;
  logic                   push_second;
  logic [SLOT_BITS-1:0]   first_slot;
  logic                   first_gen;
  logic [35:0]            first_page;
  logic                   pop;
  logic                   shortcut;
  logic                   recent_take;
  logic                   fill_previous;

  // Lookup pipeline
  logic                   look_read;
  logic [SLOT_BITS-1:0]   look_slot;
  logic                   look_gen;
  logic [35:0]            look_page;
  logic                   look_done;
  logic                   look_hit;
  logic [WAY_BITS-1:0]    look_way;
  logic [SLOT_BITS-1:0]   done_slot;
  logic                   done_gen;
  logic [35:0]            done_page;
  logic [3:0]             way_hit;
  logic [MISS_COUNT-1:0]  look_match;
  logic [MISS_COUNT-1:0]  done_match;
  logic                   done_same;
  logic [MISS_BITS-1:0]   done_same_register;

  // Miss registers
  logic [MISS_COUNT-1:0]  miss_busy;
  logic [MISS_COUNT-1:0]  miss_sent;
  logic [MISS_COUNT-1:0]  miss_back;
  logic [MISS_COUNT-1:0]  miss_wait;
  logic [MISS_COUNT-1:0]  return_hit;
  logic [2:0]             return_word;
  logic [MISS_COUNT-1:0]  miss_error;
  logic [MISS_COUNT-1:0]  miss_entry_valid;
  logic [35:0]            miss_page  [MISS_COUNT];
  logic [34:0]            miss_frame [MISS_COUNT];
  logic [TAG_BITS-1:0]    miss_tag   [MISS_COUNT];
  logic [SLOT_BITS-1:0]   miss_owner [MISS_COUNT];
  logic [MISS_COUNT-1:0]  miss_leaving;
  logic                   merge_found;
  logic [MISS_BITS-1:0]   merge;
  logic                   miss_free_found;
  logic [MISS_BITS-1:0]   miss_free;
  logic                   send_found;
  logic [MISS_BITS-1:0]   send;
  logic                   back_found;
  logic [MISS_BITS-1:0]   back;
  logic [63:0]            return_entry;
  logic                   choose_load;
  logic                   chosen_valid;
  logic [35:3]            chosen_page;
  logic [TAG_BITS-1:0]    chosen_tag;
  logic [57:0]            table_base_held;
  logic [57:33]           table_base_up;
  logic [33:0]            request_low;
  logic                   request_load;
  logic [57:0]            request_line;
  logic [TAG_BITS-1:0]    request_tag;

  // Fill
  logic                   fill_read;
  logic                   fill_choose;
  logic                   fill_write;
  logic                   fill_go;
  logic [MISS_BITS-1:0]   fill_miss;
  logic [35:0]            fill_page;
  logic [34:0]            fill_frame;
  logic [WAY_BITS-1:0]    fill_target;
  logic [WAY_BITS-1:0]    victim;
  logic                   fault_wake;
  logic [WAY_BITS-1:0]    choose_way;
  logic [3:0]             fill_match;
  logic [3:0]             fill_empty;

  // Cache macros
  logic [3:0]             way_ce;
  logic [3:0]             way_we;
  logic [7:0]             way_addr [4];
  logic [63:0]            way_wdata;

  // Reread
  reread_t                reread_state;
  logic [7:0]             untranslated_any;
  logic [4:0]             untranslated_first [8];
  logic                   candidate_found;
  logic [SLOT_BITS-1:0]   candidate;
  logic                   hold_gen;
  logic [35:0]            hold_page;
  logic [1:0]             rereads_pending;

  // ---------------------------------------------------------------------------
  // Lookup queue
  // ---------------------------------------------------------------------------

  // Snoops come in write cycles and held rereads in read cycles, so they
  // share the first port. Retries from the output take the second.
  assign snoop_room = queue_fill <= (POINTER + 1)'(DEPTH - 2);
  assign retry_room = queue_fill <= (POINTER + 1)'(DEPTH - 2);

  // A snoop on the page of the latest hit gives its result in the next
  // cycle without a cache read, and one that finds the queue empty reads
  // the cache in its own write slot
  assign shortcut    = snoop_valid && snoop_room && snoop_recent && recent_valid;
  assign direct      = snoop_valid && !shortcut && (queue_fill == '0) && !fill_read;
  assign push_first  = (snoop_valid && snoop_room && !direct && !shortcut) || ((reread_state == REREAD_HOLD) && !write_phase && snoop_room);
  assign first_slot  = snoop_valid ? snoop_slot : reread_slot;
  assign first_gen   = snoop_valid ? snoop_gen : hold_gen;
  assign first_page  = snoop_valid ? snoop_page : hold_page;
  assign push_second = retry_valid && retry_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_fill  <= '0;
      queue_valid <= '0;
    end else begin
      queue_read  <= queue_read + POINTER'(pop);
      queue_write <= queue_write + POINTER'(push_first) + POINTER'(push_second);
      queue_fill  <= queue_fill + (POINTER + 1)'(push_first) + (POINTER + 1)'(push_second) - (POINTER + 1)'(pop);
      if (pop) begin
        queue_valid[queue_read] <= 1'b0;
      end
      if (push_first) begin
        queue_valid[queue_write] <= 1'b1;
      end
      if (push_second) begin
        queue_valid[queue_write + POINTER'(push_first)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_first) begin
      queue_slot[queue_write] <= first_slot;
      queue_gen[queue_write]  <= first_gen;
      queue_page[queue_write] <= first_page;
    end
    if (push_second) begin
      queue_slot[queue_write + POINTER'(push_first)] <= retry_slot;
      queue_gen[queue_write + POINTER'(push_first)]  <= retry_gen;
      queue_page[queue_write + POINTER'(push_first)] <= retry_page;
    end
  end

  // ---------------------------------------------------------------------------
  // Cache access
  // ---------------------------------------------------------------------------

  // Write cycles belong to lookups and fills, read cycles to the output.
  // A fill reads the set in a write cycle and writes its way in a later read
  // cycle in which the output reads another way, so that it costs one lookup.
  assign fill_read = write_phase && back_found && !fill_choose && !fill_write
                  && miss_entry_valid[back] && !miss_error[back];
  assign fill_go   = fill_write && !write_phase && !(output_read && (output_way == fill_target));
  assign pop       = write_phase && !fill_read && (queue_fill != '0);

  always_comb begin
    way_wdata = {1'b1, fill_page[35:8], fill_frame};
    for (int way = 0; way < 4; way++) begin
      way_ce[way]   = 1'b0;
      way_we[way]   = 1'b0;
      way_addr[way] = queue_page[queue_read][7:0];
      if (write_phase) begin
        if (fill_read) begin
          way_ce[way]   = 1'b1;
          way_addr[way] = miss_page[back][7:0];
        end else if (pop) begin
          way_ce[way] = 1'b1;
        end else if (direct) begin
          way_ce[way]   = 1'b1;
          way_addr[way] = snoop_page[7:0];
        end
      end else if (fill_go && (WAY_BITS'(way) == fill_target)) begin
        way_ce[way]   = 1'b1;
        way_we[way]   = 1'b1;
        way_addr[way] = fill_page[7:0];
      end else begin
        way_ce[way]   = output_read && (WAY_BITS'(way) == output_way);
        way_addr[way] = output_set;
      end
    end
  end

  for (genvar way = 0; way < 4; way++) begin : g_way
    wqf_sram_256x64 u_way (
      .clk       (clk),
      .ce        (way_ce[way]),
      .we        (way_we[way]),
      .addr      (way_addr[way]),
      .wdata     (way_wdata),
      .rdata     (cache_data[way]),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[way])
    );
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_read <= 1'b0;
      look_done <= 1'b0;
    end else begin
      look_read <= pop || direct;
      look_done <= look_read || shortcut;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      look_slot <= queue_slot[queue_read];
      look_gen  <= queue_gen[queue_read];
      look_page <= queue_page[queue_read];
    end else if (direct) begin
      look_slot <= snoop_slot;
      look_gen  <= snoop_gen;
      look_page <= snoop_page;
    end
  end

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_hit[way] = cache_data[way][63] && (cache_data[way][62:35] == look_page[35:8]);
    end
  end

  // The page is compared with the miss registers a cycle ahead. A register
  // taken in that cycle is left out of the compare, and joins only when it
  // was taken for the same page.
  always_comb begin
    for (int miss = 0; miss < MISS_COUNT; miss++) begin
      look_match[miss] = (miss_page[miss] == look_page) && !(tag_grant && (miss_free == MISS_BITS'(miss)));
    end
  end

  // A lookup loads the result in the read cycle after its cache read, and a
  // shortcut in its own write cycle, so the two never meet
  always_ff @(posedge clk) begin
    if (look_read) begin
      done_slot          <= look_slot;
      done_gen           <= look_gen;
      done_page          <= look_page;
      done_match         <= look_match;
      done_same          <= tag_grant && (done_page == look_page);
      done_same_register <= miss_free;
      look_hit           <= |way_hit;
      look_way           <= way_hit[3] ? 2'd3 : way_hit[2] ? 2'd2 : way_hit[1] ? 2'd1 : 2'd0;
    end else if (shortcut) begin
      done_slot          <= snoop_slot;
      done_gen           <= snoop_gen;
      done_page          <= snoop_page;
      done_match         <= '0;
      done_same          <= 1'b0;
      look_hit           <= 1'b1;
      look_way           <= snoop_way;
    end
  end

  // Latest hit
  // A fill into its set may replace it, so the fill drops it. A hit that
  // meets a fill, or that read the set in the cycle before one, is not
  // taken, because the fill may have replaced its way since.
  assign recent_take = look_done && look_hit && !fill_go && !fill_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid  <= 1'b0;
      fill_previous <= 1'b0;
    end else begin
      fill_previous <= fill_go;
      if (fill_go && (miss_page[fill_miss][7:0] == recent_page[7:0])) begin
        recent_valid <= 1'b0;
      end else if (recent_take) begin
        recent_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (recent_take) begin
      recent_page <= done_page;
      recent_way  <= look_way;
    end
  end

  // A miss on a page that a miss register already reads waits for that
  // register. Otherwise it needs a free register and a tag, and without both the
  // slot is left untranslated and its row is read again later.
  // A register leaves when its fill writes the cache, or when it wakes its
  // slot with a fault as the lowest register whose entry is back. Both are
  // written out for each register, so that no encoded register number sits
  // in front of the merge.
  always_comb begin
    logic [MISS_COUNT-1:0] joinable;
    for (int miss = 0; miss < MISS_COUNT; miss++) begin
      miss_leaving[miss] = (fill_go && (fill_miss == MISS_BITS'(miss)))
                        || (!fill_choose && !fill_write && miss_busy[miss] && miss_back[miss]
                            && !(|(miss_busy & miss_back & MISS_COUNT'((1 << miss) - 1)))
                            && (!miss_entry_valid[miss] || miss_error[miss]));
    end
    joinable = done_match;
    if (done_same) begin
      joinable[done_same_register] = 1'b1;
    end
    merge_found = 1'b0;
    merge       = '0;
    for (int miss = MISS_COUNT - 1; miss >= 0; miss--) begin
      if (miss_busy[miss] && !miss_leaving[miss] && joinable[miss]) begin
        merge_found = 1'b1;
        merge       = MISS_BITS'(miss);
      end
    end
  end

  assign tag_request     = look_done && !look_hit && !merge_found && miss_free_found;

  assign result_valid    = look_done;
  assign result_slot     = done_slot;
  assign result_gen      = done_gen;
  assign result_hit      = look_hit;
  assign result_miss     = !look_hit && (merge_found || (tag_request && tag_ready));
  assign result_way      = look_way;
  assign result_register = merge_found ? merge : miss_free;

  // ---------------------------------------------------------------------------
  // Miss registers
  // ---------------------------------------------------------------------------

  always_comb begin
    miss_free_found = 1'b0;
    miss_free       = '0;
    send_found      = 1'b0;
    send            = '0;
    back_found      = 1'b0;
    back            = '0;
    for (int miss = MISS_COUNT - 1; miss >= 0; miss--) begin
      if (!miss_busy[miss]) begin
        miss_free_found = 1'b1;
        miss_free       = MISS_BITS'(miss);
      end
      if (miss_busy[miss] && !miss_sent[miss]) begin
        send_found = 1'b1;
        send       = MISS_BITS'(miss);
      end
      if (miss_busy[miss] && miss_back[miss]) begin
        back_found = 1'b1;
        back       = MISS_BITS'(miss);
      end
    end
  end

  // A table read is chosen into a register, and its address is computed
  // into the request register that waits for the host read port. The miss
  // register counts as sent once chosen, so that the next one can be chosen.
  // Its page and tag are copied when it is chosen. A sent register stays busy
  // until its table read returns, so neither can change before the request.
  assign choose_load  = send_found && (!chosen_valid || request_load);
  assign request_load = chosen_valid && (!table_valid || table_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else if (choose_load) begin
      chosen_valid <= 1'b1;
    end else if (request_load) begin
      chosen_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_load) begin
      chosen_page <= miss_page[send][35:3];
      chosen_tag  <= miss_tag[send];
    end
  end

  // The page offset takes only a carry into the base above bit 33. Both
  // halves of the sum come from one registered copy of the base, so that a
  // read formed just after a base change does not join two bases.
  always_ff @(posedge clk) begin
    table_base_held <= table_base;
    table_base_up   <= table_base[57:33] + 25'd1;
  end

  assign request_low = {1'b0, table_base_held[32:0]} + {1'b0, chosen_page};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (request_load) begin
      table_valid <= 1'b1;
    end else if (table_ready) begin
      table_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_line <= {request_low[33] ? table_base_up : table_base_held[57:33], request_low[32:0]};
      request_tag  <= chosen_tag;
    end
  end

  assign table_line = request_line;
  assign table_tag  = request_tag;

  // Every completion beat is compared here with the tags of the registers
  // whose table read is out, so that the return does not wait for the tag
  // table's lookup. The host returns one beat for each table read, and a
  // tag is not reissued before that beat.
  always_comb begin
    return_word = '0;
    for (int miss = 0; miss < MISS_COUNT; miss++) begin
      return_hit[miss] = return_valid && miss_busy[miss] && miss_wait[miss] && (miss_tag[miss] == return_tag);
      return_word     |= return_hit[miss] ? miss_page[miss][2:0] : '0;
    end
  end

  assign return_entry = return_data[64 * return_word +: 64];

  // Faults are not cached, so a bad entry or a failed table read wakes its
  // slot without touching the cache.
  assign fault_wake = back_found && !fill_choose && !fill_write
                   && (!miss_entry_valid[back] || miss_error[back]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_busy <= '0;
    end else begin
      if (tag_grant) begin
        miss_busy[miss_free] <= 1'b1;
      end
      if (fill_go || fault_wake) begin
        miss_busy[fill_write ? fill_miss : back] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_grant) begin
      miss_page[miss_free] <= done_page;
      miss_tag[miss_free]   <= tag_value;
      miss_owner[miss_free] <= done_slot;
      miss_sent[miss_free] <= 1'b0;
      miss_wait[miss_free] <= 1'b0;
      miss_back[miss_free] <= 1'b0;
    end
    if (choose_load) begin
      miss_sent[send] <= 1'b1;
      miss_wait[send] <= 1'b1;
    end
    for (int miss = 0; miss < MISS_COUNT; miss++) begin
      if (return_hit[miss]) begin
        miss_wait[miss]        <= 1'b0;
        miss_back[miss]        <= 1'b1;
        miss_error[miss]       <= return_error;
        miss_entry_valid[miss] <= return_entry[0];
        miss_frame[miss]       <= return_entry[46:12];
      end
    end
    if (fill_read) begin
      miss_back[back] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------

  // A VPN already in the set is rewritten in place, an empty way is taken
  // next, and otherwise a rotating victim. The search for an empty way
  // starts at the victim, so that translations spread over the ways and a
  // fill seldom waits for the output to leave its way.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      fill_match[way] = cache_data[way][63] && (cache_data[way][62:35] == miss_page[fill_miss][35:8]);
      fill_empty[way] = !cache_data[way][63];
    end
    choose_way = victim;
    for (int step = 3; step >= 0; step--) begin
      if (fill_empty[WAY_BITS'(victim + WAY_BITS'(step))]) begin
        choose_way = WAY_BITS'(victim + WAY_BITS'(step));
      end
    end
    for (int way = 3; way >= 0; way--) begin
      if (fill_match[way]) begin
        choose_way = WAY_BITS'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_choose <= 1'b0;
      fill_write  <= 1'b0;
      victim      <= '0;
    end else begin
      fill_choose <= fill_read;
      if (fill_choose) begin
        fill_write <= 1'b1;
      end else if (fill_go) begin
        fill_write <= 1'b0;
        victim     <= victim + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_read) begin
      fill_miss <= back;
    end
    // The fill's page and frame are copied as it chooses its way, so that
    // fill_miss does not select the cache's write data. The register stays
    // busy until the fill ends, and neither field changes meanwhile.
    if (fill_choose) begin
      fill_target <= choose_way;
      fill_page   <= miss_page[fill_miss];
      fill_frame  <= miss_frame[fill_miss];
    end
  end

  // A fault is given to the slot whose miss read the table. Slots that
  // joined the register go back for a table read of their own.
  assign fill_valid    = fill_go || fault_wake;
  assign fill_register = fill_write ? fill_miss : back;
  assign fill_owner    = miss_owner[back];

  assign fill_way      = fill_target;
  assign fill_status   = fill_write ? STATUS_OK
                       : miss_error[back] ? STATUS_TABLE_READ_ERROR : STATUS_TRANSLATION_FAULT;

  // ---------------------------------------------------------------------------
  // Reread
  // ---------------------------------------------------------------------------

  // The candidate is found in two registered steps, first in each group of
  // 32 slots and then among the groups. The slot table checks it again at
  // the claim.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 8; group++) begin
      untranslated_any[group]   <= |untranslated[group * 32 +: 32];
      untranslated_first[group] <= '0;
      for (int bit_index = 31; bit_index >= 0; bit_index--) begin
        if (untranslated[group * 32 + bit_index]) begin
          untranslated_first[group] <= 5'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    candidate_found <= 1'b0;
    candidate       <= '0;
    for (int group = 7; group >= 0; group--) begin
      if (untranslated_any[group]) begin
        candidate_found <= 1'b1;
        candidate       <= {3'(group), untranslated_first[group]};
      end
    end
  end

  // A reread waits for a free miss register, since without one it would
  // only mark its slot untranslated again
  assign reread_claim = (reread_state == REREAD_IDLE) && candidate_found && (queue_fill == '0) && miss_free_found;
  assign reread_read  = reread_state == REREAD_CLAIMED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_state <= REREAD_IDLE;
    end else begin
      case (reread_state)
        REREAD_IDLE: begin
          if (reread_claim && reread_accept) begin
            reread_state <= REREAD_CLAIMED;
          end
        end
        REREAD_CLAIMED: begin
          if (reread_grant) begin
            reread_state <= REREAD_DATA;
          end
        end
        REREAD_DATA: begin
          reread_state <= REREAD_HOLD;
        end
        default: begin
          if (push_first && !snoop_valid) begin
            reread_state <= REREAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((reread_state == REREAD_IDLE) && !(reread_claim && reread_accept)) begin
      reread_slot <= candidate;
    end
    if (reread_claim) begin
      hold_gen <= reread_gen;
    end
    if (reread_state == REREAD_DATA) begin
      hold_page <= read_data[111:76];
    end
  end

  // Rereads of untranslated rows and output retries can fall in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rereads_pending <= '0;
      reread          <= 1'b0;
    end else begin
      rereads_pending <= rereads_pending + 2'(reread_claim && reread_accept) + 2'(retry_valid)
                       - 2'(rereads_pending != '0);
      reread          <= rereads_pending != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Guard
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      guard_valid[entry] = queue_valid[entry];
      guard_slot[entry]  = queue_slot[entry];
    end
    guard_valid[DEPTH]     = look_read || look_done;
    guard_slot[DEPTH]      = look_read ? look_slot : done_slot;
    guard_valid[DEPTH + 1] = reread_state != REREAD_IDLE;
    guard_slot[DEPTH + 1]  = reread_slot;
  end

endmodule

// -----------------------------------------------------------------------------
// nfb_pool.sv  Deferral pool with wakes and replay
// -----------------------------------------------------------------------------
module nfb_pool
  import nfb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // deferred groups held by the banks
  input  logic [BANKS-1:0]                    bank_defer_valid,
  input  logic [BANKS*BANK_NODE_BITS-1:0]     bank_defer_node,
  input  logic [BANKS*LANES-1:0]              bank_defer_mask,
  input  logic [BANKS*LANES*REQ_TAG_BITS-1:0] bank_defer_tags,
  input  logic [BANKS-1:0]                    bank_defer_conflict,
  input  logic [BANKS*MISS_INDEX_BITS-1:0]    bank_defer_miss_index,
  input  logic [BANKS-1:0]                    bank_defer_owner,
  input  logic [BANKS-1:0]                    bank_defer_owner_way,
  input  logic [BANKS-1:0]                    bank_defer_woken,
  output logic [BANKS-1:0]                    defer_accept,

  // wake events
  input  logic [BANKS-1:0]                    bank_completion_valid,
  input  logic [BANKS*MISS_INDEX_BITS-1:0]    bank_completion_index,
  input  logic [BANKS-1:0]                    bank_wake_conflict,

  // beats sent by the banks
  input  logic [BANKS-1:0]                    bank_beat_valid,
  input  logic [BANKS*LANES-1:0]              bank_beat_mask,
  input  logic [BANKS*LANES*REQ_TAG_BITS-1:0] bank_beat_tags,

  // lane heads pushed by steering
  output logic                                push_allowed,
  output logic                                defer_write,
  input  logic                                push_valid,
  input  logic [$clog2(LANES)-1:0]            push_lane,
  input  node_t                               push_node,
  input  req_tag_t                            push_tag,

  // replay
  input  logic [BANKS-1:0]                    bank_credit,
  output logic                                replay_request,
  output logic [BANK_BITS-1:0]                replay_bank,
  input  logic                                replay_grant,
  output logic [BANKS-1:0]                    replay_valid,
  output bank_node_t                          replay_node,
  output lane_mask_t                          replay_mask,
  output logic [LANES*REQ_TAG_BITS-1:0]       replay_tags,
  output logic                                replay_owner,
  output logic                                replay_owner_way
);

  localparam int TAGS_BITS  = LANES * REQ_TAG_BITS;
  localparam int BLANK_BITS = $clog2(ACCEPT_BLANK_CYCLES + 1);
  localparam int ROWS        = 8;
  localparam int ROW_SLOTS   = POOL_SLOTS / ROWS;  // equal to ROWS, which the picks assume
  localparam int ROW_BITS    = $clog2(ROWS);
  localparam int COLUMN_BITS = $clog2(ROW_SLOTS);
  localparam int STARVED_CYCLES = 4;
  localparam int IDLE_BITS      = $clog2(STARVED_CYCLES + 1);
  localparam int LISTS          = 2 * BANKS;

  // first request at or above the pointer, else the first from the bottom
  function automatic logic [ROWS-1:0] pick_from(input logic [ROWS-1:0] request,
                                                input logic [ROWS-1:0] priority_mask);
    logic [ROWS-1:0] upper;
    logic [ROWS-1:0] upper_first;
    logic [ROWS-1:0] lower_first;
    upper = request & priority_mask;
    for (int i = 0; i < ROWS; i++) begin
      upper_first[i] = upper[i];
      lower_first[i] = request[i];
      for (int j = 0; j < i; j++) begin
        upper_first[i] = upper_first[i] && !upper[j];
        lower_first[i] = lower_first[i] && !request[j];
      end
    end
    return (|upper) ? upper_first : lower_first;
  endfunction

  // pointer past a one-hot winner
  function automatic logic [ROWS-1:0] above(input logic [ROWS-1:0] winner);
    logic [ROWS-1:0] mask;
    for (int i = 0; i < ROWS; i++) begin
      mask[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        mask[i] = mask[i] || winner[j];
      end
    end
    return mask;
  endfunction

  // bank inputs, registered at the spine
  logic [IDLE_BITS-1:0]               credit_idle [BANKS];
  logic [BANKS-1:0]                   bank_starved;
  logic [BANKS-1:0]                   defer_valid;
  bank_node_t                         defer_node [BANKS];
  lane_mask_t                         defer_mask [BANKS];
  logic [TAGS_BITS-1:0]               defer_tags [BANKS];
  logic [BANKS-1:0]                   defer_conflict;
  miss_index_t                        defer_miss_index [BANKS];
  logic [BANKS-1:0]                   defer_owner;
  logic [BANKS-1:0]                   defer_owner_way;
  logic [BANKS-1:0]                   defer_woken;
  logic [BANKS-1:0]                   completion_valid;
  miss_index_t                        completion_index [BANKS];
  logic [BANKS-1:0]                   wake_conflict;

  // slot state
  logic [POOL_SLOTS-1:0]              slot_valid;
  logic [POOL_SLOTS-1:0]              slot_ready;
  logic [POOL_SLOTS-1:0]              slot_conflict;
  logic [BANK_BITS-1:0]               slot_bank [POOL_SLOTS];
  miss_index_t                        slot_miss_index [POOL_SLOTS];
  logic [POOL_SLOTS-1:0]              slot_woken;
  logic [POOL_SLOTS-1:0]              slot_ordered;
  logic [POOL_SLOTS-1:0]              slot_entry_wait;
  logic [POOL_INDEX_BITS-1:0]         slot_next [POOL_SLOTS];

  // conflict order of each bank, list b for a way and list BANKS + b for a
  // miss entry
  logic [LISTS-1:0]                   order_valid;
  logic [POOL_INDEX_BITS-1:0]         order_head [LISTS];
  logic [POOL_INDEX_BITS-1:0]         order_tail [LISTS];
  logic [LISTS-1:0]                   second_valid;
  logic [POOL_INDEX_BITS-1:0]         order_second [LISTS];
  logic [LISTS-1:0]                   second_is_tail;
  logic [LISTS-1:0]                   head_from_push;
  logic [POOL_SLOTS-1:0]              slot_head;
  logic [LISTS-1:0]                   slot_list [POOL_SLOTS];
  logic [LISTS-1:0]                   flight_next;
  logic [POOL_SLOTS-1:0]              head_offered;
  logic [LISTS-1:0]                   flight;
  logic [$clog2(LANES)-1:0]           flight_lane [LISTS];
  req_tag_t                           flight_tag [LISTS];
  logic [LANES-1:0]                   flight_beat [LISTS];
  logic [LISTS-1:0]                   flight_start;
  logic [LISTS-1:0]                   flight_fresh;
  logic [LISTS-1:0]                   flight_served;
  logic [LISTS-1:0]                   return_match;
  logic [LISTS-1:0]                   flight_return;
  logic [LISTS-1:0]                   return_conflict;
  logic [LISTS-1:0]                   rewrite_list;
  logic [LISTS-1:0]                   order_push;
  logic [LISTS-1:0]                   order_pop;
  logic [POOL_SLOTS-1:0]              pop_release;
  logic                               candidate_ordered;
  logic                               candidate_entry_wait;
  logic [$clog2(LANES)-1:0]           read_lane;
  logic                               rewrite;
  logic [POOL_INDEX_BITS-1:0]         rewrite_slot;
  logic                               new_ordered;
  logic                               new_entry_wait;

  // write side
  logic [BLANK_BITS-1:0]              blank [BANKS];
  logic [BANKS-1:0]                   blank_clear;
  logic [BANKS-1:0]                   defer_candidate;
  logic [BANKS-1:0]                   defer_pick;
  logic [BLANK_BITS-1:0]              blank_next [BANKS];
  logic [BANKS-1:0]                   blank_clear_next;
  logic [BANKS-1:0]                   defer_candidate_next;
  logic [BANKS-1:0]                   defer_priority;
  logic [BANKS-1:0]                   defer_priority_next;
  logic [BANKS-1:0]                   defer_pick_next;
  logic [BANK_BITS-1:0]               defer_bank_next;
  logic [LISTS-1:0]                   defer_list;
  logic [LISTS-1:0]                   defer_list_next;
  logic                               free_valid_next;
  logic [BANK_BITS-1:0]               defer_bank;
  logic [BANKS-1:0]                   defer_ready;
  logic                               write_any;
  logic [POOL_SLOTS-1:0]              allocate;
  logic                               new_conflict;
  logic [BANK_BITS-1:0]               new_bank;
  miss_index_t                        new_miss_index;
  logic                               new_ready;
  logic [GROUP_BITS-1:0]              new_group;
  lane_mask_t                         push_mask;
  logic [TAGS_BITS-1:0]               push_tags;
  logic                               free_valid;
  logic [POOL_SLOTS-1:0]              free_onehot;
  logic [POOL_INDEX_BITS-1:0]         free_slot;
  logic [POOL_SLOTS-1:0]              free_search;
  logic [POOL_SLOTS-1:0]              free_first;
  logic                               write_enable;
  logic [POOL_INDEX_BITS-1:0]         write_address;
  logic [GROUP_BITS-1:0]              write_data;

  // read side
  logic                               candidate_valid;
  logic [POOL_INDEX_BITS-1:0]         candidate_slot;
  logic [BANK_BITS-1:0]               candidate_bank;
  logic [POOL_SLOTS-1:0]              candidate_onehot;
  logic                               next_valid;
  logic [POOL_INDEX_BITS-1:0]         next_slot;
  logic [BANK_BITS-1:0]               next_bank;
  logic [POOL_SLOTS-1:0]              next_onehot;
  logic                               granted;
  logic                               offer_valid;
  logic [POOL_INDEX_BITS-1:0]         offer_slot;
  logic                               candidate_load;
  logic                               next_load;
  logic                               candidate_valid_next;
  logic [POOL_INDEX_BITS-1:0]         candidate_slot_next;
  logic [BANK_BITS-1:0]               candidate_bank_next;
  logic                               next_valid_next;
  logic [POOL_INDEX_BITS-1:0]         next_slot_next;
  logic [BANK_BITS-1:0]               next_bank_next;
  logic                               candidate_yield;
  logic                               candidate_stuck;
  logic                               pick_taken;
  logic [POOL_SLOTS-1:0]              eligible;
  logic [POOL_SLOTS-1:0]              eligible_first;
  logic [POOL_SLOTS-1:0]              eligible_onehot;
  logic [POOL_SLOTS-1:0]              candidate_onehot_next;
  logic [POOL_SLOTS-1:0]              next_onehot_next;
  logic [POOL_SLOTS-1:0]              slot_credit;
  logic                               free_credit;
  logic [POOL_SLOTS-1:0]              set_request [2];
  logic [ROWS-1:0]                    set_row [2];
  logic [ROW_SLOTS-1:0]               set_column [2][ROWS];
  logic [POOL_SLOTS-1:0]              set_onehot [2];
  logic [POOL_INDEX_BITS-1:0]         set_slot [2];
  logic [BANK_BITS-1:0]               set_bank [2];
  logic                               search_first;
  logic [ROWS-1:0]                    row_priority;
  logic [ROWS-1:0]                    row_pick;
  logic [ROW_SLOTS-1:0]               column_priority [ROWS];
  logic [ROW_SLOTS-1:0]               column_pick [ROWS];
  logic [COLUMN_BITS-1:0]             column_slot [2][ROWS];
  logic [BANK_BITS-1:0]               column_bank [2][ROWS];
  logic [POOL_INDEX_BITS-1:0]         eligible_slot;
  logic [BANK_BITS-1:0]               eligible_bank;
  logic [POOL_SLOTS-1:0]              release_slot;
  logic                               read_valid;
  logic [BANK_BITS-1:0]               read_bank;
  logic [GROUP_BITS-1:0]              read_data;

  // ---------------------------------------------------------------------------
  // Bank inputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_valid      <= '0;
      completion_valid <= '0;
      wake_conflict    <= '0;
    end else begin
      defer_valid      <= bank_defer_valid;
      completion_valid <= bank_completion_valid;
      wake_conflict    <= bank_wake_conflict;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_input
    always_ff @(posedge clk) begin
      defer_node[b]       <= bank_defer_node[b*BANK_NODE_BITS +: BANK_NODE_BITS];
      defer_mask[b]       <= bank_defer_mask[b*LANES +: LANES];
      defer_tags[b]       <= bank_defer_tags[b*TAGS_BITS +: TAGS_BITS];
      defer_conflict[b]   <= bank_defer_conflict[b];
      defer_miss_index[b] <= bank_defer_miss_index[b*MISS_INDEX_BITS +: MISS_INDEX_BITS];
      defer_owner[b]      <= bank_defer_owner[b];
      defer_owner_way[b]  <= bank_defer_owner_way[b];
      defer_woken[b]      <= bank_defer_woken[b];
      completion_index[b] <= bank_completion_index[b*MISS_INDEX_BITS +: MISS_INDEX_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Write port: groups held by banks first, then a lane head
  // ---------------------------------------------------------------------------
  // A flag beside each blanking count, so that the write port's choice reads
  // a register
  for (genvar b = 0; b < BANKS; b++) begin : g_blank
    assign defer_candidate[b] = defer_valid[b] && blank_clear[b];

    always_comb begin
      if (defer_write && defer_pick[b]) begin
        blank_next[b]       = BLANK_BITS'(ACCEPT_BLANK_CYCLES);
        blank_clear_next[b] = 1'b0;
      end else if (blank[b] != '0) begin
        blank_next[b]       = blank[b] - 1'b1;
        blank_clear_next[b] = (blank[b] == BLANK_BITS'(1));
      end else begin
        blank_next[b]       = blank[b];
        blank_clear_next[b] = blank_clear[b];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        blank[b]       <= '0;
        blank_clear[b] <= 1'b1;
      end else begin
        blank[b]       <= blank_next[b];
        blank_clear[b] <= blank_clear_next[b];
      end
    end
  end

  // The write port's choice of bank, defer_write and push_allowed are
  // registered from the next cycle's candidates and round-robin pointer, so
  // that the steering and the write side read them from flops.
  assign defer_candidate_next = bank_defer_valid & blank_clear_next;
  assign defer_priority_next  = (free_valid && (|defer_candidate)) ? BANKS'(above(ROWS'(defer_pick))) : defer_priority;
  assign defer_pick_next      = BANKS'(pick_from(ROWS'(defer_candidate_next), ROWS'(defer_priority_next)));
  assign free_valid_next      = ((write_any && !rewrite) || !free_valid) ? (|free_search) : free_valid;

  always_comb begin
    defer_bank_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (defer_pick_next[b]) begin
        defer_bank_next = BANK_BITS'(b);
      end
    end
  end

  // the list that the chosen group joins, if it is ordered
  for (genvar q = 0; q < LISTS; q++) begin : g_defer_list
    localparam int  B     = q % BANKS;
    localparam bit  ENTRY = (q >= BANKS);

    assign defer_list_next[q] = defer_pick_next[B] && bank_defer_conflict[B] && bank_defer_owner_way[B] &&
                                (bank_defer_miss_index[B*MISS_INDEX_BITS] == ENTRY);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_list <= '0;
    end else begin
      defer_list <= defer_list_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_priority <= '1;
      defer_pick     <= '0;
      defer_bank     <= '0;
      defer_write    <= 1'b0;
      push_allowed   <= 1'b0;
    end else begin
      defer_priority <= defer_priority_next;
      defer_pick     <= defer_pick_next;
      defer_bank     <= defer_bank_next;
      defer_write    <= free_valid_next && (|defer_candidate_next);
      push_allowed   <= free_valid_next && !(|defer_candidate_next);
    end
  end

  assign write_any    = defer_write || push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defer_accept <= '0;
    end else begin
      defer_accept <= defer_write ? defer_pick : '0;
    end
  end

  // lane head as a one-lane group
  assign push_mask = lane_mask_t'(1) << push_lane;
  assign push_tags = TAGS_BITS'(push_tag) << (push_lane * REQ_TAG_BITS);

  // A group is written ready when the bank saw its event while holding it,
  // or when the event arrives here in the cycle of the write. Each bank's
  // case is worked out beside the arbiter, which then selects one.
  for (genvar b = 0; b < BANKS; b++) begin : g_defer_ready
    assign defer_ready[b] = defer_woken[b] ||
                            (defer_conflict[b] ? wake_conflict[b]
                                               : (completion_valid[b] && (completion_index[b] == defer_miss_index[b])));
  end

  // A group that holds the request followed for an ordered head is that head
  // coming back. A conflict group goes back into the head's slot and keeps
  // its place, and a miss group ends the head's turn. A conflict group that
  // carries the heads of both lists of its bank, after a merge in the
  // window, goes back into the way list's head and ends the other's turn.
  // The tag compare is made at the bank inputs and registered beside them.
  // In a turn's first cycle it was made against the last turn's tag and is
  // ignored. The new turn's request is still in its slot then, so no bank
  // can hold it.
  for (genvar q = 0; q < LISTS; q++) begin : g_flight_return
    localparam int B = q % BANKS;

    always_ff @(posedge clk) begin
      return_match[q] <= bank_defer_valid[B] && bank_defer_mask[B*LANES + int'(flight_lane[q])] &&
                         (bank_defer_tags[(B*LANES + int'(flight_lane[q]))*REQ_TAG_BITS +: REQ_TAG_BITS] == flight_tag[q]);
    end

    assign flight_return[q]   = flight[q] && !flight_fresh[q] && return_match[q];
    assign return_conflict[q] = defer_write && defer_pick[B] && flight_return[q] && defer_conflict[B];
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_rewrite_list
    assign rewrite_list[b]         = return_conflict[b];
    assign rewrite_list[BANKS + b] = return_conflict[BANKS + b] && !return_conflict[b];
  end

  always_comb begin
    rewrite_slot = '0;
    for (int q = 0; q < LISTS; q++) begin
      if (rewrite_list[q]) begin
        rewrite_slot = order_head[q];
      end
    end
  end

  assign rewrite        = |rewrite_list;
  assign new_ordered    = defer_write && (|defer_list);
  assign new_entry_wait = defer_miss_index[defer_bank][0];

  always_comb begin
    if (defer_write) begin
      new_bank       = defer_bank;
      new_conflict   = defer_conflict[defer_bank];
      new_miss_index = defer_miss_index[defer_bank];
      new_group      = {defer_owner_way[defer_bank], defer_owner[defer_bank], defer_tags[defer_bank],
                        defer_mask[defer_bank], defer_node[defer_bank]};
      new_ready      = |(defer_pick & defer_ready);
    end else begin
      new_bank       = push_node[BANK_BITS-1:0];
      new_conflict   = 1'b1;
      new_miss_index = '0;
      new_group      = {1'b0, 1'b0, push_tags, push_mask, push_node[NODE_BITS-1:BANK_BITS]};
      new_ready      = 1'b1;
    end
  end

  for (genvar s = 0; s < POOL_SLOTS; s++) begin : g_allocate
    assign allocate[s] = rewrite ? (slot_head[s] && (|(slot_list[s] & rewrite_list))) :
                                   (write_any && free_onehot[s]);
  end

  always_comb begin
    free_slot = '0;
    for (int s = 0; s < POOL_SLOTS; s++) begin
      if (free_onehot[s]) begin
        free_slot = free_slot | POOL_INDEX_BITS'(s);
      end
    end
  end

  // The SRAM write is one cycle after the slot is taken. The earliest read of
  // the slot comes a cycle later still, so no bypass is needed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_any;
    end
  end

  always_ff @(posedge clk) begin
    if (write_any) begin
      write_address <= rewrite ? rewrite_slot : free_slot;
      write_data    <= new_group;
    end
  end

  // The next free slot is searched beside the current one, so the search
  // reads only registers and a write merely selects its result. A slot
  // released this cycle is seen a cycle later.
  assign free_search = ~slot_valid & ~free_onehot;

  always_comb begin
    for (int s = 0; s < POOL_SLOTS; s++) begin
      free_first[s] = free_search[s];
      for (int t = 0; t < s; t++) begin
        free_first[s] = free_first[s] && !free_search[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid  <= 1'b0;
      free_onehot <= '0;
    end else if ((write_any && !rewrite) || !free_valid) begin
      free_valid  <= free_valid_next;
      free_onehot <= free_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot state and wakes
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < POOL_SLOTS; s++) begin : g_slot
    assign slot_woken[s] = slot_conflict[s] ? wake_conflict[slot_bank[s]]
                                            : (completion_valid[slot_bank[s]] &&
                                               (completion_index[slot_bank[s]] == slot_miss_index[s]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[s] <= 1'b0;
        slot_ready[s] <= 1'b0;
      end else if (allocate[s]) begin
        slot_valid[s] <= 1'b1;
        slot_ready[s] <= new_ready;
      end else if (release_slot[s] || pop_release[s]) begin
        slot_valid[s] <= 1'b0;
        slot_ready[s] <= 1'b0;
      end else if (slot_valid[s] && slot_woken[s]) begin
        slot_ready[s] <= 1'b1;
      end
    end

    // A rewrite goes back into a head, which stays ordered, so the rewrite
    // is left off the ordered flag's wide fanout.
    always_ff @(posedge clk) begin
      if (allocate[s]) begin
        slot_bank[s]       <= new_bank;
        slot_conflict[s]   <= new_conflict;
        slot_miss_index[s] <= new_miss_index;
        slot_ordered[s]    <= slot_head[s] || new_ordered;
      end
      if (allocate[s] && !rewrite) begin
        slot_entry_wait[s] <= new_entry_wait;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Conflict order
  // ---------------------------------------------------------------------------
  // The conflict groups that a bank defers for want of a way, and those it
  // defers for want of a miss entry, are kept in two lists per bank in the
  // order they first came, and only the head of each is replayed. The head
  // keeps its slot while it is replayed and is followed by the lowest lane of
  // its group and that lane's tag, which no other open request carries. It
  // leaves the list when a beat for that request is sent or when the request
  // comes back in a miss group. Coming back in a conflict group, it is written
  // into its own slot again, so a bounced replay never loses its place.
  always_comb begin
    read_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (read_data[BANK_NODE_BITS + l]) begin
        read_lane = l[$clog2(LANES)-1:0];
      end
    end
  end

  assign candidate_ordered    = |(candidate_onehot & slot_ordered);
  assign candidate_entry_wait = |(candidate_onehot & slot_entry_wait);

  for (genvar q = 0; q < LISTS; q++) begin : g_order
    localparam int  B     = q % BANKS;
    localparam bit  ENTRY = (q >= BANKS);

    // beats of the followed request, registered at the spine
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        flight_beat[q][l] <= bank_beat_valid[B] && bank_beat_mask[B*LANES + l] &&
                             (bank_beat_tags[(B*LANES + l)*REQ_TAG_BITS +: REQ_TAG_BITS] == flight_tag[q]);
      end
    end

    assign flight_start[q]  = granted && candidate_ordered && (candidate_bank == BANK_BITS'(B)) &&
                              (candidate_entry_wait == ENTRY);
    assign flight_served[q] = flight[q] && !flight_fresh[q] && flight_beat[q][flight_lane[q]];

    // In a turn's first cycle flight_beat still holds the compare against the
    // previous turn's tag, so it is ignored. No beat of the new turn's request
    // can have left its bank by then.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight_fresh[q] <= 1'b0;
      end else begin
        flight_fresh[q] <= flight_start[q];
      end
    end
    assign order_push[q]    = defer_write && defer_list[q] && !rewrite;
    assign order_pop[q]     = flight_served[q] ||
                              (defer_write && defer_pick[B] && flight_return[q] && !rewrite_list[q]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flight[q] <= 1'b0;
      end else if (flight_start[q]) begin
        flight[q] <= 1'b1;
      end else if (order_pop[q] || (defer_write && defer_pick[B] && flight_return[q])) begin
        flight[q] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (flight_start[q]) begin
        flight_lane[q] <= read_lane;
        flight_tag[q]  <= read_data[BANK_NODE_BITS + LANES + read_lane*REQ_TAG_BITS +: REQ_TAG_BITS];
      end
    end

    assign flight_next[q] = flight_start[q] ||
                            (flight[q] && !order_pop[q] && !(defer_write && defer_pick[B] && flight_return[q]));

    // The slot after the head is kept, so that a pop loads the new head from
    // a register. A list of one entry has no second slot.
    assign second_is_tail[q] = (order_second[q] == order_tail[q]);
    assign head_from_push[q] = order_push[q] && (!order_valid[q] || (order_pop[q] && !second_valid[q]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        order_valid[q]  <= 1'b0;
        second_valid[q] <= 1'b0;
        order_head[q]   <= '0;
        order_second[q] <= '0;
        order_tail[q]   <= '0;
      end else begin
        if (head_from_push[q]) begin
          order_head[q] <= free_slot;
        end else if (order_pop[q]) begin
          order_head[q] <= order_second[q];
        end

        if (order_pop[q]) begin
          if (second_valid[q] && !second_is_tail[q]) begin
            order_second[q] <= slot_next[order_second[q]];
          end else if (second_valid[q] && order_push[q]) begin
            order_second[q] <= free_slot;
          end else begin
            second_valid[q] <= 1'b0;
          end
        end else if (order_push[q] && order_valid[q] && !second_valid[q]) begin
          order_second[q] <= free_slot;
          second_valid[q] <= 1'b1;
        end

        if (order_push[q]) begin
          order_tail[q] <= free_slot;
        end

        if (order_push[q]) begin
          order_valid[q] <= 1'b1;
        end else if (order_pop[q] && !second_valid[q]) begin
          order_valid[q] <= 1'b0;
        end
      end
    end
  end

  // Head flags
  // Each slot keeps whether it heads its list and whether that head may be
  // offered, so the search reads one flag a slot and decodes no head index.
  // A slot belongs to at most one list, named by its list flags.
  for (genvar s = 0; s < POOL_SLOTS; s++) begin : g_head
    logic [LISTS-1:0] second_here;
    logic             head_next;
    logic [LISTS-1:0] list_next;

    for (genvar q = 0; q < LISTS; q++) begin : g_second
      assign second_here[q] = order_pop[q] && second_valid[q] && (order_second[q] == POOL_INDEX_BITS'(s));
    end

    assign pop_release[s] = slot_head[s] && (|(slot_list[s] & order_pop));
    assign head_next      = (slot_head[s] && !pop_release[s]) || (|second_here) ||
                            (free_onehot[s] && write_any && (|head_from_push));
    assign list_next      = (free_onehot[s] && write_any && !rewrite) ? order_push : slot_list[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_head[s]    <= 1'b0;
        slot_list[s]    <= '0;
        head_offered[s] <= 1'b0;
      end else begin
        slot_head[s]    <= head_next;
        slot_list[s]    <= list_next;
        head_offered[s] <= head_next && !(|(list_next & flight_next));
      end
    end
  end

  for (genvar s = 0; s < POOL_SLOTS; s++) begin : g_next
    logic link;

    always_comb begin
      link = 1'b0;
      for (int q = 0; q < LISTS; q++) begin
        if (order_push[q] && order_valid[q] && (order_tail[q] == POOL_INDEX_BITS'(s)) &&
            !(order_pop[q] && !second_valid[q])) begin
          link = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (link) begin
        slot_next[s] <= free_slot;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Replay: one ready group a cycle whose bank has a credit
  // ---------------------------------------------------------------------------
  // The credit flags are registered in each slot, so the pool sees a bank's
  // credit a cycle late. They only steer the search. The offer asks for a
  // credit in every cycle and the credit arbiter decides on the current
  // count, because credits that return one a slot are taken by the lane
  // heads before a late flag shows them.

  // cycles since each bank last had a credit, with the starved flag kept
  // beside the count for the offer's yield
  for (genvar b = 0; b < BANKS; b++) begin : g_credit_idle
    always_ff @(posedge clk) begin
      if (!rst_n || bank_credit[b]) begin
        credit_idle[b]  <= '0;
        bank_starved[b] <= 1'b0;
      end else if (!bank_starved[b]) begin
        credit_idle[b]  <= credit_idle[b] + 1'b1;
        bank_starved[b] <= (credit_idle[b] == IDLE_BITS'(STARVED_CYCLES - 1));
      end
    end
  end

  // Two groups are held ready, the candidate and the next one, and the round
  // robin fills the next one from registers alone. The grant is registered
  // before it acts here. In the cycle after a grant the granted candidate is
  // released and the next group is offered in its place, so a group can
  // replay in every cycle while the 64-slot search stays off the credit path.
  // Each slot keeps its bank's credit flag. The free slot takes the flag of
  // the bank being written, and a slot that is not written stays invalid,
  // so its flag is never read.
  assign free_credit = bank_credit[new_bank];

  for (genvar s = 0; s < POOL_SLOTS; s++) begin : g_eligible
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_credit[s] <= 1'b0;
      end else begin
        slot_credit[s] <= free_onehot[s] ? free_credit : bank_credit[slot_bank[s]];
      end
    end

    assign eligible[s] = slot_ready[s] && slot_credit[s] && !candidate_onehot[s] && !next_onehot[s] &&
                         (!slot_ordered[s] || head_offered[s]);
  end

  // miss groups first, since their reads release protected ways
  assign eligible_first = eligible & ~slot_conflict;

  // The candidate is offered until it wins a credit. It gives way to the
  // next group only when its bank has had no credit for STARVED_CYCLES, so
  // that a bank that stops taking groups, as in an invalidate, does not hold
  // up the replays of the others. Without a pending grant the offer is the
  // candidate, and it is withdrawn in the cycle it gives way, so that no
  // grant can arrive for a group that has gone back to the pool.
  assign candidate_yield = !granted && candidate_valid && bank_starved[candidate_bank] && next_valid;
  assign replay_request  = offer_valid && !candidate_yield;
  assign candidate_stuck = !granted && (!candidate_valid || candidate_yield);
  assign pick_taken      = granted || candidate_stuck || !next_valid;
  assign release_slot    = granted ? (candidate_onehot & ~slot_ordered) : '0;

  // The search runs in rows of eight slots, a round robin within each row
  // and one across the rows, to keep it shallow. The row pointer and the
  // winning row's slot pointer move past their winners only when the pick is
  // taken, so no ready group is passed over without bound. The search is
  // made twice side by side, among the miss groups (set 0) and among all
  // groups (set 1), and set 0's result is taken when any miss group is
  // eligible, so that the OR over the slots selects only at the end.
  assign set_request[0] = eligible_first;
  assign set_request[1] = eligible;

  for (genvar k = 0; k < 2; k++) begin : g_set
    logic [ROWS-1:0] row_request;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign row_request[r]      = |set_request[k][r*ROW_SLOTS +: ROW_SLOTS];
      assign set_column[k][r]    = pick_from(set_request[k][r*ROW_SLOTS +: ROW_SLOTS], column_priority[r]);
      assign set_onehot[k][r*ROW_SLOTS +: ROW_SLOTS] = set_row[k][r] ? set_column[k][r] : '0;

      always_comb begin
        column_slot[k][r] = '0;
        column_bank[k][r] = '0;
        for (int c = 0; c < ROW_SLOTS; c++) begin
          if (set_column[k][r][c]) begin
            column_slot[k][r] = column_slot[k][r] | COLUMN_BITS'(c);
            column_bank[k][r] = column_bank[k][r] | slot_bank[r*ROW_SLOTS+c];
          end
        end
      end
    end

    assign set_row[k] = pick_from(row_request, row_priority);

    // winning row and its slot
    always_comb begin
      set_slot[k] = '0;
      set_bank[k] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (set_row[k][r]) begin
          set_slot[k] = set_slot[k] | {ROW_BITS'(r), column_slot[k][r]};
          set_bank[k] = set_bank[k] | column_bank[k][r];
        end
      end
    end
  end

  assign search_first    = |eligible_first;
  assign row_pick        = search_first ? set_row[0] : set_row[1];
  assign eligible_onehot = search_first ? set_onehot[0] : set_onehot[1];
  assign eligible_slot   = search_first ? set_slot[0] : set_slot[1];
  assign eligible_bank   = search_first ? set_bank[0] : set_bank[1];

  for (genvar r = 0; r < ROWS; r++) begin : g_column_priority
    assign column_pick[r] = search_first ? set_column[0][r] : set_column[1][r];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_priority[r] <= '1;
      end else if (pick_taken && row_pick[r]) begin
        column_priority[r] <= above(column_pick[r]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_priority <= '1;
    end else if (pick_taken && (|eligible)) begin
      row_priority <= above(row_pick);
    end
  end

  // candidate and next group
  assign candidate_load = granted || candidate_stuck;
  assign next_load      = granted || (candidate_stuck && next_valid) || !next_valid;

  always_comb begin
    if (granted || next_valid) begin
      candidate_valid_next  = next_valid;
      candidate_slot_next   = next_slot;
      candidate_bank_next   = next_bank;
      candidate_onehot_next = next_onehot;
    end else begin
      candidate_valid_next  = |eligible;
      candidate_slot_next   = eligible_slot;
      candidate_bank_next   = eligible_bank;
      candidate_onehot_next = eligible_onehot;
    end
    if (!granted && !next_valid && candidate_stuck) begin
      next_valid_next  = 1'b0;
      next_onehot_next = '0;
    end else begin
      next_valid_next  = |eligible;
      next_onehot_next = eligible_onehot;
    end
    next_slot_next = eligible_slot;
    next_bank_next = eligible_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid  <= 1'b0;
      candidate_slot   <= '0;
      candidate_bank   <= '0;
      candidate_onehot <= '0;
    end else if (candidate_load) begin
      candidate_valid  <= candidate_valid_next;
      candidate_slot   <= candidate_slot_next;
      candidate_bank   <= candidate_bank_next;
      candidate_onehot <= candidate_onehot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid  <= 1'b0;
      next_slot   <= '0;
      next_bank   <= '0;
      next_onehot <= '0;
    end else if (next_load) begin
      next_valid  <= next_valid_next;
      next_slot   <= next_slot_next;
      next_bank   <= next_bank_next;
      next_onehot <= next_onehot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
    end else begin
      granted <= replay_grant;
    end
  end

  // The offer is the next group after a grant and the candidate otherwise.
  // Its valid and bank are registered from the grant of this cycle, so that
  // the credit arbiters read them straight from flops. The slot is selected
  // behind the candidate and next registers, which hold the same choice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
      replay_bank <= '0;
    end else if (replay_grant) begin
      offer_valid <= next_load ? next_valid_next : next_valid;
      replay_bank <= next_load ? next_bank_next : next_bank;
    end else begin
      offer_valid <= candidate_load ? candidate_valid_next : candidate_valid;
      replay_bank <= candidate_load ? candidate_bank_next : candidate_bank;
    end
  end

  assign offer_slot = granted ? next_slot : candidate_slot;

  // The SRAM reads the offered group every cycle; the word is used only after
  // a granted replay.
  nfb_pool_sram u_sram (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (offer_valid),
    .read_address  (offer_slot),
    .read_data     (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank  <= '0;
    end else begin
      read_valid <= replay_grant;
      read_bank  <= replay_bank;
    end
  end

  // replay group, driven along the spine from these registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= '0;
    end else begin
      replay_valid <= read_valid ? (BANKS'(1) << read_bank) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      {replay_owner_way, replay_owner, replay_tags, replay_mask, replay_node} <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // beats of the last cycle, as flight_beat saw them
  logic [BANKS-1:0]     served_valid;
  lane_mask_t           served_mask [BANKS];
  logic [TAGS_BITS-1:0] served_tags [BANKS];

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      served_valid[b] <= bank_beat_valid[b];
      served_mask[b]  <= bank_beat_mask[b*LANES +: LANES];
      served_tags[b]  <= bank_beat_tags[b*TAGS_BITS +: TAGS_BITS];
    end
  end

  // A head leaves its list only on a beat of its own request.
  for (genvar q = 0; q < LISTS; q++) begin : g_served_check
    localparam int B = q % BANKS;

    served_by_own_tag: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      flight_served[q] |-> served_valid[B] && served_mask[B][flight_lane[q]] &&
                           (served_tags[B][flight_lane[q]*REQ_TAG_BITS +: REQ_TAG_BITS] == flight_tag[q])
    );
  end

  // The registered flags and one-hot copies agree with the indices.
  for (genvar s = 0; s < POOL_SLOTS; s++) begin : g_head_check
    logic head_decoded;
    logic offered_decoded;

    always_comb begin
      head_decoded    = 1'b0;
      offered_decoded = 1'b0;
      for (int q = 0; q < LISTS; q++) begin
        if (order_valid[q] && (order_head[q] == POOL_INDEX_BITS'(s))) begin
          head_decoded    = 1'b1;
          offered_decoded = offered_decoded || !flight[q];
        end
      end
    end

    head_flags_match: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      (slot_head[s] == head_decoded) && (head_offered[s] == offered_decoded)
    );
  end

  for (genvar q = 0; q < LISTS; q++) begin : g_list_check
    localparam int B = q % BANKS;

    second_follows_head: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      order_valid[q] |-> (second_valid[q] == (order_head[q] != order_tail[q])) &&
                         (!second_valid[q] || (order_second[q] == slot_next[order_head[q]]))
    );

    return_matched_early: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      (flight[q] && defer_valid[B]) |->
        (flight_return[q] == (defer_mask[B][flight_lane[q]] &&
                              (defer_tags[B][flight_lane[q]*REQ_TAG_BITS +: REQ_TAG_BITS] == flight_tag[q])))
    );
  end

  onehot_matches: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    (candidate_onehot == (candidate_valid ? (POOL_SLOTS'(1) << candidate_slot) : '0)) &&
    (next_onehot == (next_valid ? (POOL_SLOTS'(1) << next_slot) : '0))
  );
`endif

endmodule

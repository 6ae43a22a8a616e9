// -----------------------------------------------------------------------------
// nfb_window.sv  Match window entries, issue and deferral hand-off
// -----------------------------------------------------------------------------
module nfb_window
  import nfb_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 slot_c0,
  // arrivals
  input  logic [LANES-1:0]                     lane_valid,
  input  logic [LANES-1:0][BANK_NODE_BITS-1:0] lane_node,
  input  logic [LANES-1:0][REQ_TAG_BITS-1:0]   lane_tag,
  input  logic                                 group_valid,
  input  logic [BANK_NODE_BITS-1:0]            group_node,
  input  logic [LANES-1:0]                     group_mask,
  input  logic [LANES-1:0][REQ_TAG_BITS-1:0]   group_tags,
  input  logic                                 group_owner,
  input  logic                                 group_owner_way,
  // issue and lookup outcome
  output logic                                 issue_valid,
  output logic [BANK_NODE_BITS-1:0]            issue_node,
  output logic [LANES-1:0]                     lookup_mask,
  output logic                                 lookup_owner,
  output logic                                 lookup_owner_way,
  output logic                                 lookup_replay,
  input  logic                                 result_read,
  input  logic                                 result_retry,
  input  logic                                 result_defer,
  input  logic                                 result_conflict,
  input  logic                                 result_ready,
  input  logic [MISS_INDEX_BITS-1:0]           result_index,
  input  logic                                 result_owner,
  input  logic                                 result_owner_way,
  // node read
  input  logic                                 read_done,
  input  logic [LANES-1:0]                     read_sent,
  output logic [LANES-1:0][REQ_TAG_BITS-1:0]   read_tags,
  output logic                                 owner_release,
  // wake events
  input  logic                                 completion,
  input  logic [MISS_INDEX_BITS-1:0]           completion_index,
  input  logic                                 invalidate_clear,
  // deferred group
  output logic                                 defer_valid,
  output logic [BANK_NODE_BITS-1:0]            defer_node,
  output logic [LANES-1:0]                     defer_mask,
  output logic [LANES*REQ_TAG_BITS-1:0]        defer_tags,
  output logic                                 defer_conflict,
  output logic [MISS_INDEX_BITS-1:0]           defer_miss_index,
  output logic                                 defer_owner,
  output logic                                 defer_owner_way,
  output logic                                 defer_woken,
  input  logic                                 defer_accept,
  // credits and status
  output logic [CREDIT_BITS-1:0]               credit_return,
  output logic [$clog2(LANES+1)-1:0]           merge_count,
  output logic                                 empty
);

  localparam int SHARED_BITS = $clog2(LANES + 1);

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  // An entry is waiting when valid and neither busy (issued, in lookup or
  // read) nor held (left the window as a deferred group, not yet accepted).
  logic [ENTRIES-1:0]                                entry_valid;
  logic [ENTRIES-1:0]                                entry_busy;
  logic [ENTRIES-1:0]                                entry_held;
  logic [ENTRIES-1:0]                                entry_waiting;
  logic [ENTRIES-1:0]                                entry_open;
  logic [ENTRIES-1:0][BANK_NODE_BITS-1:0]            entry_node;
  logic [ENTRIES-1:0][LANES-1:0]                     entry_mask;
  logic [ENTRIES-1:0][LANES-1:0][REQ_TAG_BITS-1:0]   entry_tags;
  logic [ENTRIES-1:0]                                entry_owner;
  logic [ENTRIES-1:0]                                entry_owner_way;
  logic [ENTRIES-1:0]                                entry_replay;
  logic [ENTRIES-1:0]                                entry_conflict;
  logic [ENTRIES-1:0][MISS_INDEX_BITS-1:0]           entry_index;
  logic [ENTRIES-1:0]                                entry_woken;
  logic [ENTRIES-1:0][LANES-1:0]                     entry_denied;

  assign entry_waiting = entry_valid & ~entry_busy & ~entry_held;
  assign entry_open    = (|lane_valid || group_valid) ? ~entry_valid : '0;
  assign empty         = ~|entry_valid;

  // ---------------------------------------------------------------------------
  // Compare, merge and allocate
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][ENTRIES-1:0]          lane_target;
  logic [ENTRIES-1:0]                     group_target;
  logic [ENTRIES-1:0]                     allocate;
  logic [ENTRIES-1:0]                     claimed;
  logic [ENTRIES-1:0][BANK_NODE_BITS-1:0] allocate_node;
  logic [LANES-1:0]                       lane_shared;
  logic [LANES-1:0]                       lane_first;

  nfb_window_match #(
    .ENTRIES (ENTRIES)
  ) u_match (
    .clk           (clk),
    .rst_n         (rst_n),
    .lane_valid    (lane_valid),
    .lane_node     (lane_node),
    .group_valid   (group_valid),
    .group_node    (group_node),
    .group_mask    (group_mask),
    .entry_valid   (entry_valid),
    .entry_waiting (entry_waiting),
    .entry_node    (entry_node),
    .entry_mask    (entry_mask),
    .lane_target   (lane_target),
    .group_target  (group_target),
    .allocate      (allocate),
    .claimed       (claimed),
    .allocate_node (allocate_node),
    .lane_shared   (lane_shared),
    .lane_first    (lane_first)
  );

  // ---------------------------------------------------------------------------
  // Age order and grants
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]            issue_request;
  logic [ENTRIES-1:0]            issue_grant;
  logic [ENTRIES-1:0]            issue_ready;
  logic [ENTRIES-1:0]            open_seen;
  logic [ENTRIES-1:0]            claim_seen;
  logic [ENTRIES-1:0]            defer_request;
  logic [ENTRIES-1:0]            defer_grant;
  logic [ENTRIES-1:0]            defer_entry;
  logic [ENTRIES-1:0]            presented;
  logic [LANES-1:0][ENTRIES-1:0] denied_request;
  logic [LANES-1:0][ENTRIES-1:0] denied_oldest;
  logic [LANES-1:0]              lane_held;
  logic [LANES-1:0]              lane_held_elsewhere;
  logic [LANES-1:0]              lane_freeing;
  logic [ENTRIES-1:0][LANES-1:0] lane_open;

  // The arbiter runs in c1, so its choice is registered at the slot boundary
  // and its set addresses the tag SRAMs for the next c0.
  assign issue_request = slot_c0 ? '0 : entry_waiting & issue_ready;
  assign presented     = defer_valid ? defer_entry : '0;
  assign defer_request = entry_held & ~presented;

  nfb_age_arbiter #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk            (clk),
    .claimed        (claimed),
    .issue_request  (issue_request),
    .defer_request  (defer_request),
    .denied_request (denied_request),
    .issue_grant    (issue_grant),
    .defer_grant    (defer_grant),
    .denied_oldest  (denied_oldest)
  );

  // Denied lanes
  // The top keeps its order of denied banks per bank, so a bank offers a
  // lane that it was denied from the oldest entry denied it alone, until
  // that entry is granted. The bank's next offer of the lane is then the
  // denied request's own.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        denied_request[lane][e] = entry_denied[e][lane];
      end
      lane_held[lane] = |denied_request[lane];
      for (int e = 0; e < ENTRIES; e++) begin
        lane_open[e][lane] = !lane_held[lane] || denied_oldest[lane][e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Issue and lookup pointers
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] lookup_entry;
  logic [ENTRIES-1:0] read_entry;
  logic [LANES-1:0]   read_offer;
  logic               read_pending;

  assign issue_valid = |issue_grant;

  always_comb begin
    issue_node = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (issue_grant[e]) begin
        issue_node = issue_node | entry_node[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_entry <= '0;
      read_entry   <= '0;
    end else begin
      if (!slot_c0) begin
        lookup_entry <= issue_grant;
      end
      if (result_read) begin
        read_entry <= lookup_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_read) begin
      read_offer <= lookup_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= result_read;
    end
  end

  // An entry whose lanes are all held back is not issued. The denied lanes
  // change only at the end of c1, so the test is registered in c0 for the
  // pick in c1. An entry claimed in that c0 is taken as ready, since its
  // mask was not yet loaded. A lane held by the entry in its read alone is
  // taken as open, since the offer is formed from the settled lanes in the
  // next c0 and a lane denied once more is then left out.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_held_elsewhere[lane] = |(denied_request[lane] & ~read_entry);
    end
  end

  assign lane_freeing = read_pending ? read_offer & ~lane_held_elsewhere : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      open_seen[e] <= |(entry_mask[e] & (lane_open[e] | lane_freeing));
    end
    claim_seen <= claimed;
  end

  assign issue_ready = open_seen | claim_seen;

  always_comb begin
    lookup_mask      = '0;
    lookup_owner     = 1'b0;
    lookup_owner_way = 1'b0;
    lookup_replay    = 1'b0;
    read_tags        = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lookup_entry[e]) begin
        lookup_mask      = lookup_mask | (entry_mask[e] & lane_open[e]);
        lookup_owner     = lookup_owner | entry_owner[e];
        lookup_owner_way = lookup_owner_way | entry_owner_way[e];
        lookup_replay    = lookup_replay | entry_replay[e];
      end
      if (read_entry[e]) begin
        read_tags = read_tags | entry_tags[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic                    accept_seen;
  logic                    accept_now;
  logic                    wake_any;
  logic [ENTRIES-1:0]      freed_by_read;
  logic [ENTRIES-1:0]      freed_by_accept;
  logic [ENTRIES-1:0]      woken_next;

  assign accept_now    = accept_seen && defer_valid;
  assign owner_release = |(freed_by_read & entry_owner);
  assign wake_any      = completion || owner_release || invalidate_clear;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [LANES-1:0]                   lane_bits;
    logic [LANES-1:0]                   group_lanes;
    logic [LANES-1:0]                   lane_write;
    logic [LANES-1:0]                   remaining;
    logic                               looked_up;
    logic                               entering;
    logic                               read_clear;
    logic                               kind_conflict;
    logic [MISS_INDEX_BITS-1:0]         awaited;
    logic                               wake_hit;
    logic                               node_clk;
    logic                               tags_clk;
    logic [BANK_NODE_BITS-1:0]          node_store;
    logic [LANES-1:0][REQ_TAG_BITS-1:0] tags_store;

    // lane and group writes into this entry
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_bits[lane] = lane_target[lane][e];
      end
    end

    assign group_lanes = group_target[e] ? group_mask : '0;
    assign lane_write  = lane_bits | group_lanes;

    // pipeline outcome
    assign looked_up          = lookup_entry[e] && (result_read || result_retry || result_defer);
    assign entering           = lookup_entry[e] && result_defer;
    assign read_clear         = read_entry[e] && read_done;
    assign remaining          = entry_mask[e] & ~read_sent;
    assign freed_by_read[e]   = read_clear && (remaining == '0);
    assign freed_by_accept[e] = accept_now && defer_entry[e];

    // A group entering the hand-off in the cycle of its wake event is marked
    // woken at once, so the event cannot fall between lookup and hand-off.
    assign kind_conflict = entering ? result_conflict : entry_conflict[e];
    assign awaited       = entering ? result_index : entry_index[e];
    assign wake_hit      = kind_conflict ? wake_any : (completion && (completion_index == awaited));
    assign woken_next[e] = (entry_woken[e] && !entering) || wake_hit || (entering && result_ready);

    // state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_busy[e]  <= 1'b0;
        entry_held[e]  <= 1'b0;
      end else begin
        if (allocate[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (freed_by_read[e] || freed_by_accept[e]) begin
          entry_valid[e] <= 1'b0;
        end

        if (issue_grant[e]) begin
          entry_busy[e] <= 1'b1;
        end else if ((looked_up && !result_read) || read_clear) begin
          entry_busy[e] <= 1'b0;
        end

        if (entering) begin
          entry_held[e] <= 1'b1;
        end else if (freed_by_accept[e]) begin
          entry_held[e] <= 1'b0;
        end
      end
    end

    // mask, owner and hand-off fields, qualified by the state bits
    // An entry offered to an arrival is free, so it is loaded whether or not
    // the arrival takes it, which keeps the late allocate off these flops.
    always_ff @(posedge clk) begin
      if (claimed[e]) begin
        entry_mask[e] <= lane_write;
      end else if (read_clear) begin
        entry_mask[e] <= remaining;
      end else begin
        entry_mask[e] <= entry_mask[e] | lane_write;
      end

      if (!entry_valid[e]) begin
        entry_owner[e]     <= group_target[e] && group_owner;
        entry_owner_way[e] <= group_owner_way;
        entry_replay[e]    <= group_target[e];
      end else if (looked_up) begin
        entry_owner[e]     <= result_owner;
        entry_owner_way[e] <= result_owner_way;
      end

      if (entering) begin
        entry_conflict[e] <= result_conflict;
        entry_index[e]    <= result_index;
      end

      if (entering || entry_held[e]) begin
        entry_woken[e] <= woken_next[e];
      end
    end

    // lanes offered and not granted at the last read
    always_ff @(posedge clk) begin
      if (!rst_n || entering) begin
        entry_denied[e] <= '0;
      end else if (read_clear) begin
        entry_denied[e] <= (entry_denied[e] | read_offer) & ~read_sent;
      end
    end

    // Node and tags. The gates open on early conditions from registers that
    // cover every write: a free entry in a cycle with an arrival, or a waiting
    // entry with a free slot for an arriving lane. The gates' clock comes ahead
    // of the registers' by the gate and its branch, which leaves no room for
    // the offer itself. The late merge outcome only selects slots. A node
    // loaded into an entry that stays free is never read.
    nfb_clock_gate u_node_gate (
      .clk         (clk),
      .enable      (entry_open[e]),
      .test_enable (test_enable),
      .gated_clk   (node_clk)
    );

    always_ff @(posedge node_clk) begin
      node_store <= allocate_node[e];
    end

    assign entry_node[e] = node_store;

    nfb_clock_gate u_tags_gate (
      .clk         (clk),
      .enable      (entry_open[e] || (entry_waiting[e] && (|(lane_valid & ~entry_mask[e])))),
      .test_enable (test_enable),
      .gated_clk   (tags_clk)
    );

    // Every free slot takes its lane's arriving tag, whether or not the lane
    // goes to this entry, which keeps the late merge outcome off the tags.
    always_ff @(posedge tags_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (group_lanes[lane] || (lane_valid[lane] && (!entry_valid[e] || !entry_mask[e][lane]))) begin
          tags_store[lane] <= group_lanes[lane] ? group_tags[lane] : lane_tag[lane];
        end
      end
    end

    assign entry_tags[e] = tags_store;
  end

  // ---------------------------------------------------------------------------
  // Deferred group register
  // ---------------------------------------------------------------------------
  // The oldest held entry is presented. defer_accept is registered at the pin,
  // so the group stays on the port for the cycle after the accept pulse and
  // is replaced or dropped at the end of that cycle.
  logic               defer_load;
  logic [ENTRIES-1:0] defer_select;
  logic               defer_clk;

  assign defer_load   = (!defer_valid || accept_now) && (|defer_request);
  assign defer_select = defer_load ? defer_grant : defer_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_seen <= 1'b0;
      defer_valid <= 1'b0;
      defer_entry <= '0;
      defer_woken <= 1'b0;
    end else begin
      accept_seen <= defer_accept;
      if (defer_load) begin
        defer_valid <= 1'b1;
        defer_entry <= defer_grant;
      end else if (accept_now) begin
        defer_valid <= 1'b0;
      end
      defer_woken <= (defer_load || (defer_valid && !accept_now)) && (|(defer_select & woken_next));
    end
  end

  logic [BANK_NODE_BITS-1:0]          pick_node;
  logic [LANES-1:0]                   pick_mask;
  logic [LANES-1:0][REQ_TAG_BITS-1:0] pick_tags;
  logic                               pick_conflict;
  logic [MISS_INDEX_BITS-1:0]         pick_index;
  logic                               pick_owner;
  logic                               pick_owner_way;

  always_comb begin
    pick_node      = '0;
    pick_mask      = '0;
    pick_tags      = '0;
    pick_conflict  = 1'b0;
    pick_index     = '0;
    pick_owner     = 1'b0;
    pick_owner_way = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (defer_grant[e]) begin
        pick_node      = pick_node | entry_node[e];
        pick_mask      = pick_mask | entry_mask[e];
        pick_tags      = pick_tags | entry_tags[e];
        pick_conflict  = pick_conflict | entry_conflict[e];
        pick_index     = pick_index | entry_index[e];
        pick_owner     = pick_owner | entry_owner[e];
        pick_owner_way = pick_owner_way | entry_owner_way[e];
      end
    end
  end

  // The gate also opens in reset, so the port is known before its first group.
  nfb_clock_gate u_defer_gate (
    .clk         (clk),
    .enable      (defer_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (defer_clk)
  );

  always_ff @(posedge defer_clk) begin
    if (!rst_n) begin
      defer_node       <= '0;
      defer_mask       <= '0;
      defer_tags       <= '0;
      defer_conflict   <= 1'b0;
      defer_miss_index <= '0;
      defer_owner      <= 1'b0;
      defer_owner_way  <= 1'b0;
    end else begin
      defer_node       <= pick_node;
      defer_mask       <= pick_mask;
      defer_tags       <= pick_tags;
      defer_conflict   <= pick_conflict;
      defer_miss_index <= pick_index;
      defer_owner      <= pick_owner;
      defer_owner_way  <= pick_owner_way;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A credit returns for every freed entry and for every node of a cycle's
  // lane arrivals that took no entry of its own. The top returns the credits
  // of the node's other lanes itself. The events are registered before they
  // are counted, which keeps the count off the merge path.
  logic [LANES-1:0]       shared_seen;
  logic [LANES-1:0]       first_seen;
  logic [LANES-1:0]       lead_seen;
  logic                   read_freed_seen;
  logic                   accept_freed_seen;
  logic [SHARED_BITS-1:0] node_count;
  logic [SHARED_BITS-1:0] lead_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shared_seen       <= '0;
      first_seen        <= '0;
      lead_seen         <= '0;
      read_freed_seen   <= 1'b0;
      accept_freed_seen <= 1'b0;
      credit_return     <= '0;
    end else begin
      shared_seen       <= lane_shared;
      first_seen        <= lane_first;
      lead_seen         <= lane_valid & ~lane_shared;
      read_freed_seen   <= |freed_by_read;
      accept_freed_seen <= |freed_by_accept;
      credit_return     <= CREDIT_BITS'(node_count) - CREDIT_BITS'(lead_count) +
                           CREDIT_BITS'(read_freed_seen) + CREDIT_BITS'(accept_freed_seen);
    end
  end

  always_comb begin
    merge_count = '0;
    node_count  = '0;
    lead_count  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      merge_count = merge_count + SHARED_BITS'(shared_seen[lane]);
      node_count  = node_count + SHARED_BITS'(first_seen[lane]);
      lead_count  = lead_count + SHARED_BITS'(lead_seen[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
`ifndef SYNTHESIS
  // The checks start at the first reset. From a random start the state
  // breaks them until the reset tree reaches this unit.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic waiting_match;

    always_comb begin
      waiting_match = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_waiting[e] && !entry_mask[e][lane] && (entry_node[e] == lane_node[lane])) begin
          waiting_match = 1'b1;
        end
      end
    end

    // a request meeting a waiting entry for its node merges in its arrival cycle
    merge_in_arrival_cycle: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      lane_valid[lane] && waiting_match |-> |(lane_target[lane] & entry_waiting)
    );

    // every arrival lands in exactly one entry
    single_target: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      lane_valid[lane] |-> $onehot(lane_target[lane])
    );

    // a lane never shares an entry with a replayed group that holds it
    lane_not_doubled: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      lane_valid[lane] && group_valid && group_mask[lane] |-> !(|(lane_target[lane] & group_target))
    );
  end

  allocate_free_only: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    (allocate & entry_valid) == '0
  );

  group_has_room: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    group_valid |-> |group_target
  );

  // the top's credits leave a free entry to offer to every node and group
  arrival_offered: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    $countones(claimed) == $countones({group_valid, lane_first})
  );

`endif

endmodule

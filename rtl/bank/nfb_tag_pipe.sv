// -----------------------------------------------------------------------------
// nfb_tag_pipe.sv  Tag lookup, way state, victim choice and allocation
// -----------------------------------------------------------------------------
module nfb_tag_pipe
  import nfb_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                slot_c0,
  input  logic                                invalidating,
  // issue from the window, c1
  input  logic                                issue_valid,
  input  logic [BANK_NODE_BITS-1:0]           issue_node,
  // entry under lookup, c0
  input  logic [LANES-1:0]                    lookup_mask,
  input  logic                                lookup_owner,
  input  logic                                lookup_owner_way,
  input  logic                                lookup_replay,
  output logic [BANK_NODE_BITS-1:0]           lookup_node,
  // tag SRAMs, one per way
  output logic [1:0]                          tag_ce,
  output logic [1:0]                          tag_we,
  output logic [SET_BITS-1:0]                 tag_addr,
  output logic [NODE_TAG_BITS-1:0]            tag_wdata,
  input  logic [1:0][NODE_TAG_BITS-1:0]       tag_rdata,
  // miss table, c0
  input  logic                                pending_hit,
  input  logic [MISS_INDEX_BITS-1:0]          pending_index,
  input  logic                                miss_full,
  input  logic [MISS_INDEX_BITS-1:0]          miss_free_index,
  // fill taking the next slot, c1
  input  logic                                fill_slot,
  // way state events, c1
  input  logic                                completion,
  input  logic [SET_BITS-1:0]                 completion_set,
  input  logic                                completion_way,
  input  logic                                owner_release,
  input  logic [SET_BITS-1:0]                 release_set,
  input  logic                                release_way,
  input  logic                                invalidate_clear,
  // lookup outcome, c1
  output logic                                result_read,
  output logic                                result_retry,
  output logic                                result_defer,
  output logic                                result_conflict,
  output logic                                result_ready,
  output logic [MISS_INDEX_BITS-1:0]          result_index,
  output logic                                result_owner,
  output logic                                result_owner_way,
  output logic [BANK_NODE_BITS-1:0]           result_node,
  output logic                                result_way,
  output logic                                miss_allocate,
  output logic                                hit_event,
  // offer to the top
  output logic                                offer_valid,
  output logic [LANES-1:0]                    offer_mask
);

  localparam int SETS = 1 << SET_BITS;

  // ---------------------------------------------------------------------------
  // Way state flops
  // ---------------------------------------------------------------------------
  // Valid, fill pending and protect per way and LRU per set are flops, so
  // completions, resets and invalidates never write the tag SRAMs.
  logic [SETS-1:0][1:0] way_valid;
  logic [SETS-1:0][1:0] way_pending;
  logic [SETS-1:0][1:0] way_protect;
  logic [SETS-1:0]      set_lru;

  // Sets whose ways, and a miss table whose entries, conflict groups wait for
  logic [SETS-1:0]      set_waited;
  logic                 miss_waited;

  // ---------------------------------------------------------------------------
  // Issue register
  // ---------------------------------------------------------------------------
  logic lookup_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (!slot_c0) begin
      lookup_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_c0 && issue_valid) begin
      lookup_node <= issue_node;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag compare, c0
  // ---------------------------------------------------------------------------
  // The tags are compared from the SRAM output in the read cycle. A way still
  // waiting for its fill is found through the miss table, not the tag SRAM,
  // because an allocation's tag write lands after the next slot's tag read.
  logic [SET_BITS-1:0] lookup_set;
  logic [1:0]          valid_now;
  logic [1:0]          pending_now;
  logic [1:0]          protect_now;
  logic                lru_now;
  logic [1:0]          hit;
  logic [1:0]          way_free;
  logic                victim;
  logic                can_allocate;
  logic                listed_replay;
  logic                kept_for_replay;
  logic                may_allocate;
  logic                owner_keep;
  logic                wait_way;
  logic                wait_entry;

  assign lookup_set  = lookup_node[SET_BITS-1:0];
  assign valid_now   = way_valid[lookup_set];
  assign pending_now = way_pending[lookup_set];
  assign protect_now = way_protect[lookup_set];
  assign lru_now     = set_lru[lookup_set];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      hit[way]      = valid_now[way] && (tag_rdata[way] == lookup_node[BANK_NODE_BITS-1:SET_BITS]);
      way_free[way] = !pending_now[way] && !protect_now[way];
    end
  end

  assign victim       = way_free[lru_now] ? lru_now : !lru_now;
  assign can_allocate = (|way_free) && !miss_full && !invalidating;

  // A freed way of a set with waiting conflict groups, or a freed miss entry
  // while groups wait for one, is kept for the replays of listed groups. Any
  // other lookup that would take it leaves as a listed conflict group ready
  // at once, so it replays behind the waiting groups and never waits for a
  // later wake.
  assign listed_replay   = lookup_replay && !lookup_owner && lookup_owner_way;
  assign kept_for_replay = !listed_replay && (set_waited[lookup_set] || miss_waited);
  assign may_allocate    = can_allocate && !kept_for_replay;
  assign owner_keep   = lookup_owner && hit[lookup_owner_way] && protect_now[lookup_owner_way];

  // resource a conflict group waits for
  assign wait_way   = !(|way_free) || (!listed_replay && set_waited[lookup_set]);
  assign wait_entry = !wait_way && (miss_full || (!listed_replay && miss_waited));

  // ---------------------------------------------------------------------------
  // Result and offer registers
  // ---------------------------------------------------------------------------
  logic result_valid;
  logic result_hit;
  logic result_alloc;
  logic result_keep;
  logic result_replay;
  logic result_no_way;
  logic result_way_wait;
  logic result_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      result_hit      <= 1'b0;
      result_alloc    <= 1'b0;
      result_conflict <= 1'b0;
      result_keep     <= 1'b0;
      result_ready    <= 1'b0;
      result_replay   <= 1'b0;
      result_no_way   <= 1'b0;
      result_way_wait <= 1'b0;
      result_full     <= 1'b0;
      result_way      <= 1'b0;
      result_index    <= '0;
      offer_valid     <= 1'b0;
      offer_mask      <= '0;
    end else begin
      offer_valid <= slot_c0 && lookup_valid && (|hit);
      if (slot_c0) begin
        result_valid    <= lookup_valid;
        result_hit      <= |hit;
        result_alloc    <= !(|hit) && !pending_hit && may_allocate;
        result_conflict <= !(|hit) && !pending_hit && !may_allocate;
        result_ready    <= !(|hit) && !pending_hit && can_allocate && kept_for_replay;
        result_replay   <= lookup_replay;
        result_no_way   <= !(|way_free);
        result_way_wait <= wait_way || wait_entry;
        result_full     <= miss_full;
        result_keep     <= owner_keep;
        result_way      <= (|hit) ? hit[1] : victim;
        result_index    <= pending_hit  ? pending_index :
                           may_allocate ? miss_free_index : MISS_INDEX_BITS'(wait_entry);
      end
      if (slot_c0 && lookup_valid) begin
        offer_mask <= lookup_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_c0) begin
      result_node <= lookup_node;
    end
  end

  // ---------------------------------------------------------------------------
  // Outcome, c1
  // ---------------------------------------------------------------------------
  // A fill whose first beat is in the fill register now writes the data
  // SRAMs in the next slot, so a hit's read is cancelled and retried.
  logic act;

  assign act              = !slot_c0 && result_valid;
  assign result_read      = act && result_hit && !fill_slot;
  assign result_retry     = act && result_hit && fill_slot;
  assign result_defer     = act && !result_hit;
  assign result_owner     = result_hit ? result_keep : result_alloc;
  // A conflict group carries in its way field whether it waits for a way of
  // its set or a miss entry, and in its miss index which of the two, so the
  // top keeps such groups in order.
  assign result_owner_way = result_conflict ? result_way_wait : result_way;
  assign miss_allocate    = act && result_alloc;
  assign hit_event        = act && result_hit;

  // ---------------------------------------------------------------------------
  // Tag SRAM port
  // ---------------------------------------------------------------------------
  // Reads are addressed in c1 from the arbiter's choice. The tag of a slot's
  // allocation is written in the following c0, while the result registers
  // still hold it and the port is idle.
  logic tag_write;

  assign tag_write = slot_c0 && result_valid && result_alloc;
  assign tag_addr  = slot_c0 ? result_node[SET_BITS-1:0] : issue_node[SET_BITS-1:0];
  assign tag_wdata = result_node[BANK_NODE_BITS-1:SET_BITS];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      tag_we[way] = tag_write && (result_way == way[0]);
      tag_ce[way] = slot_c0 ? tag_we[way] : issue_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Way state and LRU updates, c1
  // ---------------------------------------------------------------------------
  logic [SET_BITS-1:0] result_set;
  logic                conflict_wait;

  assign result_set    = result_node[SET_BITS-1:0];
  assign conflict_wait = act && !result_hit && result_conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_valid   <= '0;
      way_pending <= '0;
      way_protect <= '0;
      set_lru     <= '0;
      set_waited  <= '0;
      miss_waited <= 1'b0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < 2; way++) begin
          if (invalidate_clear) begin
            way_valid[set][way]   <= 1'b0;
            way_pending[set][way] <= 1'b0;
            way_protect[set][way] <= 1'b0;
          end else begin
            if (miss_allocate && (result_set == set[SET_BITS-1:0]) && (result_way == way[0])) begin
              way_valid[set][way]   <= 1'b0;
              way_pending[set][way] <= 1'b1;
            end
            if (completion && (completion_set == set[SET_BITS-1:0]) && (completion_way == way[0])) begin
              way_valid[set][way]   <= 1'b1;
              way_pending[set][way] <= 1'b0;
              way_protect[set][way] <= 1'b1;
            end
            if (owner_release && (release_set == set[SET_BITS-1:0]) && (release_way == way[0])) begin
              way_protect[set][way] <= 1'b0;
            end
          end
        end
        if ((hit_event || miss_allocate) && (result_set == set[SET_BITS-1:0])) begin
          set_lru[set] <= !result_way;
        end
        if (result_set == set[SET_BITS-1:0]) begin
          if (conflict_wait && result_no_way) begin
            set_waited[set] <= 1'b1;
          end else if (miss_allocate && result_replay) begin
            set_waited[set] <= 1'b0;
          end
        end
      end
      if (conflict_wait && result_full) begin
        miss_waited <= 1'b1;
      end else if (miss_allocate && result_replay) begin
        miss_waited <= 1'b0;
      end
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

  // way state changes only in c1, so every lookup sees a settled state
  events_in_c1: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    slot_c0 |-> !(completion || owner_release || invalidate_clear)
  );

  // a completion fills a way that waits for it
  completion_on_pending: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    completion |-> way_pending[completion_set][completion_way]
  );

`endif

endmodule

// -----------------------------------------------------------------------------
// nfb_miss_table.sv  Outstanding misses, fill match and send order
// -----------------------------------------------------------------------------
module nfb_miss_table
  import nfb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  // lookup, c0
  input  logic [BANK_NODE_BITS-1:0]  lookup_node,
  output logic                       pending_hit,
  output logic [MISS_INDEX_BITS-1:0] pending_index,
  output logic                       full,
  output logic [MISS_INDEX_BITS-1:0] free_index,
  // allocation, c1
  input  logic                       allocate,
  input  logic [MISS_INDEX_BITS-1:0] allocate_index,
  input  logic [BANK_NODE_BITS-1:0]  allocate_node,
  input  logic                       allocate_way,
  // fill match
  input  logic [BANK_NODE_BITS-1:0]  fill_node,
  output logic                       fill_hit,
  output logic [MISS_INDEX_BITS-1:0] fill_index,
  output logic                       fill_way,
  // completion, c1
  input  logic                       complete,
  input  logic [MISS_INDEX_BITS-1:0] complete_index,
  // miss port
  output logic                       miss_valid,
  output logic [BANK_NODE_BITS-1:0]  miss_node,
  output logic [MISS_INDEX_BITS-1:0] miss_index,
  input  logic                       miss_accept,
  output logic                       empty
);

  function automatic logic [MISS_ENTRIES-1:0] lowest(input logic [MISS_ENTRIES-1:0] bits);
    logic [MISS_ENTRIES-1:0] span;
    span = bits;
    for (int step = 1; step < MISS_ENTRIES; step = step * 2) begin
      span = span | (span << step);
    end
    return bits & ~(span << 1);
  endfunction

  function automatic logic [MISS_INDEX_BITS-1:0] encode(input logic [MISS_ENTRIES-1:0] one_hot);
    logic [MISS_INDEX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (one_hot[i]) begin
        index = index | MISS_INDEX_BITS'(i);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [MISS_ENTRIES-1:0]                     live;
  logic [MISS_ENTRIES-1:0]                     sent;
  logic [MISS_ENTRIES-1:0][BANK_NODE_BITS-1:0] entry_node;
  logic [MISS_ENTRIES-1:0]                     entry_way;

  assign empty = ~|live;
  assign full  = &live;

  // ---------------------------------------------------------------------------
  // Matches
  // ---------------------------------------------------------------------------
  // A fill matches only a miss that the L1 has taken. The lookup still sees
  // every live miss, so that no second miss is made for its node.
  logic [MISS_ENTRIES-1:0] lookup_match;
  logic [MISS_ENTRIES-1:0] fill_match;
  logic [MISS_ENTRIES-1:0] free_pick;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      lookup_match[i] = live[i] && (entry_node[i] == lookup_node);
      fill_match[i]   = live[i] && sent[i] && (entry_node[i] == fill_node);
    end
  end

  assign free_pick     = lowest(~live);
  assign free_index    = encode(free_pick);
  assign pending_hit   = |lookup_match;
  assign pending_index = encode(lookup_match);
  assign fill_hit      = |fill_match;
  assign fill_index    = encode(fill_match);
  assign fill_way      = |(fill_match & entry_way);

  // ---------------------------------------------------------------------------
  // Miss port and send order
  // ---------------------------------------------------------------------------
  // Each miss is presented for one cycle after its allocation, and the top
  // always takes it. The top sends a bank's misses to the L1 in allocation
  // order and pulses miss_accept for each, so every pulse marks the oldest
  // miss that is not yet sent.
  logic                       accept_seen;
  logic [MISS_INDEX_BITS-1:0] order [MISS_ENTRIES];
  logic [MISS_INDEX_BITS-1:0] order_head;
  logic [MISS_INDEX_BITS-1:0] order_tail;
  logic [MISS_INDEX_BITS-1:0] sent_index;

  assign sent_index = order[order_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live        <= '0;
      sent        <= '0;
      accept_seen <= 1'b0;
      order_head  <= '0;
      order_tail  <= '0;
      miss_valid  <= 1'b0;
      miss_node   <= '0;
      miss_index  <= '0;
    end else begin
      accept_seen <= miss_accept;
      miss_valid  <= allocate;
      if (allocate) begin
        order_tail <= order_tail + 1'b1;
        miss_node  <= allocate_node;
        miss_index <= allocate_index;
      end
      if (accept_seen) begin
        order_head <= order_head + 1'b1;
      end
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        if (allocate && (allocate_index == MISS_INDEX_BITS'(i))) begin
          live[i] <= 1'b1;
          sent[i] <= 1'b0;
        end else begin
          if (complete && (complete_index == MISS_INDEX_BITS'(i))) begin
            live[i] <= 1'b0;
          end
          if (accept_seen && (sent_index == MISS_INDEX_BITS'(i))) begin
            sent[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      if (allocate && (allocate_index == MISS_INDEX_BITS'(i))) begin
        entry_node[i] <= allocate_node;
        entry_way[i]  <= allocate_way;
      end
    end
    if (allocate) begin
      order[order_tail] <= allocate_index;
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

  logic [MISS_ENTRIES-1:0] allocate_match;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      allocate_match[i] = live[i] && (entry_node[i] == allocate_node);
    end
  end

  // one outstanding miss per node, into a free slot
  allocate_free_slot: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    allocate |-> !live[allocate_index] && !(|allocate_match)
  );

  // a fill completes only a miss that the L1 has taken
  fill_after_send: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    complete |-> sent[complete_index]
  );

  // every accept pulse marks a live miss still waiting to be sent
  accept_in_order: assert property (
    @(posedge clk) disable iff (!rst_n || !checks_on)
    accept_seen |-> live[sent_index] && !sent[sent_index]
  );

`endif

endmodule

// -----------------------------------------------------------------------------
// nfb_window_match.sv  One-cycle compare, merge and allocate
// -----------------------------------------------------------------------------
module nfb_window_match
  import nfb_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [LANES-1:0]                       lane_valid,
  input  logic [LANES-1:0][BANK_NODE_BITS-1:0]   lane_node,
  input  logic                                   group_valid,
  input  logic [BANK_NODE_BITS-1:0]              group_node,
  input  logic [LANES-1:0]                       group_mask,
  input  logic [ENTRIES-1:0]                     entry_valid,
  input  logic [ENTRIES-1:0]                     entry_waiting,
  input  logic [ENTRIES-1:0][BANK_NODE_BITS-1:0] entry_node,
  input  logic [ENTRIES-1:0][LANES-1:0]          entry_mask,
  output logic [LANES-1:0][ENTRIES-1:0]          lane_target,
  output logic [ENTRIES-1:0]                     group_target,
  output logic [ENTRIES-1:0]                     allocate,
  output logic [ENTRIES-1:0]                     claimed,
  output logic [ENTRIES-1:0][BANK_NODE_BITS-1:0] allocate_node,
  output logic [LANES-1:0]                       lane_shared,
  output logic [LANES-1:0]                       lane_first
);

  localparam int ARRIVALS   = LANES + 1;
  localparam int GROUP      = 0;
  localparam int ORDER_BITS = $clog2(ARRIVALS + 1);

  // prefix OR of the lower positions, log depth
  function automatic logic [ENTRIES-1:0] below_entries(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] span;
    span = bits;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  function automatic logic [LANES-1:0] below_lanes(input logic [LANES-1:0] bits);
    logic [LANES-1:0] span;
    span = bits;
    for (int step = 1; step < LANES; step = step * 2) begin
      span = span | (span << step);
    end
    return span << 1;
  endfunction

  // sum of two counts in thermometer code, saturating at ARRIVALS
  function automatic logic [ARRIVALS-1:0] add_counts(input logic [ARRIVALS-1:0] low,
                                                     input logic [ARRIVALS-1:0] high);
    logic [ARRIVALS-1:0] sum;
    for (int j = 0; j < ARRIVALS; j++) begin
      sum[j] = low[j] | high[j];
      for (int i = 1; i <= j; i++) begin
        sum[j] = sum[j] | (low[i-1] & high[j-i]);
      end
    end
    return sum;
  endfunction

  // ---------------------------------------------------------------------------
  // Free entry assignment
  // ---------------------------------------------------------------------------
  // The replayed group, and then the first lane of each node among the lane
  // arrivals, take the rows of avail_order in turn, a registered list
  // of free entries in index order. The other lanes of a node need no row,
  // since they share its entry or merge. The list for the next cycle leaves
  // out every entry offered in this cycle, used or not, and every entry freed
  // at its end. They join the list a cycle later, which is before a request
  // sent on their credit can reach the window.
  logic [ARRIVALS-1:0]                     arrival_valid;
  logic [ARRIVALS-1:0][BANK_NODE_BITS-1:0] arrival_node;
  logic [ARRIVALS-1:0][ORDER_BITS-1:0]     arrival_rank;
  logic [ARRIVALS-1:0][ENTRIES-1:0]        avail_order;
  logic [ARRIVALS-1:0][ENTRIES-1:0]        preassigned;
  logic [ENTRIES-1:0]                      avail_next;
  logic [ARRIVALS-1:0][ENTRIES-1:0]        order_next;

  // The group comes first, so its row is known from registers alone.
  assign arrival_valid = {lane_first, group_valid};
  assign arrival_node  = {lane_node, group_node};

  always_comb begin
    for (int k = 0; k < ARRIVALS; k++) begin
      arrival_rank[k] = '0;
      for (int i = 0; i < k; i++) begin
        arrival_rank[k] = arrival_rank[k] + ORDER_BITS'(arrival_valid[i]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < ARRIVALS; k++) begin
      preassigned[k] = '0;
      for (int j = 0; j <= k; j++) begin
        if (arrival_valid[k] && (arrival_rank[k] == ORDER_BITS'(j))) begin
          preassigned[k] = preassigned[k] | avail_order[j];
        end
      end
    end
  end

  // The first rows of the list, one for each node and the group, are offered.
  logic [ARRIVALS-1:0] arrival_count;

  always_comb begin
    logic [ARRIVALS-1:0][ARRIVALS-1:0] level;
    for (int k = 0; k < ARRIVALS; k++) begin
      level[k] = ARRIVALS'(arrival_valid[k]);
    end
    for (int width = 1; width < ARRIVALS; width = width * 2) begin
      for (int i = 0; i + width < ARRIVALS; i = i + 2 * width) begin
        level[i] = add_counts(level[i], level[i+width]);
      end
    end
    arrival_count = level[0];
    claimed = '0;
    for (int j = 0; j < ARRIVALS; j++) begin
      if (arrival_count[j]) begin
        claimed = claimed | avail_order[j];
      end
    end
  end

  assign avail_next = ~entry_valid & ~claimed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < ARRIVALS; j++) begin
        avail_order[j] <= ENTRIES'(1) << j;
      end
    end else begin
      avail_order <= order_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Order of available entries
  // ---------------------------------------------------------------------------
  // Counts are thermometer codes saturating at ARRIVALS, summed over groups
  // of four entries in a balanced tree, which keeps the rank logic shallow.
  localparam int GROUP_SIZE = 4;
  localparam int GROUPS     = (ENTRIES + GROUP_SIZE - 1) / GROUP_SIZE;


  logic [GROUPS*GROUP_SIZE-1:0]           avail_padded;
  logic [GROUPS-1:0][ARRIVALS-1:0]        group_count;
  logic [GROUPS-1:0][ARRIVALS-1:0]        group_base;
  logic [ENTRIES-1:0][ARRIVALS-1:0]       entry_base;

  assign avail_padded = (GROUPS*GROUP_SIZE)'(avail_next);

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int p = 0; p < GROUP_SIZE; p++) begin
        group_count[g] = add_counts(group_count[g], ARRIVALS'(avail_padded[g*GROUP_SIZE+p]));
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [GROUPS-1:0][ARRIVALS-1:0] level;
      for (int h = 0; h < GROUPS; h++) begin
        level[h] = (h < g) ? group_count[h] : '0;
      end
      for (int width = 1; width < GROUPS; width = width * 2) begin
        for (int i = 0; i + width < GROUPS; i = i + 2 * width) begin
          level[i] = add_counts(level[i], level[i+width]);
        end
      end
      group_base[g] = level[0];
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_base[e] = group_base[e / GROUP_SIZE];
      for (int p = (e / GROUP_SIZE) * GROUP_SIZE; p < e; p++) begin
        entry_base[e] = add_counts(entry_base[e], ARRIVALS'(avail_next[p]));
      end
    end
  end

  always_comb begin
    for (int j = 0; j < ARRIVALS; j++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        order_next[j][e] = avail_next[e] && !entry_base[e][j] && ((j == 0) || entry_base[e][j-1]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Compare with waiting entries
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][ENTRIES-1:0] entry_match;
  logic [LANES-1:0][ENTRIES-1:0] merge_target;
  logic [LANES-1:0]              merges;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_match[lane][e] = lane_valid[lane] && entry_waiting[e] && !entry_mask[e][lane] &&
                               (lane_node[lane] == entry_node[e]);
      end
      merge_target[lane] = entry_match[lane] & ~below_entries(entry_match[lane]);
      merges[lane]       = |entry_match[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Compare between arrivals
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][LANES-1:0] same_node;
  logic [LANES-1:0]            group_same;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_node[lane][other] = (other < lane) && (lane_node[lane] == lane_node[other]);
      end
      group_same[lane] = (lane_node[lane] == group_node);
    end
  end

  // first lane of each node among the lane arrivals
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_first[lane] = lane_valid[lane] && !(|(same_node[lane] & lane_valid));
    end
  end

  // ---------------------------------------------------------------------------
  // Sharing of new entries
  // ---------------------------------------------------------------------------
  // A lane without a waiting entry joins the replayed group's new entry when
  // the group is for its node and does not hold its lane. The remaining lanes
  // of one node follow the lowest such lane, which takes the new entry.
  logic [LANES-1:0]            needs_entry;
  logic [LANES-1:0]            joins_group;
  logic [LANES-1:0]            owns;
  logic [LANES-1:0][LANES-1:0] node_group;
  logic [LANES-1:0][LANES-1:0] leader_of;
  logic [LANES-1:0]            leads;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      needs_entry[lane] = lane_valid[lane] && !merges[lane];
      joins_group[lane] = needs_entry[lane] && group_valid && group_same[lane] && !group_mask[lane];
      owns[lane]        = needs_entry[lane] && !joins_group[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        node_group[lane][other] = owns[other] && ((other == lane) || same_node[lane][other]);
      end
      leader_of[lane] = node_group[lane] & ~below_lanes(node_group[lane]);
      leads[lane]     = owns[lane] && leader_of[lane][lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Targets and allocations
  // ---------------------------------------------------------------------------
  // The lanes of a node that need a new entry take the row of the node's first
  // lane, whether or not that lane merged.
  logic [LANES-1:0][ENTRIES-1:0] node_entry;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      node_entry[lane] = '0;
      for (int other = 0; other <= lane; other++) begin
        if (lane_first[other] && ((other == lane) || same_node[lane][other])) begin
          node_entry[lane] = node_entry[lane] | preassigned[other + 1];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_target[lane] = merge_target[lane];
      if (joins_group[lane]) begin
        lane_target[lane] = lane_target[lane] | preassigned[GROUP];
      end
      if (owns[lane]) begin
        lane_target[lane] = lane_target[lane] | node_entry[lane];
      end
    end
  end

  assign group_target = preassigned[GROUP];

  always_comb begin
    allocate = group_target;
    for (int lane = 0; lane < LANES; lane++) begin
      if (leads[lane]) begin
        allocate = allocate | node_entry[lane];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocate_node[e] = '0;
      for (int k = 0; k < ARRIVALS; k++) begin
        if (preassigned[k][e]) begin
          allocate_node[e] = allocate_node[e] | arrival_node[k];
        end
      end
    end
  end

  assign lane_shared = lane_valid & ~leads;

endmodule

// -----------------------------------------------------------------------------
// nfb_bank.sv  Node store bank partition
// -----------------------------------------------------------------------------
module nfb_bank
  import nfb_pkg::*;
#(
  // The default is the package constant of the same name.
  // verilator lint_off VARHIDDEN
  parameter int WINDOW_ENTRIES = nfb_pkg::WINDOW_ENTRIES
  // verilator lint_on VARHIDDEN
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            ring_clk,
  input  logic                            ring_rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                            test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                      scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]                      scan_out,
  input  logic                            slot_first,
  // configuration from the top head
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LIMIT_BITS-1:0]           window_limit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                            count_enable,
  input  logic                            count_clear,
  // steered lane requests
  input  logic [LANES-1:0]                req_valid,
  input  logic [LANES*BANK_NODE_BITS-1:0] req_node,
  input  logic [LANES*REQ_TAG_BITS-1:0]   req_tag,
  // replayed group
  input  logic                            replay_valid,
  input  logic [BANK_NODE_BITS-1:0]       replay_node,
  input  logic [LANES-1:0]                replay_mask,
  input  logic [LANES*REQ_TAG_BITS-1:0]   replay_tags,
  input  logic                            replay_owner,
  input  logic                            replay_owner_way,
  output logic [CREDIT_BITS-1:0]          credit_return,
  output logic                            credit_hold,
  // deferred group
  output logic                            defer_valid,
  output logic [BANK_NODE_BITS-1:0]       defer_node,
  output logic [LANES-1:0]                defer_mask,
  output logic [LANES*REQ_TAG_BITS-1:0]   defer_tags,
  output logic                            defer_conflict,
  output logic [MISS_INDEX_BITS-1:0]      defer_miss_index,
  output logic                            defer_owner,
  output logic                            defer_owner_way,
  output logic                            defer_woken,
  input  logic                            defer_accept,
  // miss
  output logic                            miss_valid,
  output logic [BANK_NODE_BITS-1:0]       miss_node,
  output logic [MISS_INDEX_BITS-1:0]      miss_index,
  input  logic                            miss_accept,
  // fill
  input  logic                            fill_valid,
  input  logic                            fill_last,
  input  logic [BANK_NODE_BITS-1:0]       fill_node,
  input  logic [BEAT_BITS-1:0]            fill_data,
  output logic                            completion_valid,
  output logic [MISS_INDEX_BITS-1:0]      completion_index,
  output logic                            wake_conflict,
  // offer and grant
  output logic                            offer_valid,
  output logic [LANES-1:0]                offer_mask,
  input  logic [LANES-1:0]                grant_mask,
  // beat bus
  output logic                            beat_valid,
  output logic                            beat_last,
  output logic [LANES-1:0]                beat_mask,
  output logic [LANES*REQ_TAG_BITS-1:0]   beat_tags,
  output logic [BEAT_BITS-1:0]            beat_data,
  // configuration ring
  input  logic                            ring_shift,
  input  logic                            ring_capture,
  input  logic                            ring_update,
  input  logic                            ring_in,
  output logic                            ring_out,
  output logic                            config_ready
);

  // Chains are stitched after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Pin registers for requests and replays
  // ---------------------------------------------------------------------------
  logic                                 slot_c0;
  logic [LANES-1:0]                     lane_valid;
  logic [LANES-1:0][BANK_NODE_BITS-1:0] lane_node;
  logic [LANES-1:0][REQ_TAG_BITS-1:0]   lane_tag;
  logic                                 group_valid;
  logic [BANK_NODE_BITS-1:0]            group_node;
  logic [LANES-1:0]                     group_mask;
  logic [LANES-1:0][REQ_TAG_BITS-1:0]   group_tags;
  logic                                 group_owner;
  logic                                 group_owner_way;

  nfb_bank_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_first       (slot_first),
    .req_valid        (req_valid),
    .req_node         (req_node),
    .req_tag          (req_tag),
    .replay_valid     (replay_valid),
    .replay_node      (replay_node),
    .replay_mask      (replay_mask),
    .replay_tags      (replay_tags),
    .replay_owner     (replay_owner),
    .replay_owner_way (replay_owner_way),
    .slot_c0          (slot_c0),
    .lane_valid       (lane_valid),
    .lane_node        (lane_node),
    .lane_tag         (lane_tag),
    .group_valid      (group_valid),
    .group_node       (group_node),
    .group_mask       (group_mask),
    .group_tags       (group_tags),
    .group_owner      (group_owner),
    .group_owner_way  (group_owner_way)
  );

  // ---------------------------------------------------------------------------
  // Match window
  // ---------------------------------------------------------------------------
  logic                               issue_valid;
  logic [BANK_NODE_BITS-1:0]          issue_node;
  logic [LANES-1:0]                   lookup_mask;
  logic                               lookup_owner;
  logic                               lookup_owner_way;
  logic                               lookup_replay;
  logic                               result_read;
  logic                               result_retry;
  logic                               result_defer;
  logic                               result_conflict;
  logic                               result_ready;
  logic [MISS_INDEX_BITS-1:0]         result_index;
  logic                               result_owner;
  logic                               result_owner_way;
  logic [BANK_NODE_BITS-1:0]          result_node;
  logic                               result_way;
  logic                               read_done;
  logic [LANES-1:0]                   read_sent;
  logic [LANES-1:0][REQ_TAG_BITS-1:0] read_tags;
  logic                               owner_release;
  logic                               fill_done;
  logic [MISS_INDEX_BITS-1:0]         fill_done_index;
  logic [SET_BITS-1:0]                fill_done_set;
  logic                               fill_done_way;
  logic                               invalidate_clear;
  logic [$clog2(LANES+1)-1:0]         merge_count;
  logic                               window_empty;

  nfb_window #(
    .ENTRIES (WINDOW_ENTRIES)
  ) u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .slot_c0          (slot_c0),
    .lane_valid       (lane_valid),
    .lane_node        (lane_node),
    .lane_tag         (lane_tag),
    .group_valid      (group_valid),
    .group_node       (group_node),
    .group_mask       (group_mask),
    .group_tags       (group_tags),
    .group_owner      (group_owner),
    .group_owner_way  (group_owner_way),
    .issue_valid      (issue_valid),
    .issue_node       (issue_node),
    .lookup_mask      (lookup_mask),
    .lookup_owner     (lookup_owner),
    .lookup_owner_way (lookup_owner_way),
    .lookup_replay    (lookup_replay),
    .result_read      (result_read),
    .result_retry     (result_retry),
    .result_defer     (result_defer),
    .result_conflict  (result_conflict),
    .result_ready     (result_ready),
    .result_index     (result_index),
    .result_owner     (result_owner),
    .result_owner_way (result_owner_way),
    .read_done        (read_done),
    .read_sent        (read_sent),
    .read_tags        (read_tags),
    .owner_release    (owner_release),
    .completion       (fill_done),
    .completion_index (fill_done_index),
    .invalidate_clear (invalidate_clear),
    .defer_valid      (defer_valid),
    .defer_node       (defer_node),
    .defer_mask       (defer_mask),
    .defer_tags       (defer_tags),
    .defer_conflict   (defer_conflict),
    .defer_miss_index (defer_miss_index),
    .defer_owner      (defer_owner),
    .defer_owner_way  (defer_owner_way),
    .defer_woken      (defer_woken),
    .defer_accept     (defer_accept),
    .credit_return    (credit_return),
    .merge_count      (merge_count),
    .empty            (window_empty)
  );

  // ---------------------------------------------------------------------------
  // Tag lookup
  // ---------------------------------------------------------------------------
  logic [BANK_NODE_BITS-1:0]      lookup_node;
  logic [1:0]                     tag_ce;
  logic [1:0]                     tag_we;
  logic [SET_BITS-1:0]            tag_addr;
  logic [NODE_TAG_BITS-1:0]       tag_wdata;
  logic [1:0][NODE_TAG_BITS-1:0]  tag_rdata;
  logic                           pending_hit;
  logic [MISS_INDEX_BITS-1:0]     pending_index;
  logic                           miss_full;
  logic [MISS_INDEX_BITS-1:0]     miss_free_index;
  logic                           fill_slot;
  logic [SET_BITS-1:0]            active_set;
  logic                           active_way;
  logic                           miss_allocate;
  logic                           hit_event;

  nfb_tag_pipe u_tag_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_c0          (slot_c0),
    .invalidating     (credit_hold),
    .issue_valid      (issue_valid),
    .issue_node       (issue_node),
    .lookup_mask      (lookup_mask),
    .lookup_owner     (lookup_owner),
    .lookup_owner_way (lookup_owner_way),
    .lookup_replay    (lookup_replay),
    .lookup_node      (lookup_node),
    .tag_ce           (tag_ce),
    .tag_we           (tag_we),
    .tag_addr         (tag_addr),
    .tag_wdata        (tag_wdata),
    .tag_rdata        (tag_rdata),
    .pending_hit      (pending_hit),
    .pending_index    (pending_index),
    .miss_full        (miss_full),
    .miss_free_index  (miss_free_index),
    .fill_slot        (fill_slot),
    .completion       (fill_done),
    .completion_set   (fill_done_set),
    .completion_way   (fill_done_way),
    .owner_release    (owner_release),
    .release_set      (active_set),
    .release_way      (active_way),
    .invalidate_clear (invalidate_clear),
    .result_read      (result_read),
    .result_retry     (result_retry),
    .result_defer     (result_defer),
    .result_conflict  (result_conflict),
    .result_ready     (result_ready),
    .result_index     (result_index),
    .result_owner     (result_owner),
    .result_owner_way (result_owner_way),
    .result_node      (result_node),
    .result_way       (result_way),
    .miss_allocate    (miss_allocate),
    .hit_event        (hit_event),
    .offer_valid      (offer_valid),
    .offer_mask       (offer_mask)
  );

  for (genvar way = 0; way < 2; way++) begin : g_tag_way
    nfb_tag_sram u_tag_sram (
      .clk   (clk),
      .ce    (tag_ce[way]),
      .we    (tag_we[way]),
      .set   (tag_addr),
      .wdata (tag_wdata),
      .rdata (tag_rdata[way])
    );
  end

  // ---------------------------------------------------------------------------
  // Outstanding misses
  // ---------------------------------------------------------------------------
  logic [BANK_NODE_BITS-1:0]  match_node;
  logic                       match_hit;
  logic [MISS_INDEX_BITS-1:0] match_index;
  logic                       match_way;
  logic                       miss_empty;

  nfb_miss_table u_miss_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_node    (lookup_node),
    .pending_hit    (pending_hit),
    .pending_index  (pending_index),
    .full           (miss_full),
    .free_index     (miss_free_index),
    .allocate       (miss_allocate),
    .allocate_index (result_index),
    .allocate_node  (result_node),
    .allocate_way   (result_way),
    .fill_node      (match_node),
    .fill_hit       (match_hit),
    .fill_index     (match_index),
    .fill_way       (match_way),
    .complete       (fill_done),
    .complete_index (fill_done_index),
    .miss_valid     (miss_valid),
    .miss_node      (miss_node),
    .miss_index     (miss_index),
    .miss_accept    (miss_accept),
    .empty          (miss_empty)
  );

  // ---------------------------------------------------------------------------
  // Fill path
  // ---------------------------------------------------------------------------
  logic                 fill_write;
  logic [SET_BITS+1:0]  fill_row;
  logic [BEAT_BITS-1:0] fill_beat;
  logic                 drop_event;

  nfb_fill_write u_fill_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .slot_c0          (slot_c0),
    .fill_valid       (fill_valid),
    .fill_last        (fill_last),
    .fill_node        (fill_node),
    .fill_data        (fill_data),
    .match_node       (match_node),
    .match_hit        (match_hit),
    .match_index      (match_index),
    .match_way        (match_way),
    .write_valid      (fill_write),
    .write_row        (fill_row),
    .write_data       (fill_beat),
    .fill_slot        (fill_slot),
    .done             (fill_done),
    .done_index       (fill_done_index),
    .done_set         (fill_done_set),
    .done_way         (fill_done_way),
    .owner_release    (owner_release),
    .invalidate_clear (invalidate_clear),
    .completion_valid (completion_valid),
    .completion_index (completion_index),
    .wake_conflict    (wake_conflict),
    .drop_event       (drop_event)
  );

  // ---------------------------------------------------------------------------
  // Data read and beat bus
  // ---------------------------------------------------------------------------
  logic                 data_ce;
  logic                 data_we;
  logic [SET_BITS+1:0]  data_row;
  logic [BEAT_BITS-1:0] data_rdata;

  nfb_beat_out u_beat_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .slot_c0     (slot_c0),
    .read_start  (result_read),
    .read_set    (result_node[SET_BITS-1:0]),
    .read_way    (result_way),
    .fill_write  (fill_write),
    .fill_row    (fill_row),
    .data_ce     (data_ce),
    .data_we     (data_we),
    .data_row    (data_row),
    .data_rdata  (data_rdata),
    .offer_mask  (offer_mask),
    .grant_mask  (grant_mask),
    .read_tags   (read_tags),
    .read_done   (read_done),
    .read_sent   (read_sent),
    .active_set  (active_set),
    .active_way  (active_way),
    .beat_valid  (beat_valid),
    .beat_last   (beat_last),
    .beat_mask   (beat_mask),
    .beat_tags   (beat_tags),
    .beat_data   (beat_data)
  );

  nfb_data_sram u_data_sram (
    .clk   (clk),
    .ce    (data_ce),
    .we    (data_we),
    .row   (data_row),
    .wdata (fill_beat),
    .rdata (data_rdata)
  );

  // ---------------------------------------------------------------------------
  // Status counters and configuration ring
  // ---------------------------------------------------------------------------
  logic [BANK_STATUS_BITS-1:0] status;
  logic [BANK_CONFIG_BITS-1:0] config_value;
  logic                        config_load;

  nfb_bank_counters u_counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .count_enable (count_enable),
    .count_clear  (count_clear),
    .hit_event    (hit_event),
    .miss_event   (miss_allocate),
    .drop_event   (drop_event),
    .merge_count  (merge_count),
    .status       (status)
  );

  nfb_ring_segment #(
    .WIDTH       (BANK_RING_BITS),
    .CONFIG_BITS (BANK_CONFIG_BITS),
    .STATUS_BITS (BANK_STATUS_BITS)
  ) u_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .clk          (clk),
    .rst_n        (rst_n),
    .config_value (config_value),
    .config_load  (config_load),
    .config_ready (config_ready),
    .status_value (status)
  );

  // ---------------------------------------------------------------------------
  // Invalidate
  // ---------------------------------------------------------------------------
  nfb_invalidate u_invalidate (
    .clk               (clk),
    .rst_n             (rst_n),
    .slot_c0           (slot_c0),
    .config_load       (config_load),
    .config_invalidate (config_value[BANK_INVALIDATE]),
    .window_empty      (window_empty),
    .miss_empty        (miss_empty),
    .arrivals          ((|lane_valid) || group_valid),
    .credit_hold       (credit_hold),
    .invalidate_clear  (invalidate_clear)
  );

endmodule

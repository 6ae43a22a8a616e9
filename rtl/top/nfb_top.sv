// -----------------------------------------------------------------------------
// nfb_top.sv  Node fetch and broadcast network top level
// -----------------------------------------------------------------------------
module nfb_top
  import nfb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // lane requests
  input  logic [LANES-1:0]                  lane_req_valid,
  output logic [LANES-1:0]                  lane_req_ready,
  input  logic [LANES*NODE_BITS-1:0]        lane_req_node,
  input  logic [LANES*REQ_TAG_BITS-1:0]     lane_req_tag,

  // lane beats
  output logic [LANES-1:0]                  lane_beat_valid,
  output logic [LANES-1:0]                  lane_beat_last,
  output logic [LANES*REQ_TAG_BITS-1:0]     lane_beat_tag,
  output logic [LANES*BEAT_BITS-1:0]        lane_beat_data,

  // L1 miss and fill
  output logic                              l1_miss_valid,
  input  logic                              l1_miss_ready,
  output logic [NODE_BITS-1:0]              l1_miss_node,
  input  logic                              l1_fill_valid,
  output logic                              l1_fill_ready,
  input  logic                              l1_fill_last,
  input  logic [NODE_BITS-1:0]              l1_fill_node,
  input  logic [BEAT_BITS-1:0]              l1_fill_data,

  // configuration ring
  input  logic                              ring_clk,
  input  logic                              ring_rst_n,
  input  logic                              ring_in,
  output logic                              ring_out,
  input  logic                              ring_shift,
  input  logic                              ring_capture,
  input  logic                              ring_update,

  // test
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [2*BANKS:0]                  scan_in,
  output logic [2*BANKS:0]                  scan_out
);

  localparam int TAGS_BITS       = LANES * REQ_TAG_BITS;
  localparam int TOP             = BANKS;

  // resets
  logic                             core_sync_rst_n;
  logic                             ring_sync_rst_n;
  logic [BANKS:0]                   core_rst_n;
  logic [BANKS:0]                   ring_branch_rst_n;
  logic                             top_rst_n;
  logic                             top_ring_rst_n;

  // slot phase and configuration
  logic                             slot_phase;
  logic [HEAD_CONFIG_BITS-1:0]      head_config;
  logic                             head_config_ready;
  logic                             count_enable;
  logic                             count_clear;
  logic [LIMIT_BITS-1:0]            window_limit;
  logic [BANKS-1:0]                 bank_config_ready;
  logic [BANKS-1:0]                 config_ready_seen;
  logic                             accept_enable;
  logic [BANKS:0]                   ring_link;
  logic                             tail_ring_in;
  logic [TAIL_STATUS_BITS-1:0]      tail_status;

  // lane queues
  logic [LANES-1:0]                 lane_input_valid;
  logic [LANES*NODE_BITS-1:0]       lane_input_node;
  logic [LANES*REQ_TAG_BITS-1:0]    lane_input_tag;
  logic [LANES-1:0]                 lane_popped;
  logic [LANES*BANK_BITS-1:0]       lane_input_bank;
  logic [LANES-1:0]                 queue_popped;
  logic [LANES*NODE_BITS-1:0]       head_node;
  logic [LANES*REQ_TAG_BITS-1:0]    head_tag;
  logic [LANES*NODE_BITS-1:0]       first_node;
  logic [LANES*REQ_TAG_BITS-1:0]    first_tag;

  // steering and pool
  logic [BANKS*LANES-1:0]           steer_valid;
  logic [LANES*BANK_NODE_BITS-1:0]  steer_node;
  logic [LANES*REQ_TAG_BITS-1:0]    steer_tag;
  logic                             replay_request;
  logic [BANK_BITS-1:0]             replay_bank;
  logic                             replay_grant;
  logic                             push_allowed;
  logic                             defer_write;
  logic                             push_valid;
  logic [$clog2(LANES)-1:0]         push_lane;
  node_t                            push_node;
  req_tag_t                         push_tag;
  logic [BANKS-1:0]                 bank_credit;
  logic [BANKS-1:0]                 replay_valid;
  bank_node_t                       replay_node;
  lane_mask_t                       replay_mask;
  logic [TAGS_BITS-1:0]             replay_tags;
  logic                             replay_owner;
  logic                             replay_owner_way;

  // bank outputs, bank-major
  logic [BANKS*CREDIT_BITS-1:0]     bank_credit_return;
  logic [BANKS-1:0]                 bank_credit_hold;
  logic [BANKS-1:0]                 bank_defer_valid;
  logic [BANKS*BANK_NODE_BITS-1:0]  bank_defer_node;
  logic [BANKS*LANES-1:0]           bank_defer_mask;
  logic [BANKS*TAGS_BITS-1:0]       bank_defer_tags;
  logic [BANKS-1:0]                 bank_defer_conflict;
  logic [BANKS*MISS_INDEX_BITS-1:0] bank_defer_miss_index;
  logic [BANKS-1:0]                 bank_defer_owner;
  logic [BANKS-1:0]                 bank_defer_owner_way;
  logic [BANKS-1:0]                 bank_defer_woken;
  logic [BANKS-1:0]                 defer_accept;
  logic [BANKS-1:0]                 bank_miss_valid;
  logic [BANKS*BANK_NODE_BITS-1:0]  bank_miss_node;
  // The miss port keeps each bank's misses in order, not by index.
  // verilator lint_off UNUSEDSIGNAL
  logic [BANKS*MISS_INDEX_BITS-1:0] bank_miss_index;
  // verilator lint_on UNUSEDSIGNAL
  logic [BANKS-1:0]                 miss_accept;
  logic [BANKS-1:0]                 bank_completion_valid;
  logic [BANKS*MISS_INDEX_BITS-1:0] bank_completion_index;
  logic [BANKS-1:0]                 bank_wake_conflict;
  logic [BANKS-1:0]                 bank_offer_valid;
  logic [BANKS*LANES-1:0]           bank_offer_mask;
  logic [BANKS-1:0]                 bank_beat_valid;
  logic [BANKS-1:0]                 bank_beat_last;
  logic [BANKS*LANES-1:0]           bank_beat_mask;
  logic [BANKS*TAGS_BITS-1:0]       bank_beat_tags;
  logic [BANKS*BEAT_BITS-1:0]       bank_beat_data;

  // fill, offers and grants
  logic [BANKS-1:0]                 fill_valid;
  logic                             fill_last;
  bank_node_t                       fill_node;
  beat_t                            fill_data;
  logic [BANKS*LANES-1:0]           offer;
  logic [BANKS*LANES-1:0]           grant;

  // scan
  logic [BANKS:0]                   ring_scan_link;
  logic [2:0]                       bank_scan_out [BANKS];

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  nfb_reset_tree #(
    .BRANCHES (BANKS + 1)
  ) u_core_reset (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_sync_rst_n),
    .rst_n      (core_rst_n)
  );

  nfb_reset_tree #(
    .BRANCHES (BANKS + 1)
  ) u_ring_reset (
    .clk        (ring_clk),
    .rst_in_n   (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n),
    .rst_n      (ring_branch_rst_n)
  );

  assign top_rst_n      = core_rst_n[TOP];
  assign top_ring_rst_n = ring_branch_rst_n[TOP];

  // ---------------------------------------------------------------------------
  // Slot phase
  // ---------------------------------------------------------------------------
  // 0 in c0, 1 in c1. The banks register slot_first at their pins, so driving
  // them this flop makes their registered copy 1 in exactly the c0 cycles.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration ring head and tail
  // ---------------------------------------------------------------------------
  nfb_ring_segment #(
    .WIDTH          (HEAD_RING_BITS),
    .CONFIG_BITS    (HEAD_CONFIG_BITS),
    .STATUS_BITS    (0),
    .CONFIG_DEFAULT (HEAD_RING_BITS'((WINDOW_ENTRIES << HEAD_LIMIT_LSB) | (1 << HEAD_COUNT_ENABLE)))
  ) u_ring_head (
    .ring_clk     (ring_clk),
    .ring_rst_n   (top_ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_link[0]),
    .clk          (clk),
    .rst_n        (top_rst_n),
    .config_value (head_config),
    // verilator lint_off PINCONNECTEMPTY
    .config_load  (),
    // verilator lint_on PINCONNECTEMPTY
    .config_ready (head_config_ready),
    .status_value (1'b0)
  );

  // 0 or a limit above the window size selects the window size
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      window_limit <= LIMIT_BITS'(WINDOW_ENTRIES);
    end else if ((head_config[HEAD_LIMIT_LSB +: LIMIT_BITS] == '0) ||
                 (head_config[HEAD_LIMIT_LSB +: LIMIT_BITS] > LIMIT_BITS'(WINDOW_ENTRIES))) begin
      window_limit <= LIMIT_BITS'(WINDOW_ENTRIES);
    end else begin
      window_limit <= head_config[HEAD_LIMIT_LSB +: LIMIT_BITS];
    end
  end

  assign count_enable = head_config[HEAD_COUNT_ENABLE];
  assign count_clear  = head_config[HEAD_COUNT_CLEAR];

  // The tail is reset straight from the synchronizer, so ring_out, its last
  // shift register bit, falls at the first ring_clk edge of a ring reset.
  assign tail_ring_in = ring_link[BANKS];

  nfb_ring_segment #(
    .WIDTH          (TAIL_RING_BITS),
    .CONFIG_BITS    (0),
    .STATUS_BITS    (TAIL_STATUS_BITS),
    .CONFIG_DEFAULT ('0)
  ) u_ring_tail (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_in      (tail_ring_in),
    .ring_out     (ring_out),
    .clk          (clk),
    .rst_n        (top_rst_n),
    // verilator lint_off PINCONNECTEMPTY
    .config_value (),
    .config_load  (),
    .config_ready (),
    // verilator lint_on PINCONNECTEMPTY
    .status_value (tail_status)
  );

  nfb_status_counters u_status_counters (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .count_enable (count_enable),
    .count_clear  (count_clear),
    .slot_phase   (slot_phase),
    .accepted     (lane_input_valid),
    .deferral     (defer_write || push_valid),
    .replay       (replay_grant),
    .offered      (offer),
    .granted      (grant),
    .status       (tail_status)
  );

  // lanes open once the head and every bank have applied their configuration
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      config_ready_seen <= '0;
      accept_enable     <= 1'b0;
    end else begin
      config_ready_seen <= bank_config_ready;
      accept_enable     <= head_config_ready && (&config_ready_seen);
    end
  end

  // ---------------------------------------------------------------------------
  // Lane input queues
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_lane_port
    nfb_lane_port u_port (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .port_rst_n    (core_sync_rst_n),
      .accept_enable (accept_enable),
      .req_valid     (lane_req_valid[l]),
      .req_ready     (lane_req_ready[l]),
      .req_node      (lane_req_node[l*NODE_BITS +: NODE_BITS]),
      .req_tag       (lane_req_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS]),
      .input_valid   (lane_input_valid[l]),
      .input_node    (lane_input_node[l*NODE_BITS +: NODE_BITS]),
      .input_tag     (lane_input_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS]),
      .popped        (lane_popped[l])
    );
  end

  // The queues' heads sit in the steering, beside the credit arbitration.
  for (genvar l = 0; l < LANES; l++) begin : g_lane_queue
    assign lane_input_bank[l*BANK_BITS +: BANK_BITS] = lane_input_node[l*NODE_BITS +: BANK_BITS];

    nfb_lane_queue u_queue (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .input_valid   (lane_input_valid[l]),
      .input_node    (lane_input_node[l*NODE_BITS +: NODE_BITS]),
      .input_tag     (lane_input_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS]),
      .pop_return    (lane_popped[l]),
      .popped        (queue_popped[l]),
      .head_node     (head_node[l*NODE_BITS +: NODE_BITS]),
      .head_tag      (head_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS]),
      .first_node    (first_node[l*NODE_BITS +: NODE_BITS]),
      .first_tag     (first_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Steering, deferral pool and misses
  // ---------------------------------------------------------------------------
  nfb_steering u_steering (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .window_limit       (window_limit),
    .input_valid        (lane_input_valid),
    .input_bank         (lane_input_bank),
    .popped             (queue_popped),
    .head_node          (head_node),
    .head_tag           (head_tag),
    .first_node         (first_node),
    .first_tag          (first_tag),
    .bank_credit_return (bank_credit_return),
    .bank_credit_hold   (bank_credit_hold),
    .replay_request     (replay_request),
    .replay_bank        (replay_bank),
    .replay_grant       (replay_grant),
    .push_allowed       (push_allowed),
    .defer_write        (defer_write),
    .push_valid         (push_valid),
    .push_lane          (push_lane),
    .push_node          (push_node),
    .push_tag           (push_tag),
    .bank_credit        (bank_credit),
    .steer_valid        (steer_valid),
    .steer_node         (steer_node),
    .steer_tag          (steer_tag)
  );

  nfb_pool u_pool (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .bank_defer_valid      (bank_defer_valid),
    .bank_defer_node       (bank_defer_node),
    .bank_defer_mask       (bank_defer_mask),
    .bank_defer_tags       (bank_defer_tags),
    .bank_defer_conflict   (bank_defer_conflict),
    .bank_defer_miss_index (bank_defer_miss_index),
    .bank_defer_owner      (bank_defer_owner),
    .bank_defer_owner_way  (bank_defer_owner_way),
    .bank_defer_woken      (bank_defer_woken),
    .defer_accept          (defer_accept),
    .bank_completion_valid (bank_completion_valid),
    .bank_completion_index (bank_completion_index),
    .bank_wake_conflict    (bank_wake_conflict),
    .bank_beat_valid       (bank_beat_valid),
    .bank_beat_mask        (bank_beat_mask),
    .bank_beat_tags        (bank_beat_tags),
    .push_allowed          (push_allowed),
    .defer_write           (defer_write),
    .push_valid            (push_valid),
    .push_lane             (push_lane),
    .push_node             (push_node),
    .push_tag              (push_tag),
    .bank_credit           (bank_credit),
    .replay_request        (replay_request),
    .replay_bank           (replay_bank),
    .replay_grant          (replay_grant),
    .replay_valid          (replay_valid),
    .replay_node           (replay_node),
    .replay_mask           (replay_mask),
    .replay_tags           (replay_tags),
    .replay_owner          (replay_owner),
    .replay_owner_way      (replay_owner_way)
  );

  nfb_miss_port u_miss_port (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .port_rst_n      (core_sync_rst_n),
    .bank_miss_valid (bank_miss_valid),
    .bank_miss_node  (bank_miss_node),
    .miss_accept     (miss_accept),
    .l1_miss_valid   (l1_miss_valid),
    .l1_miss_ready   (l1_miss_ready),
    .l1_miss_node    (l1_miss_node)
  );

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------
  nfb_fill_aligner u_fill_aligner (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .port_rst_n     (core_sync_rst_n),
    .slot_phase     (slot_phase),
    .l1_fill_valid  (l1_fill_valid),
    .l1_fill_ready  (l1_fill_ready),
    .l1_fill_last   (l1_fill_last),
    .l1_fill_node   (l1_fill_node),
    .l1_fill_data   (l1_fill_data),
    .fill_valid     (fill_valid),
    .fill_last      (fill_last),
    .fill_node      (fill_node),
    .fill_data      (fill_data)
  );

  // ---------------------------------------------------------------------------
  // Grants and lane outputs
  // ---------------------------------------------------------------------------
  // Offers are held by the banks in c1. The grant arbiters and the counters
  // take them only in c1, so the slot phase stays off the offer path.
  for (genvar b = 0; b < BANKS; b++) begin : g_offer
    assign offer[b*LANES +: LANES] = bank_offer_valid[b] ? bank_offer_mask[b*LANES +: LANES] : '0;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0]              lane_offer;
    logic [BANKS-1:0]              lane_grant;
    logic [BANKS-1:0]              lane_mask;
    logic [BANKS*REQ_TAG_BITS-1:0] lane_tag;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank_slice
      assign lane_offer[b]                              = offer[b*LANES + l];
      assign grant[b*LANES + l]                         = lane_grant[b];
      assign lane_mask[b]                               = bank_beat_mask[b*LANES + l];
      assign lane_tag[b*REQ_TAG_BITS +: REQ_TAG_BITS]   = bank_beat_tags[b*TAGS_BITS + l*REQ_TAG_BITS +: REQ_TAG_BITS];
    end

    nfb_grant_arbiter u_grant_arbiter (
      .clk            (clk),
      .rst_n          (top_rst_n),
      .slot_phase     (slot_phase),
      .offer          (lane_offer),
      .fill_slot      (fill_valid),
      .grant          (lane_grant)
    );

    nfb_lane_output u_lane_output (
      .clk             (clk),
      .rst_n           (top_rst_n),
      .port_rst_n      (core_sync_rst_n),
      .slot_phase      (slot_phase),
      .grant           (lane_grant),
      .beat_valid      (bank_beat_valid),
      .beat_last       (bank_beat_last),
      .beat_mask       (lane_mask),
      .beat_tag        (lane_tag),
      .beat_data       (bank_beat_data),
      .lane_beat_valid (lane_beat_valid[l]),
      .lane_beat_last  (lane_beat_last[l]),
      .lane_beat_tag   (lane_beat_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS]),
      .lane_beat_data  (lane_beat_data[l*BEAT_BITS +: BEAT_BITS])
    );
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  // Scan chain 2b+c enters bank b's chain c. The ring_clk chain runs through
  // the banks' chain 2 in ring order. The top's own flops are stitched in
  // after placement.
  assign ring_scan_link[0] = scan_in[2*BANKS];
  assign scan_out[2*BANKS] = ring_scan_link[BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_scan
    assign scan_out[2*b]       = bank_scan_out[b][0];
    assign scan_out[2*b + 1]   = bank_scan_out[b][1];
    assign ring_scan_link[b+1] = bank_scan_out[b][2];
  end

  nfb_bank u_bank0 (
    .clk              (clk),
    .rst_n            (core_rst_n[0]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_branch_rst_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ({ring_scan_link[0], scan_in[1], scan_in[0]}),
    .scan_out         (bank_scan_out[0]),
    .slot_first       (slot_phase),
    .window_limit     (window_limit),
    .count_enable     (count_enable),
    .count_clear      (count_clear),
    .req_valid        (steer_valid[0*LANES +: LANES]),
    .req_node         (steer_node),
    .req_tag          (steer_tag),
    .replay_valid     (replay_valid[0]),
    .replay_node      (replay_node),
    .replay_mask      (replay_mask),
    .replay_tags      (replay_tags),
    .replay_owner     (replay_owner),
    .replay_owner_way (replay_owner_way),
    .credit_return    (bank_credit_return[0*CREDIT_BITS +: CREDIT_BITS]),
    .credit_hold      (bank_credit_hold[0]),
    .defer_valid      (bank_defer_valid[0]),
    .defer_node       (bank_defer_node[0*BANK_NODE_BITS +: BANK_NODE_BITS]),
    .defer_mask       (bank_defer_mask[0*LANES +: LANES]),
    .defer_tags       (bank_defer_tags[0*TAGS_BITS +: TAGS_BITS]),
    .defer_conflict   (bank_defer_conflict[0]),
    .defer_miss_index (bank_defer_miss_index[0*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .defer_owner      (bank_defer_owner[0]),
    .defer_owner_way  (bank_defer_owner_way[0]),
    .defer_woken      (bank_defer_woken[0]),
    .defer_accept     (defer_accept[0]),
    .miss_valid       (bank_miss_valid[0]),
    .miss_node        (bank_miss_node[0*BANK_NODE_BITS +: BANK_NODE_BITS]),
    .miss_index       (bank_miss_index[0*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .miss_accept      (miss_accept[0]),
    .fill_valid       (fill_valid[0]),
    .fill_last        (fill_last),
    .fill_node        (fill_node),
    .fill_data        (fill_data),
    .completion_valid (bank_completion_valid[0]),
    .completion_index (bank_completion_index[0*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .wake_conflict    (bank_wake_conflict[0]),
    .offer_valid      (bank_offer_valid[0]),
    .offer_mask       (bank_offer_mask[0*LANES +: LANES]),
    .grant_mask       (grant[0*LANES +: LANES]),
    .beat_valid       (bank_beat_valid[0]),
    .beat_last        (bank_beat_last[0]),
    .beat_mask        (bank_beat_mask[0*LANES +: LANES]),
    .beat_tags        (bank_beat_tags[0*TAGS_BITS +: TAGS_BITS]),
    .beat_data        (bank_beat_data[0*BEAT_BITS +: BEAT_BITS]),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .ring_in          (ring_link[0]),
    .ring_out         (ring_link[1]),
    .config_ready     (bank_config_ready[0])
  );

  nfb_bank u_bank1 (
    .clk              (clk),
    .rst_n            (core_rst_n[1]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_branch_rst_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ({ring_scan_link[1], scan_in[3], scan_in[2]}),
    .scan_out         (bank_scan_out[1]),
    .slot_first       (slot_phase),
    .window_limit     (window_limit),
    .count_enable     (count_enable),
    .count_clear      (count_clear),
    .req_valid        (steer_valid[1*LANES +: LANES]),
    .req_node         (steer_node),
    .req_tag          (steer_tag),
    .replay_valid     (replay_valid[1]),
    .replay_node      (replay_node),
    .replay_mask      (replay_mask),
    .replay_tags      (replay_tags),
    .replay_owner     (replay_owner),
    .replay_owner_way (replay_owner_way),
    .credit_return    (bank_credit_return[1*CREDIT_BITS +: CREDIT_BITS]),
    .credit_hold      (bank_credit_hold[1]),
    .defer_valid      (bank_defer_valid[1]),
    .defer_node       (bank_defer_node[1*BANK_NODE_BITS +: BANK_NODE_BITS]),
    .defer_mask       (bank_defer_mask[1*LANES +: LANES]),
    .defer_tags       (bank_defer_tags[1*TAGS_BITS +: TAGS_BITS]),
    .defer_conflict   (bank_defer_conflict[1]),
    .defer_miss_index (bank_defer_miss_index[1*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .defer_owner      (bank_defer_owner[1]),
    .defer_owner_way  (bank_defer_owner_way[1]),
    .defer_woken      (bank_defer_woken[1]),
    .defer_accept     (defer_accept[1]),
    .miss_valid       (bank_miss_valid[1]),
    .miss_node        (bank_miss_node[1*BANK_NODE_BITS +: BANK_NODE_BITS]),
    .miss_index       (bank_miss_index[1*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .miss_accept      (miss_accept[1]),
    .fill_valid       (fill_valid[1]),
    .fill_last        (fill_last),
    .fill_node        (fill_node),
    .fill_data        (fill_data),
    .completion_valid (bank_completion_valid[1]),
    .completion_index (bank_completion_index[1*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .wake_conflict    (bank_wake_conflict[1]),
    .offer_valid      (bank_offer_valid[1]),
    .offer_mask       (bank_offer_mask[1*LANES +: LANES]),
    .grant_mask       (grant[1*LANES +: LANES]),
    .beat_valid       (bank_beat_valid[1]),
    .beat_last        (bank_beat_last[1]),
    .beat_mask        (bank_beat_mask[1*LANES +: LANES]),
    .beat_tags        (bank_beat_tags[1*TAGS_BITS +: TAGS_BITS]),
    .beat_data        (bank_beat_data[1*BEAT_BITS +: BEAT_BITS]),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .ring_in          (ring_link[1]),
    .ring_out         (ring_link[2]),
    .config_ready     (bank_config_ready[1])
  );

  nfb_bank u_bank2 (
    .clk              (clk),
    .rst_n            (core_rst_n[2]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_branch_rst_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ({ring_scan_link[2], scan_in[5], scan_in[4]}),
    .scan_out         (bank_scan_out[2]),
    .slot_first       (slot_phase),
    .window_limit     (window_limit),
    .count_enable     (count_enable),
    .count_clear      (count_clear),
    .req_valid        (steer_valid[2*LANES +: LANES]),
    .req_node         (steer_node),
    .req_tag          (steer_tag),
    .replay_valid     (replay_valid[2]),
    .replay_node      (replay_node),
    .replay_mask      (replay_mask),
    .replay_tags      (replay_tags),
    .replay_owner     (replay_owner),
    .replay_owner_way (replay_owner_way),
    .credit_return    (bank_credit_return[2*CREDIT_BITS +: CREDIT_BITS]),
    .credit_hold      (bank_credit_hold[2]),
    .defer_valid      (bank_defer_valid[2]),
    .defer_node       (bank_defer_node[2*BANK_NODE_BITS +: BANK_NODE_BITS]),
    .defer_mask       (bank_defer_mask[2*LANES +: LANES]),
    .defer_tags       (bank_defer_tags[2*TAGS_BITS +: TAGS_BITS]),
    .defer_conflict   (bank_defer_conflict[2]),
    .defer_miss_index (bank_defer_miss_index[2*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .defer_owner      (bank_defer_owner[2]),
    .defer_owner_way  (bank_defer_owner_way[2]),
    .defer_woken      (bank_defer_woken[2]),
    .defer_accept     (defer_accept[2]),
    .miss_valid       (bank_miss_valid[2]),
    .miss_node        (bank_miss_node[2*BANK_NODE_BITS +: BANK_NODE_BITS]),
    .miss_index       (bank_miss_index[2*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .miss_accept      (miss_accept[2]),
    .fill_valid       (fill_valid[2]),
    .fill_last        (fill_last),
    .fill_node        (fill_node),
    .fill_data        (fill_data),
    .completion_valid (bank_completion_valid[2]),
    .completion_index (bank_completion_index[2*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .wake_conflict    (bank_wake_conflict[2]),
    .offer_valid      (bank_offer_valid[2]),
    .offer_mask       (bank_offer_mask[2*LANES +: LANES]),
    .grant_mask       (grant[2*LANES +: LANES]),
    .beat_valid       (bank_beat_valid[2]),
    .beat_last        (bank_beat_last[2]),
    .beat_mask        (bank_beat_mask[2*LANES +: LANES]),
    .beat_tags        (bank_beat_tags[2*TAGS_BITS +: TAGS_BITS]),
    .beat_data        (bank_beat_data[2*BEAT_BITS +: BEAT_BITS]),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .ring_in          (ring_link[2]),
    .ring_out         (ring_link[3]),
    .config_ready     (bank_config_ready[2])
  );

  nfb_bank u_bank3 (
    .clk              (clk),
    .rst_n            (core_rst_n[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_branch_rst_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          ({ring_scan_link[3], scan_in[7], scan_in[6]}),
    .scan_out         (bank_scan_out[3]),
    .slot_first       (slot_phase),
    .window_limit     (window_limit),
    .count_enable     (count_enable),
    .count_clear      (count_clear),
    .req_valid        (steer_valid[3*LANES +: LANES]),
    .req_node         (steer_node),
    .req_tag          (steer_tag),
    .replay_valid     (replay_valid[3]),
    .replay_node      (replay_node),
    .replay_mask      (replay_mask),
    .replay_tags      (replay_tags),
    .replay_owner     (replay_owner),
    .replay_owner_way (replay_owner_way),
    .credit_return    (bank_credit_return[3*CREDIT_BITS +: CREDIT_BITS]),
    .credit_hold      (bank_credit_hold[3]),
    .defer_valid      (bank_defer_valid[3]),
    .defer_node       (bank_defer_node[3*BANK_NODE_BITS +: BANK_NODE_BITS]),
    .defer_mask       (bank_defer_mask[3*LANES +: LANES]),
    .defer_tags       (bank_defer_tags[3*TAGS_BITS +: TAGS_BITS]),
    .defer_conflict   (bank_defer_conflict[3]),
    .defer_miss_index (bank_defer_miss_index[3*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .defer_owner      (bank_defer_owner[3]),
    .defer_owner_way  (bank_defer_owner_way[3]),
    .defer_woken      (bank_defer_woken[3]),
    .defer_accept     (defer_accept[3]),
    .miss_valid       (bank_miss_valid[3]),
    .miss_node        (bank_miss_node[3*BANK_NODE_BITS +: BANK_NODE_BITS]),
    .miss_index       (bank_miss_index[3*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .miss_accept      (miss_accept[3]),
    .fill_valid       (fill_valid[3]),
    .fill_last        (fill_last),
    .fill_node        (fill_node),
    .fill_data        (fill_data),
    .completion_valid (bank_completion_valid[3]),
    .completion_index (bank_completion_index[3*MISS_INDEX_BITS +: MISS_INDEX_BITS]),
    .wake_conflict    (bank_wake_conflict[3]),
    .offer_valid      (bank_offer_valid[3]),
    .offer_mask       (bank_offer_mask[3*LANES +: LANES]),
    .grant_mask       (grant[3*LANES +: LANES]),
    .beat_valid       (bank_beat_valid[3]),
    .beat_last        (bank_beat_last[3]),
    .beat_mask        (bank_beat_mask[3*LANES +: LANES]),
    .beat_tags        (bank_beat_tags[3*TAGS_BITS +: TAGS_BITS]),
    .beat_data        (bank_beat_data[3*BEAT_BITS +: BEAT_BITS]),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .ring_in          (ring_link[3]),
    .ring_out         (ring_link[4]),
    .config_ready     (bank_config_ready[3])
  );

endmodule

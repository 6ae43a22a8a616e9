// -----------------------------------------------------------------------------
// nfb_steering.sv  Admission, bank credits and request steering
// -----------------------------------------------------------------------------
module nfb_steering
  import nfb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [LIMIT_BITS-1:0]             window_limit,

  // lane queues
  input  logic [LANES-1:0]                  input_valid,
  input  logic [LANES*BANK_BITS-1:0]        input_bank,
  output logic [LANES-1:0]                  popped,
  input  logic [LANES*NODE_BITS-1:0]        head_node,
  input  logic [LANES*REQ_TAG_BITS-1:0]     head_tag,
  input  logic [LANES*NODE_BITS-1:0]        first_node,
  input  logic [LANES*REQ_TAG_BITS-1:0]     first_tag,

  // bank credit outputs
  input  logic [BANKS*CREDIT_BITS-1:0]      bank_credit_return,
  input  logic [BANKS-1:0]                  bank_credit_hold,

  // deferral pool
  input  logic                              replay_request,
  input  logic [BANK_BITS-1:0]              replay_bank,
  output logic                              replay_grant,
  input  logic                              push_allowed,
  input  logic                              defer_write,
  output logic                              push_valid,
  output logic [$clog2(LANES)-1:0]          push_lane,
  output node_t                             push_node,
  output req_tag_t                          push_tag,
  output logic [BANKS-1:0]                  bank_credit,

  // steered requests to the banks
  output logic [BANKS*LANES-1:0]            steer_valid,
  output logic [LANES*BANK_NODE_BITS-1:0]   steer_node,
  output logic [LANES*REQ_TAG_BITS-1:0]     steer_tag
);

  localparam int REQUESTERS     = LANES + 1;
  localparam int FREE_BITS      = CREDIT_BITS + 2;
  localparam int STALL_BITS     = $clog2(PUSH_AFTER_CYCLES + 1);
  // A list head keeps its pool slot while it is replayed, so each of the
  // pool's two conflict lists a bank can hold a slot and a window entry at
  // once. Admission keeps one place for each of them.
  localparam int HEAD_PLACES    = 2 * BANKS;
  localparam int ADMIT_PLACES   = POOL_SLOTS - HEAD_PLACES;

  logic [LANES-1:0]              head_valid;
  logic [LANES*BANK_BITS-1:0]    head_bank;
  logic [LANES-1:0]              head_pop;

  logic [BANKS*CREDIT_BITS-1:0]  credit_return;
  logic [BANKS-1:0]              credit_hold;
  logic signed [FREE_BITS-1:0]   free [BANKS];
  logic signed [FREE_BITS-1:0]   free_left [BANKS];
  logic signed [FREE_BITS-1:0]   free_next [BANKS];
  logic signed [FREE_BITS-1:0]   free_taken [BANKS][REQUESTERS+1];
  logic signed [FREE_BITS-1:0]   limit_step;
  logic [LIMIT_BITS-1:0]         limit;
  logic [LIMIT_BITS-1:0]         limit_applied;
  logic [REQUESTERS:0]           credit_above [BANKS];
  logic [REQUESTERS-1:0]         request_above [BANKS];
  logic [REQUESTERS-1:0]         taken_above [BANKS];
  logic [REQUESTERS:0]           taken_count [BANKS];
  logic [REQUESTERS-1:0]         bank_request [BANKS];
  logic [REQUESTERS-1:0]         bank_grant [BANKS];
  logic signed [ROOM_BITS-1:0]   room;
  logic signed [ROOM_BITS-1:0]   room_next;
  logic [ROOM_BITS-1:0]          returned_total;
  logic [ROOM_BITS-1:0]          returned;
  logic [ROOM_BITS-1:0]          entered_total;
  logic [LANES-1:0]              entered;
  logic [ROOM_BITS-1:0]          admit_limit;
  logic signed [ROOM_BITS-1:0]   room_floor;
  logic                          admit_all;
  logic                          admit_all_next;
  logic                          admit_one_next;
  logic [LANES-1:0]              stalled_next;
  logic [LANES-1:0]              push_turn_next;
  logic                          admit_one;
  logic [LANES-1:0]              admit_turn;
  logic                          admit_move;
  logic [LANES-1:0]              admit_open;
  logic [LANES-1:0]              admitted;
  logic [LANES-1:0]              stalled;
  logic [LANES-1:0]              stalling;
  logic [STALL_BITS-1:0]         stall_cycles [LANES];
  logic [LANES-1:0]              push_turn;
  logic                          push_move;
  logic [LANES-1:0]              push_select;
  logic [LANES-1:0]              push_candidate;
  logic [LANES-1:0]              push_waiting;
  logic [LANES-1:0]              lane_win;
  logic [LANES-1:0]              steered_same [LANES];
  logic [LANES-1:0]              steered;
  logic [LANES-1:0]              repeated;
  logic [ROOM_BITS-1:0]          repeat_total;
  logic [CREDIT_BITS-1:0]        repeat_return [BANKS];
  logic [LANES-1:0]              head_kept;
  logic [LANES-1:0]              ride_open;
  logic [LANES-1:0]              ride_on [LANES];
  logic [LANES-1:0]              rider;
  logic [LANES-1:0]              rider_grant [BANKS];
  logic [LANES-1:0]              rider_win;
  logic [LANES-1:0]              rode;

  // first lane of `candidates` after `turn`, cyclic, or `turn` when none is
  function automatic logic [LANES-1:0] next_turn(input logic [LANES-1:0] candidates,
                                                 input logic [LANES-1:0] turn);
    logic [LANES-1:0] after;
    logic [LANES-1:0] upper;
    logic [LANES-1:0] pool;
    after[0] = 1'b0;
    for (int l = 1; l < LANES; l++) begin
      after[l] = after[l-1] || turn[l-1];
    end
    upper     = candidates & after;
    pool      = (|upper) ? upper : candidates;
    next_turn = turn;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (pool[l]) begin
        next_turn = LANES'(1) << l;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Lane queue heads
  // ---------------------------------------------------------------------------
  for (genvar l = 0; l < LANES; l++) begin : g_head
    nfb_lane_head u_head (
      .clk         (clk),
      .rst_n       (rst_n),
      .input_valid (input_valid[l]),
      .input_bank  (input_bank[l*BANK_BITS +: BANK_BITS]),
      .popped      (popped[l]),
      .head_valid  (head_valid[l]),
      .head_bank   (head_bank[l*BANK_BITS +: BANK_BITS]),
      .head_pop    (head_pop[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank credit inputs
  // ---------------------------------------------------------------------------
  // The returns enter the free counts straight from the banks' output
  // registers, as the offers enter the grants, because each cycle on the way
  // holds a credit.
  assign credit_return = bank_credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_hold <= '0;
    end else begin
      credit_hold <= bank_credit_hold;
    end
  end

  // The limit is copied beside the free counts, which follow its changes.
  // The step between the copy and the configured limit is registered, so the
  // free counts read it from a flop and follow a change one cycle after the
  // copy. limit_applied is the limit that the free counts then follow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit         <= LIMIT_BITS'(WINDOW_ENTRIES);
      limit_applied <= LIMIT_BITS'(WINDOW_ENTRIES);
      limit_step    <= '0;
    end else begin
      limit         <= window_limit;
      limit_applied <= limit;
      limit_step    <= $signed(FREE_BITS'(window_limit)) - $signed(FREE_BITS'(limit));
    end
  end

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  // The admission flags are registered from a floor on the room, which takes
  // the most lanes that the current mode can admit. This keeps the lane pops
  // out of the room arithmetic.
  assign admit_limit = admit_all ? ROOM_BITS'(LANES) : ROOM_BITS'(admit_one);
  assign room_floor  = room_next - $signed(admit_limit);

  assign admit_all_next = (room_floor >= $signed(ROOM_BITS'(LANES)));
  assign admit_one_next = (room_floor > 0);

  // Near the limit one head a cycle is admitted, the lane of the registered
  // turn. The turn moves past its lane in the cycle after that lane enters,
  // on the registered pop, which keeps the late pops off the turn. It moves
  // on at once from a lane without a head, so the pick is ready at the clock
  // edge. A lane may thus enter twice in a row near the limit.
  assign admit_open = admit_all ? '1 : (admit_one ? admit_turn : '0);
  assign admitted   = head_valid & admit_open;
  assign admit_move = !(|(admit_turn & head_valid)) || (!admit_all && (|(admit_turn & entered)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_all  <= 1'b1;
      admit_one  <= 1'b1;
      admit_turn <= LANES'(1);
    end else begin
      admit_all <= admit_all_next;
      admit_one <= admit_one_next;
      if (admit_move) begin
        admit_turn <= next_turn(head_valid & ~admit_turn, admit_turn);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Push of a stalled head to the pool
  // ---------------------------------------------------------------------------
  // A head that has found no credit for PUSH_AFTER_CYCLES cycles goes to the
  // pool as a one-lane conflict group when the pool's write port is free. A
  // head pushed at its first miss of a credit replays as an entry of its own,
  // which costs a bank slot that a merged entry would have shared.
  for (genvar l = 0; l < LANES; l++) begin : g_stall
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stall_cycles[l] <= '0;
      end else if (!head_valid[l] || head_pop[l]) begin
        stall_cycles[l] <= '0;
      end else if (!stalled[l]) begin
        stall_cycles[l] <= stall_cycles[l] + 1'b1;
      end
    end

    assign stalled_next[l] = head_valid[l] && !head_pop[l] &&
                             (stalled[l] || (stall_cycles[l] == STALL_BITS'(PUSH_AFTER_CYCLES - 1)));

    assign stalling[l] = head_valid[l] && (stall_cycles[l] >= STALL_BITS'(PUSH_AFTER_CYCLES - 1));
  end

  // The push turn is registered like the admission turn. It waits on a lane
  // that is stalled or one cycle from it, and moves past its lane when that
  // lane's head is pushed, or a cycle after the head took a credit, once it
  // is no longer stalling. A stalled lane was not popped in the last cycle
  // and still has its head, so the push reads registers only. The lane at
  // the push turn asks for no credit once stalled, so that the pool's write
  // port, known late, stays off the credit arbitration. The stalled flags
  // and the stalled lane at the turn are registered from their next values,
  // so that the credit requests read them from flops; the pop enters them
  // last.
  assign push_candidate = push_waiting & admit_open;
  assign push_select    = push_allowed ? push_candidate : '0;
  assign push_valid     = |push_select;
  assign push_move      = !(|(push_turn & stalling)) || push_valid;
  assign push_turn_next = push_move ? next_turn(stalling & ~push_turn, push_turn) : push_turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_turn    <= LANES'(1);
      stalled      <= '0;
      push_waiting <= '0;
    end else begin
      push_turn    <= push_turn_next;
      stalled      <= stalled_next;
      push_waiting <= push_turn_next & stalled_next;
    end
  end

  always_comb begin
    push_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (push_turn[l]) begin
        push_lane = ($clog2(LANES))'(l);
      end
    end
  end

  // Pushed head, selected by the one-hot turn. A stalled lane was not popped
  // in the last cycle, so its head is the queue's first slot.
  always_comb begin
    push_node = '0;
    push_tag  = '0;
    for (int l = 0; l < LANES; l++) begin
      if (push_turn[l]) begin
        push_node = push_node | first_node[l*NODE_BITS +: NODE_BITS];
        push_tag  = push_tag | first_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Heads that share a credit
  // ---------------------------------------------------------------------------
  // A head that was not popped in the last cycle still holds the node that
  // the steered registers loaded, so the node compares of those registers
  // hold for it. Such a head rides on the lowest such head of its node that
  // asks for a credit, and is steered with it without a credit of its own,
  // because the window gives their node one entry at most. The riders are
  // found from registers and leave the arbiter's requests by one gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_kept <= '0;
    end else begin
      head_kept <= head_valid & ~head_pop;
    end
  end

  assign ride_open = head_kept & admit_open & ~push_candidate;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        ride_on[l][m] = ride_open[l] && ride_open[m] && steered_same[l][m];
      end
      rider[l] = |ride_on[l];
    end
  end

  // ---------------------------------------------------------------------------
  // Credit arbitration per bank
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign bank_request[b][l] = admitted[l] && !push_candidate[l] && !rider[l] &&
                                  (head_bank[l*BANK_BITS +: BANK_BITS] == BANK_BITS'(b));
    end
    assign bank_request[b][LANES] = replay_request && (replay_bank == BANK_BITS'(b));

    // Free credits are the window limit less the entries occupied or in
    // flight. The count is kept as such, so that the credit thresholds read
    // a register through one compare. It falls below zero when the limit is
    // lowered under the entries in use.
    always_comb begin
      for (int k = 0; k <= REQUESTERS; k++) begin
        credit_above[b][k] = !credit_hold[b] && (free[b] > $signed(FREE_BITS'(k)));
      end
    end

    nfb_credit_arbiter #(
      .REQUESTERS (REQUESTERS)
    ) u_credit_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (bank_request[b]),
      .credit_above   (credit_above[b]),
      .request_above  (request_above[b]),
      .grant          (bank_grant[b])
    );

    // The winners number the requests or the free credits, whichever is
    // fewer, so their count is found in unary form from the requests and
    // the thresholds alone, beside the arbiter. Every possible count is
    // taken off the free credits ahead of it, the early returns of repeated
    // nodes are added to each, and the count selects.
    assign taken_above[b] = request_above[b] & credit_above[b][REQUESTERS-1:0];

    always_comb begin
      for (int k = 0; k <= REQUESTERS; k++) begin
        if (k == 0) begin
          taken_count[b][k] = !taken_above[b][0];
        end else if (k == REQUESTERS) begin
          taken_count[b][k] = taken_above[b][k-1];
        end else begin
          taken_count[b][k] = taken_above[b][k-1] && !taken_above[b][k];
        end
      end
    end

    assign free_left[b] = free[b] + $signed(FREE_BITS'(credit_return[b*CREDIT_BITS +: CREDIT_BITS])) + limit_step;

    always_comb begin
      free_next[b] = '0;
      for (int k = 0; k <= REQUESTERS; k++) begin
        free_taken[b][k] = free_left[b] - $signed(FREE_BITS'(k)) + $signed(FREE_BITS'(repeat_return[b]));
        if (taken_count[b][k]) begin
          free_next[b] = free_next[b] | free_taken[b][k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[b] <= FREE_BITS'(WINDOW_ENTRIES);
      end else begin
        free[b] <= free_next[b];
      end
    end

    assign bank_credit[b] = credit_above[b][0];
  end

  // A rider wins with the head it rides on.
  always_comb begin
    lane_win     = '0;
    rider_win    = '0;
    replay_grant = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        rider_grant[b][l] = |(ride_on[l] & bank_grant[b][LANES-1:0]);
      end
      lane_win     = lane_win | bank_grant[b][LANES-1:0];
      rider_win    = rider_win | rider_grant[b];
      replay_grant = replay_grant | bank_grant[b][LANES];
    end
    lane_win = lane_win | rider_win;
  end

  assign head_pop = lane_win | push_select;

  // ---------------------------------------------------------------------------
  // Room left under the pool size
  // ---------------------------------------------------------------------------
  // room = 56 - (groups in the pool + credits in use), counting lanes that
  // entered up to two cycles ago. Each group counts once, and a replayed list
  // head, which keeps its slot and holds a credit, takes one of the eight
  // places kept for the list heads. A group written from a bank counts twice
  // until its entry's credit returns, which only errs low. The returns are
  // counted a cycle late, which errs low as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entered  <= '0;
      returned <= '0;
    end else begin
      entered  <= head_pop & ~rider_win;
      returned <= returned_total;
    end
  end

  always_comb begin
    returned_total = '0;
    entered_total  = '0;
    for (int b = 0; b < BANKS; b++) begin
      returned_total = returned_total + ROOM_BITS'(credit_return[b*CREDIT_BITS +: CREDIT_BITS]);
    end
    returned_total = returned_total + repeat_total;
    for (int l = 0; l < LANES; l++) begin
      entered_total = entered_total + ROOM_BITS'(entered[l]);
    end
  end

  assign room_next = room + $signed(returned) - $signed(entered_total) - $signed(ROOM_BITS'(defer_write));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= ROOM_BITS'(ADMIT_PLACES);
    end else begin
      room <= room_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Steered requests, driven along the spine from these registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= '0;
      rode        <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        steer_valid[b*LANES +: LANES] <= bank_grant[b][LANES-1:0] | rider_grant[b];
      end
      rode <= rider_win;
    end
  end

  // The node and tag load in every cycle, since the win comes too late for
  // an enable across the lane's 32 registers; the banks read them only with
  // a steered valid.
  for (genvar l = 0; l < LANES; l++) begin : g_steer
    always_ff @(posedge clk) begin
      steer_node[l*BANK_NODE_BITS +: BANK_NODE_BITS] <= head_node[l*NODE_BITS + BANK_BITS +: BANK_NODE_BITS];
      steer_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS]      <= head_tag[l*REQ_TAG_BITS +: REQ_TAG_BITS];
    end
  end

  // ---------------------------------------------------------------------------
  // Early return for repeated nodes
  // ---------------------------------------------------------------------------
  // Lanes steered to one bank for one node in one cycle take one entry at
  // most, so the repeats of the node that took a credit of their own give it
  // back in the next cycle, when the steered registers show them. The node
  // compares are made on the heads as the steered registers load them, and
  // registered beside those, so the count starts from flops. They take the
  // bank bits as well, so that equal nodes are in one bank.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        steered_same[l][m] <= (m < l) && (head_node[l*NODE_BITS +: NODE_BITS] == head_node[m*NODE_BITS +: NODE_BITS]);
      end
    end
  end

  // A lane is steered to one bank at most, and equal nodes share a bank,
  // so a repeat is found without the bank and counted in its bank after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steered <= '0;
    end else begin
      steered <= lane_win;
    end
  end

  always_comb begin
    repeat_total = '0;
    for (int l = 0; l < LANES; l++) begin
      repeated[l]  = steered[l] && !rode[l] && (|(steered_same[l] & steered));
      repeat_total = repeat_total + ROOM_BITS'(repeated[l]);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_repeat_return
    always_comb begin
      repeat_return[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        repeat_return[b] = repeat_return[b] + CREDIT_BITS'(repeated[l] && steer_valid[b*LANES + l]);
      end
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

  // A stalled head is valid and was not popped in the last cycle, so the
  // push reads registers and the queue's first slot.
  for (genvar l = 0; l < LANES; l++) begin : g_check
    stalled_head_kept: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      stalled[l] |-> head_valid[l] && !entered[l]
    );
  end

  // no credit is returned twice
  for (genvar b = 0; b < BANKS; b++) begin : g_credit_check
    credits_within_limit: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      free[b] <= $signed(FREE_BITS'(limit_applied))
    );
  end
`endif

endmodule

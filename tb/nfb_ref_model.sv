// -----------------------------------------------------------------------------
// nfb_ref_model.sv  Delivery, miss and reset rules checked at ports
// -----------------------------------------------------------------------------
module nfb_ref_model
  import nfb_tb_pkg::*;
(
  input  logic          sample_clk,
  input  logic          rst_n,
  input  logic [7:0]    lane_req_valid,
  input  logic [7:0]    lane_req_ready,
  input  logic [207:0]  lane_req_node,
  input  logic [47:0]   lane_req_tag,
  input  logic [7:0]    lane_beat_valid,
  input  logic [7:0]    lane_beat_last,
  input  logic [47:0]   lane_beat_tag,
  input  logic [2047:0] lane_beat_data,
  input  logic          l1_miss_valid,
  input  logic          l1_miss_ready,
  input  logic [25:0]   l1_miss_node,
  input  logic          l1_fill_valid,
  input  logic          l1_fill_ready,
  input  logic          l1_fill_last,
  input  logic [25:0]   l1_fill_node,
  input  logic [255:0]  l1_fill_data,
  input  logic [2:0]    epoch,
  input  logic          stray_allowed,
  input  logic [25:0]   stray_node,
  input  logic [2:0]    stray_epoch
);

  localparam int ERRORS_SHOWN = 20;
  localparam int ERRORS_LIMIT = 200;

  // ---------------------------------------------------------------------------
  // Limits set by the bench
  // ---------------------------------------------------------------------------
  int          stall_limit   = 4000;   // cycles with open requests and no delivery
  int          latency_limit = 0;      // cycles from acceptance to beat 0, 0 for none
  int          quiet_ready   = 4;      // idle cycles after which every lane queue is empty

  // ---------------------------------------------------------------------------
  // Open requests, one per lane and tag
  // ---------------------------------------------------------------------------
  longint      cycle = 0;
  bit          busy        [LANES][TAGS];
  logic [25:0] open_node   [LANES][TAGS];
  longint      open_accept [LANES][TAGS];
  bit          overdue     [LANES][TAGS];
  bit          second_due  [LANES];
  int          second_tag  [LANES];
  int          node_open   [int];
  int          open_fresh  = 0;
  int          lane_open   [LANES];

  // Misses outstanding at the L1, and the fill in progress
  bit          l1_open     [int];
  int          l1_open_count = 0;
  int          bank_open   [BANKS];
  int          misses_of   [int];
  bit          fill_second = 0;
  logic [25:0] fill_node_first = '0;
  bit          fill_stray  = 0;
  bit          miss_waiting = 0;
  logic [25:0] miss_waiting_node = '0;

  // Delivery record, keyed by acceptance cycle, lane and tag
  longint      beat0_of    [longint];

  // ---------------------------------------------------------------------------
  // Statistics
  // ---------------------------------------------------------------------------
  longint      accepted        = 0;
  longint      delivered       = 0;
  longint      cancelled       = 0;
  longint      lane_beats      = 0;
  longint      lane_delivered  [LANES];
  longint      lane_last_beat  [LANES];
  longint      bank_read_beats [BANKS];
  longint      fill_beats      = 0;
  longint      bank_fill_beats [BANKS];
  longint      misses          = 0;
  longint      strays          = 0;
  int          max_latency     = 0;
  longint      last_progress   = 0;
  int          errors          = 0;
  string       first_error     = "";

  // Longest wait for beat 0 since the bench last cleared it, open requests included
  int          wait_longest    = 0;
  int          wait_lane       = 0;
  logic [25:0] wait_node       = '0;
  longint      wait_accept     = 0;
  bit          wait_open       = 0;

  // Core reset
  bit          reset_seen      = 0;
  bit          reset_low       = 0;
  int          reset_edges     = 0;
  int          since_release   = 0;

  // Lane readiness once the configuration is applied
  bit          ready_open      = 0;
  int          quiet_cycles    = 0;

  initial begin
    foreach (busy[l, t]) begin
      busy[l][t] = 0;
      open_node[l][t] = '0;
      open_accept[l][t] = 0;
      overdue[l][t] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      second_due[l] = 0;
      second_tag[l] = 0;
      lane_delivered[l] = 0;
      lane_last_beat[l] = 0;
      lane_open[l] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 0;
      bank_read_beats[b] = 0;
      bank_fill_beats[b] = 0;
    end
  end

  function automatic longint record_key(input longint accept_cycle, input int lane, input int tag);
    return accept_cycle * 512 + lane * 64 + tag;
  endfunction

  function automatic longint open_requests();
    return accepted - delivered - cancelled;
  endfunction

  function automatic bit is_fresh(input logic [25:0] node);
    return int'(node[25:8]) >= FRESH_TAG;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("cycle %0d: %s", cycle, text);
    end
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == ERRORS_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core reset cancels every open request and every read at the L1
  // ---------------------------------------------------------------------------
  task automatic cancel_all();
    foreach (busy[l, t]) begin
      if (busy[l][t]) begin
        busy[l][t] = 0;
        cancelled++;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      second_due[l] = 0;
      lane_open[l] = 0;
    end
    node_open.delete();
    open_fresh = 0;
    l1_open.delete();
    l1_open_count = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 0;
    end
    fill_second = 0;
    miss_waiting = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  task automatic take_requests();
    for (int l = 0; l < LANES; l++) begin
      if (lane_req_valid[l] && lane_req_ready[l]) begin
        int          tag;
        logic [25:0] node;
        tag  = int'(lane_req_tag[6 * l +: 6]);
        node = lane_req_node[26 * l +: 26];
        if (busy[l][tag]) begin
          fail($sformatf("lane %0d: tag %0d accepted while still open", l, tag));
        end
        busy[l][tag] = 1;
        overdue[l][tag] = 0;
        open_node[l][tag] = node;
        open_accept[l][tag] = cycle + 1;
        node_open[int'(node)] = node_open.exists(int'(node)) ? node_open[int'(node)] + 1 : 1;
        if (is_fresh(node)) begin
          open_fresh++;
        end
        lane_open[l]++;
        accepted++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Longest wait
  // ---------------------------------------------------------------------------
  task automatic wait_clear();
    wait_longest = 0;
    wait_open    = 0;
  endtask

  // Requests still open count with their age so far
  task automatic wait_take_open();
    foreach (busy[l, t]) begin
      if (busy[l][t] && int'(cycle - open_accept[l][t]) > wait_longest) begin
        wait_longest = int'(cycle - open_accept[l][t]);
        wait_lane    = l;
        wait_node    = open_node[l][t];
        wait_accept  = open_accept[l][t];
        wait_open    = 1;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Beats: two in consecutive cycles, same tag, last on beat 1, node content
  // ---------------------------------------------------------------------------
  task automatic finish_request(input int lane, input int tag);
    logic [25:0] node;
    node = open_node[lane][tag];
    busy[lane][tag] = 0;
    node_open[int'(node)] = node_open[int'(node)] - 1;
    if (node_open[int'(node)] == 0) begin
      node_open.delete(int'(node));
    end
    if (is_fresh(node)) begin
      open_fresh--;
    end
    lane_open[lane]--;
    delivered++;
    lane_delivered[lane]++;
    last_progress = cycle;
  endtask

  task automatic check_data(input int lane, input int tag, input bit beat, input logic [255:0] data);
    logic [255:0] expected;
    expected = node_beat(open_node[lane][tag], epoch, beat);
    if (data !== expected) begin
      for (int word = 0; word < 8; word++) begin
        if (data[32 * word +: 32] !== expected[32 * word +: 32]) begin
          fail($sformatf("lane %0d tag %0d node %h: beat %0d word %0d is %h, expected %h", lane, tag,
                         open_node[lane][tag], beat, word, data[32 * word +: 32], expected[32 * word +: 32]));
          break;
        end
      end
    end
  endtask

  task automatic take_beats();
    for (int l = 0; l < LANES; l++) begin
      bit           valid;
      bit           last;
      int           tag;
      logic [255:0] data;
      valid = lane_beat_valid[l];
      last  = lane_beat_last[l];
      tag   = int'(lane_beat_tag[6 * l +: 6]);
      data  = lane_beat_data[256 * l +: 256];
      if (valid) begin
        lane_beats++;
        lane_last_beat[l] = cycle;
      end
      if (second_due[l]) begin
        second_due[l] = 0;
        if (!valid) begin
          fail($sformatf("lane %0d: beat 1 of tag %0d missing after beat 0", l, second_tag[l]));
        end else if (!last) begin
          fail($sformatf("lane %0d: beat after beat 0 of tag %0d has lane_beat_last low", l, second_tag[l]));
        end else if (tag != second_tag[l]) begin
          fail($sformatf("lane %0d: beat 1 carries tag %0d, beat 0 carried %0d", l, tag, second_tag[l]));
        end else begin
          check_data(l, tag, 1, data);
          bank_read_beats[bank_of(open_node[l][tag])]++;
          finish_request(l, tag);
        end
      end else if (valid) begin
        if (last) begin
          fail($sformatf("lane %0d: beat with lane_beat_last high and no beat 0 before it (tag %0d)", l, tag));
        end else if (!busy[l][tag]) begin
          fail($sformatf("lane %0d: beat 0 for tag %0d, which has no open request", l, tag));
        end else begin
          int latency;
          check_data(l, tag, 0, data);
          latency = int'(cycle - open_accept[l][tag]);
          if (latency > max_latency) begin
            max_latency = latency;
          end
          if (latency > wait_longest) begin
            wait_longest = latency;
            wait_lane    = l;
            wait_node    = open_node[l][tag];
            wait_accept  = open_accept[l][tag];
            wait_open    = 0;
          end
          beat0_of[record_key(open_accept[l][tag], l, tag)] = cycle;
          bank_read_beats[bank_of(open_node[l][tag])]++;
          second_due[l] = 1;
          second_tag[l] = tag;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // L1 miss: one outstanding per node, only for an open request, held until taken
  // ---------------------------------------------------------------------------
  task automatic take_miss();
    if (miss_waiting && !(l1_miss_valid && l1_miss_node == miss_waiting_node)) begin
      fail($sformatf("l1_miss_valid or l1_miss_node changed before l1_miss_ready (node %h)", miss_waiting_node));
    end
    if (l1_miss_valid && l1_miss_ready) begin
      int node;
      node = int'(l1_miss_node);
      if (l1_open.exists(node)) begin
        fail($sformatf("second miss for node %h while one is outstanding at the L1", l1_miss_node));
      end
      if (!node_open.exists(node)) begin
        fail($sformatf("miss for node %h, which no open request needs", l1_miss_node));
      end
      l1_open[node] = 1;
      l1_open_count = l1_open.num();
      bank_open[bank_of(l1_miss_node)]++;
      if (l1_open_count > 32 || bank_open[bank_of(l1_miss_node)] > 8) begin
        fail($sformatf("%0d misses outstanding, %0d of them in bank %0d; the limits are 32 and 8 a bank",
                       l1_open_count, bank_open[bank_of(l1_miss_node)], bank_of(l1_miss_node)));
      end
      misses_of[node] = misses_of.exists(node) ? misses_of[node] + 1 : 1;
      misses++;
    end
    miss_waiting = l1_miss_valid && !l1_miss_ready;
    miss_waiting_node = l1_miss_node;
  endtask

  // ---------------------------------------------------------------------------
  // L1 fill: beats only for outstanding misses, two in consecutive cycles
  // ---------------------------------------------------------------------------
  task automatic take_fill();
    bit taken;
    taken = l1_fill_valid && l1_fill_ready;
    if (fill_second && !(taken && l1_fill_last && l1_fill_node == fill_node_first)) begin
      fail($sformatf("fill beat 1 of node %h not taken in the cycle after beat 0", fill_node_first));
      fill_second = 0;
    end else if (taken) begin
      int node;
      node = int'(l1_fill_node);
      fill_beats++;
      bank_fill_beats[bank_of(l1_fill_node)]++;
      if (fill_second) begin
        fill_second = 0;
        if (!fill_stray) begin
          l1_open.delete(node);
          l1_open_count = l1_open.num();
          bank_open[bank_of(l1_fill_node)]--;
        end
      end else if (l1_fill_last) begin
        fail($sformatf("fill beat 1 of node %h taken without beat 0", l1_fill_node));
      end else begin
        fill_stray = !l1_open.exists(node);
        if (fill_stray) begin
          if (stray_allowed && l1_fill_node == stray_node) begin
            strays++;
          end else begin
            fail($sformatf("fill of node %h taken, for which the block has no miss outstanding", l1_fill_node));
          end
        end
        fill_second = 1;
        fill_node_first = l1_fill_node;
      end
    end
  endtask

  task automatic check_quiet(input string when);
    if (lane_req_ready != '0) begin
      fail($sformatf("lane_req_ready %b %s", lane_req_ready, when));
    end
    if (lane_beat_valid != '0) begin
      fail($sformatf("lane_beat_valid %b %s", lane_beat_valid, when));
    end
    if (l1_miss_valid) begin
      fail($sformatf("l1_miss_valid high %s", when));
    end
    if (l1_fill_ready) begin
      fail($sformatf("l1_fill_ready high %s", when));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Idle lanes: nothing open and nothing offered leaves every queue empty
  // ---------------------------------------------------------------------------
  task automatic check_idle_ready();
    if (lane_req_ready == 8'hff) begin
      ready_open = 1;
    end
    if (ready_open && open_requests() == 0 && lane_req_valid == '0) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
    end
    if (quiet_cycles > quiet_ready && lane_req_ready != 8'hff) begin
      fail($sformatf("lane_req_ready %b with every lane queue empty", lane_req_ready));
      quiet_cycles = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sampling, just before each clk edge
  // ---------------------------------------------------------------------------
  always @(posedge sample_clk) begin
    if (!rst_n) begin
      if (!reset_low) begin
        cancel_all();
        reset_edges = 0;
      end
      reset_low = 1;
      reset_seen = 1;
      since_release = 0;
      ready_open = 0;
      quiet_cycles = 0;
      // Port flops are reset straight from the synchronizer
      if (reset_edges >= 1) begin
        check_quiet("during a core reset");
      end
      reset_edges++;
      last_progress = cycle;
    end else begin
      reset_low = 0;
      if (reset_seen) begin
        since_release++;
      end
      // Outputs of the n-th edge after the rise are seen at since_release n + 1
      if (reset_seen && since_release <= CORE_RUN_EDGE) begin
        check_quiet("before the core leaves reset");
      end
      if (reset_seen && since_release > CORE_RUN_EDGE + 2 && !l1_fill_ready) begin
        fail("l1_fill_ready low outside a core reset");
      end
      check_idle_ready();
      take_requests();
      take_beats();
      take_miss();
      take_fill();
      if (open_requests() == 0) begin
        last_progress = cycle;
      end else if (cycle - last_progress > stall_limit) begin
        fail($sformatf("no request delivered for %0d cycles with %0d open", stall_limit, open_requests()));
        last_progress = cycle;
      end
      if (latency_limit > 0 && cycle % 64 == 0) begin
        foreach (busy[l, t]) begin
          if (busy[l][t] && !overdue[l][t] && cycle - open_accept[l][t] > latency_limit) begin
            fail($sformatf("lane %0d tag %0d node %h open for over %0d cycles", l, t, open_node[l][t], latency_limit));
            overdue[l][t] = 1;
          end
        end
      end
    end
    cycle++;
  end

endmodule

// -----------------------------------------------------------------------------
// nfb_tb.sv  Self-checking top-level testbench
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module nfb_tb;
  import nfb_tb_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================
  localparam real RING_PERIOD_NS       = 10.07;  // 12.09 clk periods, so the phase walks
  localparam int  WORKLOAD_SETTLE      = 400;
  localparam int  WORKLOAD_WINDOW      = 2000;
  localparam int  WORKLOAD_MISS_TARGET = 76;     // open miss requests that keep the L1 at a beat a cycle
  // A miss lookup leaves its data slot idle, and a fill cancels the read issued
  // for its slot, so the bank cannot read or fill in every slot under misses.
  localparam real WORKLOAD_ACTIVITY_MIN = 0.5;
  localparam int  VIRUS_SETTLE         = 400;
  localparam int  VIRUS_WINDOW         = 1000;
  localparam real VIRUS_ACTIVITY_MIN   = 0.99;   // data SRAM beats a cycle in every bank
  // Every lane opens all its tags at once when a placement starts, so the
  // rate is measured only after the queues have settled
  localparam int  BROADCAST_SETTLE     = 250;
  localparam int  BROADCAST_WINDOW     = 300;
  localparam real BROADCAST_RATE_MIN   = 7.95;   // lane beats a cycle for the block
  // A lane granted in every slot takes one beat a cycle. Its bar leaves 4 of
  // the 150 nodes of the window for the window's two edges and rare denials.
  localparam real BROADCAST_LANE_MIN   = 0.97;
  localparam int  LATENCY_REQUESTS     = 64;
  localparam int  CANCEL_FILL_LATENCY  = 24;     // cycles from a miss to its fill
  localparam int  CANCEL_FIRST         = -8;     // hit requests from 8 cycles before the fill is due
  localparam int  CANCEL_LAST          = 1;      // to 1 cycle after, which spans the fill's slots
  // The uncontended limit of 11 edges plus the two slots by which a fill
  // delays the read that it cancels
  localparam int  CANCEL_LIMIT         = 15;
  localparam int  STORM_STALL          = 500;
  // Admission counts each group once and keeps a pool slot free for the
  // head of each of the two conflict lists of every bank
  localparam int  ADMISSION_PLACES     = POOL_GROUPS - 2 * BANKS;
  localparam int  ADMITTED_MAX         = ADMISSION_PLACES + LANES * LANE_QUEUE;
  localparam int  STARVATION_BOUND     = 600;    // cycles a streaming lane waits, at most
  localparam int  STREAM_WINDOW        = 800;
  localparam int  GRANT_RUN            = 8;      // reads of a lane in each of two banks
  localparam int  GRANT_AHEAD          = 8;      // four offers, each up to two slots apart
  localparam int  SOLO_RUN             = 30;     // reads of one lane in the three other banks
  localparam int  SOLO_LEAD            = 3;      // reads of the run issued ahead of the rare one
  localparam int  SOLO_AHEAD           = 16;     // four slots to the first offer, four offers three slots apart
  localparam int  CREDIT_SWEEP         = 16;     // cycles between a miss and a lone credit win
  localparam int  POOL_PASSES          = 8;
  localparam int  COMPARE_CYCLE        = 4;      // window compare, in cycles after the request is taken
  localparam int  READ_TO_BEAT0        = 2;      // cycles from a data read to beat 0 at the lane
  // The missed group of lane LANES - 3 asks for its replay in the burst's
  // cycle when the burst is issued 7 cycles after the group's fill crosses
  // the L1 port. The sweep covers three cycles either side.
  localparam int  REPLAY_LANE          = LANES - 3;
  localparam int  REPLAY_DELAY_LOW     = 4;
  localparam int  REPLAY_DELAY_HIGH    = 10;
  localparam int  INVALIDATE_BOUND     = 1000;   // cycles from update to the first miss after it
  localparam int  SLOW_FILL_LATENCY    = 200;    // cycles, well past the drain of an idle window
  localparam int  DELIVERY_GAP         = 64;     // cycles between beats of a lane that keeps running
  localparam int  PROBE_REQUESTS       = 24;
  localparam int  PROBE_FULL_MAX       = 80;     // cycles for the probe with the whole window
  localparam int  PROBE_LIMITED_MIN    = 4 * (PROBE_REQUESTS - 1);  // one entry: issue and read slots
  localparam int  SWEEP_CORE_CYCLES    = 72;     // clk cycles covered after a ring update
  localparam int  SWEEP_RING_CYCLES    = 8;      // ring cycles covered after a ring update
  localparam int  SWEEP_CAPTURE_STEPS  = 8;      // core resets placed in a status transfer
  localparam int  SWEEP_CAPTURE_STRIDE = 5;      // clk cycles between them
  localparam int  SWEEP_FETCH_EDGES    = 4;      // ring_clk edges after lane_req_ready taking an update
  localparam int  PENDING_SETS         = 8;      // sets a bank in each round of the pending sweep
  localparam int  PENDING_REPEAT       = 24;     // cycles from the first requests to the second
  localparam int  PENDING_FILL_LATENCY = 100;    // well past the second requests' lookups
  localparam int  EARLY_DELAY_MAX      = 10;     // cycles from the miss offer to an early fill
  localparam int  EARLY_HOLD           = 60;     // cycles the miss stays offered after it
  localparam int  EARLY_LATE_FILL      = 300;    // latency of the taken miss, past the later requests
  localparam int  ROTATION_CYCLES      = 2000;   // one lane alone on nodes of two or three banks
  localparam real ROTATION_RATE_MIN    = 0.49;   // nodes a cycle for that lane
  localparam int  HELD_RUN             = 7;      // hits of one lane in one bank around a node of another
  localparam int  HELD_LEAD            = 2;      // hits of the run issued ahead of that node
  localparam int  HELD_GAP             = 4;      // cycles between beat 0s of the run after that node
  localparam int  PAIR_CYCLES          = 1500;   // two lanes streaming to one bank
  localparam int  PAIR_OPEN            = 16;     // requests open a lane in the pairs
  // Two lanes with 16 requests open each, served at the bank's one node a
  // slot, wait 32 / 0.5 = 64 cycles in age order. The bar is four times that.
  localparam int  PAIR_BOUND           = 256;
  localparam int  SET_CYCLES           = 12000;  // eight lanes on one set of one bank
  localparam int  SET_OPEN             = 8;
  localparam int  SET_FILL_LATENCY     = 20;
  // The set serves about one request in 55 to 64 cycles, so 64 requests open
  // wait 3,500 to 4,100 cycles in age order. The bar is twice the upper one.
  localparam int  SET_BOUND            = 8200;
  localparam int  SLOW_L1_CYCLES       = 8000;   // misses of one bank into a slow L1
  localparam int  SLOW_L1_OPEN         = 8;
  localparam int  SLOW_L1_PERIOD       = 40;     // cycles between l1_miss_ready pulses
  localparam int  SLOW_L1_GAP          = 80;     // percent of cycles without a new request
  // The L1 takes one miss in 40 cycles, so 64 requests open, each for a new
  // node, wait 64 x 40 = 2,560 cycles in age order. The bar is twice that.
  localparam int  SLOW_L1_BOUND        = 5120;
  localparam int  LIMIT_ONE_CASES      = 3;
  localparam int  LIMIT_ONE_NODES      = 22;     // nodes of one bank in four of its sets
  localparam int  LIMIT_ONE_SETS       = 4;
  localparam int  LIMIT_ONE_CYCLES     = 3000;
  localparam int  LIMIT_ONE_CHANGE     = 20;     // percent of cycles an untaken offer changes or drops
  localparam int  LIMIT_ONE_IDLE       = 20;     // percent of fills with an idle cycle ahead
  // When the lanes stop, at most 56 groups are admitted and 40 requests wait
  // in the lane queues. Served one node at a time, each through a miss at
  // about 70 cycles (40 of fill latency, a miss taken every other cycle, a
  // replay and a read), these 96 would take about 6,700 cycles.
  localparam int  LIMIT_ONE_DRAIN      = 10000;
  localparam int  LISTED_GAP           = 16;     // cycles between requests, so groups reach the pool in order
  localparam int  LISTED_LATENCY       = 16;     // most cycles from a miss to its fill once the L1 is released
  // A listed group is passed by at most one allocation for each group ahead
  // of it, so a bank's groups are served at worst one miss round trip after
  // another. A round trip is 33 miss transfers (its own and at most 32
  // ahead), the fill latency, 8 cycles from the fill transfer to its
  // completion, 38 cycles to a grant and the 11-cycle hit latency.
  localparam int  LISTED_TRIP          = 33 + LISTED_LATENCY + 8 + 38 + 11;

  // Traffic generators
  localparam int  TRAFFIC_NONE      = 0;
  localparam int  TRAFFIC_WORKLOAD  = 1;
  localparam int  TRAFFIC_BROADCAST = 2;
  localparam int  TRAFFIC_STORM     = 3;
  localparam int  TRAFFIC_RACE      = 4;
  localparam int  TRAFFIC_RANDOM    = 5;
  localparam int  TRAFFIC_STREAM    = 6;
  localparam int  TRAFFIC_MISS_BANK = 7;
  localparam int  TRAFFIC_ROTATION  = 8;
  localparam int  TRAFFIC_SET       = 9;
  localparam int  TRAFFIC_CROWD     = 10;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real  period_ns  = 0.833;
  logic clk        = 1'b0;
  logic drive_clk  = 1'b0;
  logic sample_clk = 1'b0;
  logic ring_clk   = 1'b0;

  // Inputs change at a quarter period, outputs are sampled at three quarters
  initial begin
    int period_ps;
    int quarter;
    int half;
    int three_quarters;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    quarter = period_ps / 4;
    half = period_ps / 2;
    three_quarters = (3 * period_ps) / 4;
    forever begin
      clk = 1'b1;
      sample_clk = 1'b0;
      #(quarter / 1000.0);
      drive_clk = 1'b1;
      #((half - quarter) / 1000.0);
      clk = 1'b0;
      #((three_quarters - half) / 1000.0);
      drive_clk = 1'b0;
      sample_clk = 1'b1;
      #((period_ps - three_quarters) / 1000.0);
    end
  end

  initial begin
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic           rst_n          = 1'b1;
  logic           ring_rst_n     = 1'b1;
  logic [7:0]     lane_req_valid = '0;
  logic [7:0]     lane_req_ready;
  logic [207:0]   lane_req_node  = '0;
  logic [47:0]    lane_req_tag   = '0;
  logic [7:0]     lane_beat_valid;
  logic [7:0]     lane_beat_last;
  logic [47:0]    lane_beat_tag;
  logic [2047:0]  lane_beat_data;
  logic           l1_miss_valid;
  logic           l1_miss_ready;
  logic [25:0]    l1_miss_node;
  logic           l1_fill_valid;
  logic           l1_fill_ready;
  logic           l1_fill_last;
  logic [25:0]    l1_fill_node;
  logic [255:0]   l1_fill_data;
  logic           ring_in        = 1'b0;
  logic           ring_out;
  logic           ring_shift     = 1'b0;
  logic           ring_capture   = 1'b0;
  logic           ring_update    = 1'b0;
  logic           test_mode      = 1'b0;
  logic           scan_en        = 1'b0;
  logic [8:0]     scan_in        = '0;
  logic [8:0]     scan_out;

  nfb_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_req_valid  (lane_req_valid),
    .lane_req_ready  (lane_req_ready),
    .lane_req_node   (lane_req_node),
    .lane_req_tag    (lane_req_tag),
    .lane_beat_valid (lane_beat_valid),
    .lane_beat_last  (lane_beat_last),
    .lane_beat_tag   (lane_beat_tag),
    .lane_beat_data  (lane_beat_data),
    .l1_miss_valid   (l1_miss_valid),
    .l1_miss_ready   (l1_miss_ready),
    .l1_miss_node    (l1_miss_node),
    .l1_fill_valid   (l1_fill_valid),
    .l1_fill_ready   (l1_fill_ready),
    .l1_fill_last    (l1_fill_last),
    .l1_fill_node    (l1_fill_node),
    .l1_fill_data    (l1_fill_data),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ===========================================================================
  // L1 and reference model
  // ===========================================================================
  logic [2:0]  epoch            = '0;
  int          l1_latency_min   = 32;
  int          l1_latency_max   = 32;
  int          l1_ready_percent = 100;
  int          l1_ready_period  = 0;
  int          l1_idle_percent  = 0;
  logic        l1_offer_in_reset = 1'b0;
  int          stray_count      = 0;
  logic [25:0] stray_node       = '0;
  logic [2:0]  stray_epoch      = '0;
  logic        stray_allowed    = 1'b0;

  nfb_l1_model u_l1 (
    .drive_clk      (drive_clk),
    .sample_clk     (sample_clk),
    .rst_n          (rst_n),
    .l1_miss_valid  (l1_miss_valid),
    .l1_miss_ready  (l1_miss_ready),
    .l1_miss_node   (l1_miss_node),
    .l1_fill_valid  (l1_fill_valid),
    .l1_fill_ready  (l1_fill_ready),
    .l1_fill_last   (l1_fill_last),
    .l1_fill_node   (l1_fill_node),
    .l1_fill_data   (l1_fill_data),
    .epoch          (epoch),
    .latency_min    (l1_latency_min),
    .latency_max    (l1_latency_max),
    .ready_percent  (l1_ready_percent),
    .ready_period   (l1_ready_period),
    .idle_percent   (l1_idle_percent),
    .offer_in_reset (l1_offer_in_reset),
    .stray_count    (stray_count),
    .stray_node     (stray_node),
    .stray_epoch    (stray_epoch)
  );

  nfb_ref_model u_model (
    .sample_clk      (sample_clk),
    .rst_n           (rst_n),
    .lane_req_valid  (lane_req_valid),
    .lane_req_ready  (lane_req_ready),
    .lane_req_node   (lane_req_node),
    .lane_req_tag    (lane_req_tag),
    .lane_beat_valid (lane_beat_valid),
    .lane_beat_last  (lane_beat_last),
    .lane_beat_tag   (lane_beat_tag),
    .lane_beat_data  (lane_beat_data),
    .l1_miss_valid   (l1_miss_valid),
    .l1_miss_ready   (l1_miss_ready),
    .l1_miss_node    (l1_miss_node),
    .l1_fill_valid   (l1_fill_valid),
    .l1_fill_ready   (l1_fill_ready),
    .l1_fill_last    (l1_fill_last),
    .l1_fill_node    (l1_fill_node),
    .l1_fill_data    (l1_fill_data),
    .epoch           (epoch),
    .stray_allowed   (stray_allowed),
    .stray_node      (stray_node),
    .stray_epoch     (stray_epoch)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================
  string       test_name     = "workload";
  longint      cycle         = 0;
  longint      watchdog      = 100000;
  logic [31:0] random_state  = 32'h1;
  int          fresh_tag     = FRESH_TAG;

  // Lane drivers
  bit          present_valid [LANES];
  logic [25:0] present_node  [LANES];
  int          present_tag   [LANES];
  int          present_mark  [LANES];
  longint      present_since [LANES];
  bit          accepted_now  [LANES];
  bit          accept_late   [LANES];
  int          next_tag      [LANES];
  logic [25:0] queue_node    [LANES][$];
  int          queue_mark    [LANES][$];
  int          traffic       [LANES];
  int          traffic_gap   [LANES];
  int          traffic_bank  [LANES];
  int          traffic_count [LANES];
  int          traffic_every [LANES];
  int          traffic_limit [LANES];
  int          offer_change  [LANES];
  logic [25:0] rotation      [LANES][$];
  int          accept_bound  = 0;

  // Directed requests, by mark
  int          mark_count    = 0;
  int          mark_lane     [int];
  int          mark_tag      [int];
  longint      mark_accept   [int];

  // Node sets
  logic [25:0] hot           [BANKS];
  logic [25:0] resident      [BANKS][$];
  logic [25:0] recent        [8];
  int          recent_next   = 0;
  int          workload_set  [BANKS];
  bit          workload_fills = 0;

  // Delivery gaps
  bit          gap_check     = 0;
  logic [7:0]  gap_lanes     = '0;
  longint      gap_start     = 0;
  int          gap_worst     = 0;
  bit          gap_reported  [LANES];

  // Ring
  longint      update_cycle  = 0;
  int          updates       = 0;
  int          ring_fall_edges = RING_OUT_LOW_EDGE;
  bit          ring_out_low  = 0;
  logic [CHAIN_BITS-1:0] chain_written = '0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      present_valid[l] = 0;
      present_node[l]  = '0;
      present_tag[l]   = 0;
      present_mark[l]  = -1;
      present_since[l] = 0;
      accepted_now[l]  = 0;
      accept_late[l]   = 0;
      next_tag[l]      = 0;
      traffic[l]       = TRAFFIC_NONE;
      traffic_gap[l]   = 0;
      traffic_bank[l]  = l % BANKS;
      traffic_count[l] = 0;
      traffic_every[l] = 1;
      traffic_limit[l] = TAGS;
      offer_change[l]  = 0;
      gap_reported[l]  = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      hot[b] = make_node(RESIDENT_TAG + 3, 5, b);
      workload_set[b] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      recent[i] = make_node(RESIDENT_TAG + 4, 6, i % BANKS);
    end
  end

  // ===========================================================================
  // Checks of the bench itself
  // ===========================================================================
  task automatic error(input string text);
    u_model.fail(text);
  endtask

  always @(negedge clk) begin
    if (cycle > watchdog) begin
      $display("BENCH FAIL: watchdog, test %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  // ===========================================================================
  // Lane request generation
  // ===========================================================================
  function automatic logic [31:0] random32();
    return next_random(random_state);
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  function automatic logic [25:0] fresh_node(input int bank, input int set);
    fresh_tag++;
    return make_node(fresh_tag, set, bank);
  endfunction

  function automatic logic [25:0] pick_resident(input int bank);
    return resident[bank][random_below(resident[bank].size())];
  endfunction

  function automatic logic [25:0] generate_node(input int lane);
    logic [25:0] node;
    int          bank;
    int          half;
    int          count;
    bank  = traffic_bank[lane];
    count = traffic_count[lane];
    traffic_count[lane]++;
    node  = hot[lane % BANKS];
    case (traffic[lane])
      TRAFFIC_WORKLOAD: begin
        // Misses while the L1 has too little to do, resident hits otherwise
        if (workload_fills && u_model.open_fresh < WORKLOAD_MISS_TARGET) begin
          node = fresh_node(bank, 32 + workload_set[bank] % 32);
          workload_set[bank]++;
        end else begin
          half = resident[bank].size() / 2;
          node = resident[bank][(lane / BANKS) * half + count % half];
        end
      end
      TRAFFIC_BROADCAST: begin
        node = hot[lane % BANKS];
      end
      TRAFFIC_STORM: begin
        node = fresh_node(random_below(BANKS), random_below(SETS));
      end
      TRAFFIC_RACE: begin
        if (random_below(2) == 0) begin
          node = fresh_node(random_below(BANKS), random_below(SETS));
          recent[recent_next] = node;
          recent_next = (recent_next + 1) % 8;
        end else begin
          node = recent[random_below(8)];
        end
      end
      TRAFFIC_RANDOM: begin
        case (random_below(10))
          0, 1:    node = fresh_node(random_below(BANKS), random_below(SETS));
          2, 3, 4: node = hot[random_below(BANKS)];
          default: node = pick_resident(random_below(BANKS));
        endcase
      end
      TRAFFIC_STREAM: begin
        half = resident[bank].size() / 2;
        node = resident[bank][(lane % 2) * half + count % half];
      end
      TRAFFIC_MISS_BANK: begin
        node = fresh_node(bank, 8 + random_below(SETS - 8));
      end
      TRAFFIC_ROTATION: begin
        node = rotation[lane][count % rotation[lane].size()];
      end
      TRAFFIC_SET: begin
        if (random_below(2) == 0) begin
          node = fresh_node(bank, rotation[lane][0][7:2]);
        end else begin
          node = rotation[lane][random_below(rotation[lane].size())];
        end
      end
      TRAFFIC_CROWD: begin
        if (random_below(3) < 2) begin
          node = rotation[lane][random_below(rotation[lane].size())];
        end else begin
          node = fresh_node(random_below(BANKS), random_below(SETS));
        end
      end
      default: begin
        node = hot[lane % BANKS];
      end
    endcase
    return node;
  endfunction

  function automatic int free_tag(input int lane);
    for (int i = 0; i < TAGS; i++) begin
      int tag;
      tag = (next_tag[lane] + i) % TAGS;
      if (!u_model.busy[lane][tag]) begin
        next_tag[lane] = (tag + 1) % TAGS;
        return tag;
      end
    end
    return -1;
  endfunction

  // ===========================================================================
  // Lane drivers
  // ===========================================================================
  always @(posedge drive_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        // The lanes are reset with the block
        present_valid[l] = 0;
      end else begin
        bit dropped;
        dropped = 0;
        if (present_valid[l] && accepted_now[l]) begin
          present_valid[l] = 0;
        end

        // Untaken offer changed or dropped, and withdrawn once traffic stops
        if (present_valid[l] && present_mark[l] < 0 && offer_change[l] > 0) begin
          if (traffic[l] == TRAFFIC_NONE) begin
            present_valid[l] = 0;
            dropped = 1;
          end else if (random_below(100) < offer_change[l]) begin
            if (random_below(2) == 0) begin
              present_valid[l] = 0;
              dropped = 1;
            end else begin
              int tag;
              tag = free_tag(l);
              if (tag >= 0) begin
                present_node[l]  = generate_node(l);
                present_tag[l]   = tag;
                present_since[l] = cycle;
              end
            end
          end
        end

        if (!present_valid[l] && !dropped) begin
          bit have;
          have = queue_node[l].size() > 0
                 || (traffic[l] != TRAFFIC_NONE && (traffic_gap[l] == 0 || random_below(100) >= traffic_gap[l])
                     && (cycle + l) % traffic_every[l] == 0 && u_model.lane_open[l] < traffic_limit[l]);
          if (have) begin
            int tag;
            tag = free_tag(l);
            if (tag >= 0) begin
              if (queue_node[l].size() > 0) begin
                present_node[l] = queue_node[l].pop_front();
                present_mark[l] = queue_mark[l].pop_front();
              end else begin
                present_node[l] = generate_node(l);
                present_mark[l] = -1;
              end
              present_tag[l]   = tag;
              present_valid[l] = 1;
              present_since[l] = cycle;
              accept_late[l]   = 0;
            end
          end
        end
      end
      accepted_now[l] = 0;
      lane_req_valid[l]           = present_valid[l];
      lane_req_node[26 * l +: 26] = present_valid[l] ? present_node[l] : '0;
      lane_req_tag[6 * l +: 6]    = present_valid[l] ? present_tag[l][5:0] : '0;
    end
  end

  always @(posedge sample_clk) begin
    for (int l = 0; l < LANES; l++) begin
      accepted_now[l] = present_valid[l] && lane_req_ready[l] && rst_n;
      if (accepted_now[l] && present_mark[l] >= 0) begin
        mark_lane[present_mark[l]]   = l;
        mark_tag[present_mark[l]]    = present_tag[l];
        mark_accept[present_mark[l]] = cycle + 1;
      end
      if (present_valid[l] && !accepted_now[l] && rst_n && accept_bound > 0 && !accept_late[l]
          && cycle - present_since[l] > accept_bound) begin
        error($sformatf("lane %0d: request for node %h waited over %0d cycles for lane_req_ready", l,
                        present_node[l], accept_bound));
        accept_late[l] = 1;
      end
    end
    cycle++;
  end

  // ===========================================================================
  // Delivery gaps and ring output
  // ===========================================================================
  always @(negedge clk) begin
    if (gap_check) begin
      for (int l = 0; l < LANES; l++) begin
        if (gap_lanes[l]) begin
          longint last;
          int     gap;
          last = u_model.lane_last_beat[l] > gap_start ? u_model.lane_last_beat[l] : gap_start;
          gap = int'(cycle - last);
          if (gap > gap_worst) begin
            gap_worst = gap;
          end
          if (gap > DELIVERY_GAP && !gap_reported[l]) begin
            error($sformatf("lane %0d: no beat for %0d cycles while its bank should keep delivering", l, gap));
            gap_reported[l] = 1;
          end
        end
      end
    end
  end

  // ring_out is low from the third ring_clk edge after ring_rst_n falls until the chain moves
  always @(negedge ring_rst_n) begin
    ring_fall_edges = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_fall_edges < RING_OUT_LOW_EDGE) begin
      ring_fall_edges++;
      if (ring_fall_edges == RING_OUT_LOW_EDGE) begin
        ring_out_low = 1;
      end
    end else if (ring_rst_n && (ring_shift || ring_capture)) begin
      ring_out_low = 0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_low && ring_out !== 1'b0) begin
      error(ring_rst_n ? "ring_out high after a ring reset, before any shift" : "ring_out high during a ring reset");
    end
  end

  // ===========================================================================
  // Sequence helpers
  // ===========================================================================
  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic traffic_off();
    for (int l = 0; l < LANES; l++) begin
      traffic[l] = TRAFFIC_NONE;
      traffic_gap[l] = 0;
      traffic_every[l] = 1;
      traffic_limit[l] = TAGS;
      offer_change[l] = 0;
    end
  endtask

  task automatic traffic_on(input logic [7:0] lanes, input int kind, input int gap = 0);
    for (int l = 0; l < LANES; l++) begin
      if (lanes[l]) begin
        traffic[l] = kind;
        traffic_gap[l] = gap;
      end
    end
  endtask

  function automatic int issue(input int lane, input logic [25:0] node);
    int mark;
    mark = mark_count;
    mark_count++;
    queue_node[lane].push_back(node);
    queue_mark[lane].push_back(mark);
    return mark;
  endfunction

  function automatic longint beat0_cycle(input int mark);
    longint key;
    if (!mark_accept.exists(mark)) begin
      return -1;
    end
    key = u_model.record_key(mark_accept[mark], mark_lane[mark], mark_tag[mark]);
    return u_model.beat0_of.exists(key) ? u_model.beat0_of[key] : -1;
  endfunction

  function automatic bit lanes_quiet();
    for (int l = 0; l < LANES; l++) begin
      if (queue_node[l].size() > 0 || present_valid[l] || traffic[l] != TRAFFIC_NONE) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic drain(input int limit, input string what);
    longint start;
    start = cycle;
    traffic_off();
    while (!(lanes_quiet() && u_model.open_requests() == 0 && u_model.l1_open_count == 0)) begin
      step();
      if (cycle - start > limit) begin
        error($sformatf("%s: %0d requests and %0d misses still open %0d cycles after traffic stopped",
                        what, u_model.open_requests(), u_model.l1_open_count, limit));
        return;
      end
    end
    step(4);
  endtask

  task automatic wait_mark(input int mark, input int limit, input string what);
    longint start;
    start = cycle;
    while (beat0_cycle(mark) < 0) begin
      step();
      if (cycle - start > limit) begin
        error($sformatf("%s: request not delivered within %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_miss(input logic [25:0] node, input int prior, input int limit, output longint seen);
    longint start;
    start = cycle;
    seen = -1;
    while (misses_of(node) <= prior) begin
      step();
      if (cycle - start > limit) begin
        return;
      end
    end
    seen = cycle;
  endtask

  task automatic wait_fill(input logic [25:0] node, input int limit, input string what);
    longint start;
    start = cycle;
    while (!(l1_fill_valid && l1_fill_ready && !l1_fill_last && l1_fill_node == node)) begin
      step();
      if (cycle - start > limit) begin
        error($sformatf("%s: no fill of node %h at the L1 port within %0d cycles", what, node, limit));
        return;
      end
    end
  endtask

  function automatic int misses_of(input logic [25:0] node);
    return u_model.misses_of.exists(int'(node)) ? u_model.misses_of[int'(node)] : 0;
  endfunction

  task automatic set_l1(input int latency_min, input int latency_max, input int ready_percent);
    l1_latency_min = latency_min;
    l1_latency_max = latency_max;
    l1_ready_percent = ready_percent;
  endtask

  task automatic warm(input logic [25:0] nodes[$], input string what);
    foreach (nodes[i]) begin
      void'(issue(i % LANES, nodes[i]));
    end
    drain(20000, what);
  endtask

  task automatic start_gap_check(input logic [7:0] lanes);
    gap_lanes = lanes;
    gap_start = cycle;
    gap_worst = 0;
    for (int l = 0; l < LANES; l++) begin
      gap_reported[l] = 0;
    end
    gap_check = 1;
  endtask

  // Called at the release, which lies on the clk edge count
  task automatic wait_ready(input string what);
    longint start;
    int     bound;
    start = cycle;
    bound = $rtoi(READY_RING_CYCLES * RING_PERIOD_NS / period_ns) + 2;
    while (lane_req_ready != 8'hff) begin
      step();
      if (cycle - start > bound) begin
        error($sformatf("%s: lane_req_ready %b, not all high %0d ring_clk cycles after the release", what,
                        lane_req_ready, READY_RING_CYCLES));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================
  // Asserted at mid-cycle, with an offset that keeps the edge count exact
  task automatic core_reset(input int edges, input bit change_content = 0);
    @(negedge clk);
    #(period_ns * 0.2 * real'(random_below(100)) / 100.0);
    rst_n = 1'b0;
    step(edges / 2);
    if (change_content) begin
      epoch = epoch + 1;
    end
    step(edges - edges / 2);
    #(period_ns * 0.2 * real'(random_below(100)) / 100.0);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int edges);
    #(RING_PERIOD_NS * real'(random_below(100)) / 100.0);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    updates = 0;
  endtask

  // Both asserted at one instant, each released after its own minimum
  task automatic both_resets(input bit change_content = 0);
    @(negedge clk);
    #(period_ns * 0.2 * real'(random_below(100)) / 100.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (change_content) begin
      epoch = epoch + 1;
    end
    fork
      begin
        repeat (RING_RESET_MIN_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
      end
      begin
        step(CORE_RESET_MIN_CYCLES);
        rst_n = 1'b1;
      end
    join
    updates = 0;
  endtask

  // ===========================================================================
  // Ring host
  // ===========================================================================
  task automatic ring_wait(input int count);
    repeat (count) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
  endtask

  // Bit k goes in at the k-th shift, and ring_out is read just before it
  task automatic ring_shift_bits(input logic [CHAIN_BITS-1:0] bits_in, input int count,
                                 output logic [CHAIN_BITS-1:0] bits_out, input bit at_once = 0);
    bits_out = '0;
    for (int k = 0; k < count; k++) begin
      if (k > 0 || !at_once) begin
        ring_wait(1);
      end
      ring_shift = 1'b1;
      ring_in = bits_in[k];
      #(RING_PERIOD_NS / 2.0);
      bits_out[k] = ring_out;
    end
    ring_wait(1);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic ring_command(input bit capture, input bit settle);
    ring_wait(1);
    if (capture) begin
      ring_capture = 1'b1;
    end else begin
      ring_update = 1'b1;
    end
    @(posedge ring_clk);
    update_cycle = cycle;
    #(RING_PERIOD_NS / 4.0);
    ring_capture = 1'b0;
    ring_update = 1'b0;
    if (!capture) begin
      updates++;
    end
    if (settle) begin
      ring_wait(RING_COMMAND_WAIT);
    end
  endtask

  task automatic ring_load(input logic [CHAIN_BITS-1:0] chain);
    logic [CHAIN_BITS-1:0] unused;
    ring_shift_bits(chain, CHAIN_BITS, unused);
    chain_written = chain;
  endtask

  task automatic ring_write(input logic [CHAIN_BITS-1:0] chain);
    ring_load(chain);
    ring_command(0, 1);
  endtask

  task automatic ring_write_head(input logic [HEAD_BITS-1:0] head, input bit settle);
    logic [CHAIN_BITS-1:0] unused;
    ring_shift_bits(CHAIN_BITS'(head), HEAD_BITS, unused);
    ring_command(0, settle);
  endtask

  // The chain is refilled with what was last written, so a later update keeps it
  task automatic ring_read(output logic [CHAIN_BITS-1:0] status);
    ring_command(1, 1);
    ring_shift_bits(chain_written, CHAIN_BITS, status);
  endtask

  task automatic check_status(input logic [CHAIN_BITS-1:0] status, input int field_bank, input int field,
                              input int expected, input string what);
    int seen;
    seen = field_bank < 0 ? tail_status(status, field) : bank_status(status, field_bank, field);
    if (seen != expected) begin
      error($sformatf("%s: status %s field %0d is %0d, expected %0d", what,
                      field_bank < 0 ? "tail" : $sformatf("bank %0d", field_bank), field, seen, expected));
    end
  endtask

  // ===========================================================================
  // Window limit probe
  // ===========================================================================
  // Lane 0 streams requests for one resident node of bank 0. With a window
  // limit of one entry every request needs its own issue and read slots.
  task automatic probe_window(input bit limited, input string what);
    logic [25:0] node;
    int          marks [$];
    longint      first;
    longint      last;
    int          elapsed;
    node = make_node(RESIDENT_TAG + 7, 62, 0);
    marks.push_back(issue(0, node));
    drain(4000, {what, ": probe warm"});
    marks.delete();
    for (int i = 0; i < PROBE_REQUESTS; i++) begin
      marks.push_back(issue(0, node));
    end
    drain(8000, {what, ": probe"});
    first = mark_accept.exists(marks[0]) ? mark_accept[marks[0]] : 0;
    last = 0;
    foreach (marks[i]) begin
      if (beat0_cycle(marks[i]) > last) begin
        last = beat0_cycle(marks[i]);
      end
    end
    elapsed = int'(last - first);
    if (limited && elapsed < PROBE_LIMITED_MIN) begin
      error($sformatf("%s: %0d requests took %0d cycles, too fast for a window limit of one", what,
                      PROBE_REQUESTS, elapsed));
    end
    if (!limited && elapsed > PROBE_FULL_MAX) begin
      error($sformatf("%s: %0d requests took %0d cycles, too slow for the whole window", what,
                      PROBE_REQUESTS, elapsed));
    end
  endtask

  // ===========================================================================
  // Run 1: power virus workload
  // ===========================================================================
  // Data SRAM beats a cycle of each bank over a window, reads and fills
  task automatic report_activity(input string phase, input int window, input longint reads [BANKS],
                                 input longint fills [BANKS], output real lowest);
    real activity;
    lowest = 2.0;
    for (int b = 0; b < BANKS; b++) begin
      activity = real'(u_model.bank_read_beats[b] - reads[b] + u_model.bank_fill_beats[b] - fills[b]) / window;
      $display("workload: %s phase, bank %0d reads %0.3f and fills %0.3f beats a cycle, %0.3f in all", phase, b,
               real'(u_model.bank_read_beats[b] - reads[b]) / window,
               real'(u_model.bank_fill_beats[b] - fills[b]) / window, activity);
      if (activity < lowest) begin
        lowest = activity;
      end
    end
  endtask

  task automatic mark_banks(output longint reads [BANKS], output longint fills [BANKS]);
    for (int b = 0; b < BANKS; b++) begin
      reads[b] = u_model.bank_read_beats[b];
      fills[b] = u_model.bank_fill_beats[b];
    end
  endtask

  task automatic test_workload();
    logic [25:0] nodes [$];
    longint      fills;
    longint      reads [BANKS];
    longint      bank_fills [BANKS];
    real         fill_rate;
    real         lowest;

    watchdog = 30000;
    set_l1(32, 32, 100);
    for (int b = 0; b < BANKS; b++) begin
      for (int set = 0; set < 32; set++) begin
        for (int way = 0; way < 2; way++) begin
          resident[b].push_back(make_node(RESIDENT_TAG + way, set, b));
          nodes.push_back(make_node(RESIDENT_TAG + way, set, b));
        end
      end
    end
    warm(nodes, "workload warm");

    for (int l = 0; l < LANES; l++) begin
      traffic_bank[l] = l % BANKS;
    end

    // Fill phase: misses keep the L1 returning a beat a cycle
    workload_fills = 1;
    traffic_on(8'hff, TRAFFIC_WORKLOAD);
    step(WORKLOAD_SETTLE);
    fills = u_model.fill_beats;
    mark_banks(reads, bank_fills);
    step(WORKLOAD_WINDOW);
    fill_rate = real'(u_model.fill_beats - fills) / WORKLOAD_WINDOW;
    $display("FIGURE fill_beats_per_cycle %0.4f", fill_rate);
    report_activity("fill", WORKLOAD_WINDOW, reads, bank_fills, lowest);
    if (fill_rate < 0.95) begin
      error($sformatf("workload: %0.3f fill beats a cycle, the L1 return share needs 0.95", fill_rate));
    end
    if (lowest < WORKLOAD_ACTIVITY_MIN) begin
      error($sformatf("workload: in the fill phase a bank reads or fills only %0.3f beats a cycle", lowest));
    end

    // Virus phase: every lane requests distinct resident nodes, so that
    // every bank reads a node in every slot and each beat complements the
    // one before it. The settling time covers the fills and replays still
    // open from the fill phase. The power window lies here.
    workload_fills = 0;
    step(VIRUS_SETTLE);
    mark_banks(reads, bank_fills);
    $display("FIGURE virus_from_ns %0.1f", $realtime);
    step(VIRUS_WINDOW);
    $display("FIGURE virus_to_ns %0.1f", $realtime);
    report_activity("virus", VIRUS_WINDOW, reads, bank_fills, lowest);
    if (lowest < VIRUS_ACTIVITY_MIN) begin
      error($sformatf("workload: in the virus phase a bank reads or fills only %0.3f beats a cycle", lowest));
    end
    drain(20000, "workload");
  endtask

  // ===========================================================================
  // Run 2: broadcast of one hot node a bank, in every placement of the lanes
  // ===========================================================================
  // Lane l requests the hot node of bank lane_bank[l], one request every
  // `every` cycles, with all its tags free
  task automatic broadcast_case(input int lane_bank [LANES], input int every, input string what, output real rate);
    longint beats;
    longint delivered [LANES];
    real    lane_rate [LANES];
    real    lowest;
    int     lowest_lane;
    string  rates;

    for (int l = 0; l < LANES; l++) begin
      rotation[l].delete();
      rotation[l].push_back(hot[lane_bank[l]]);
    end
    traffic_on(8'hff, TRAFFIC_ROTATION);
    for (int l = 0; l < LANES; l++) begin
      traffic_every[l] = every;
    end
    step(BROADCAST_SETTLE);
    beats = u_model.lane_beats;
    for (int l = 0; l < LANES; l++) begin
      delivered[l] = u_model.lane_delivered[l];
    end
    step(BROADCAST_WINDOW);

    rate = real'(u_model.lane_beats - beats) / BROADCAST_WINDOW;
    lowest = 2.0;
    lowest_lane = 0;
    rates = "";
    for (int l = 0; l < LANES; l++) begin
      lane_rate[l] = 2.0 * real'(u_model.lane_delivered[l] - delivered[l]) / BROADCAST_WINDOW;
      rates = {rates, $sformatf(" %0.2f", lane_rate[l])};
      if (lane_rate[l] < lowest) begin
        lowest = lane_rate[l];
        lowest_lane = l;
      end
    end
    $display("broadcast: %s: %0.3f lane beats a cycle, lanes%s", what, rate, rates);
    if (rate < BROADCAST_RATE_MIN) begin
      error($sformatf("broadcast: %s: %0.3f lane beats a cycle, the bar is %0.2f", what, rate, BROADCAST_RATE_MIN));
    end
    if (lowest < BROADCAST_LANE_MIN) begin
      error($sformatf("broadcast: %s: lane %0d takes %0.3f beats a cycle, the bar is %0.2f a lane", what, lowest_lane,
                      lowest, BROADCAST_LANE_MIN));
    end
    drain(5000, {"broadcast ", what});
  endtask

  function automatic string placement_name(input int lane_bank [LANES], input int parts [$]);
    string text;
    text = "";
    foreach (parts[k]) begin
      text = {text, k == 0 ? "" : "+", $sformatf("%0d", parts[k])};
    end
    text = {text, " lanes, on banks"};
    for (int l = 0; l < LANES; l++) begin
      text = {text, $sformatf(" %0d", lane_bank[l])};
    end
    return text;
  endfunction

  task automatic test_broadcast();
    logic [25:0] nodes [$];
    int          lane_bank [LANES];
    int          placements [$][LANES];
    string       names [$];
    int          parts [$];
    int          order [LANES];
    int          lane;
    real         rate;
    real         worst;
    string       worst_case;

    watchdog = 60000;
    set_l1(32, 32, 100);
    for (int b = 0; b < BANKS; b++) begin
      nodes.push_back(hot[b]);
    end
    warm(nodes, "broadcast warm");

    // Two lanes a bank, lane l on bank l mod 4
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] = l % BANKS;
    end
    placements.push_back(lane_bank);
    names.push_back(placement_name(lane_bank, '{2, 2, 2, 2}));

    // Five lanes on bank 0 and one on each other bank
    lane_bank = '{0, 1, 0, 0, 2, 0, 0, 3};
    placements.push_back(lane_bank);
    names.push_back(placement_name(lane_bank, '{5, 1, 1, 1}));

    // Every partition of eight lanes into at most four banks, lanes and
    // banks shuffled
    for (int a = 8; a >= 1; a--) begin
      for (int b = a; b >= 0; b--) begin
        for (int c = b; c >= 0; c--) begin
          int d;
          d = 8 - a - b - c;
          if (d < 0 || d > c) begin
            continue;
          end
          parts = '{a, b, c, d};
          while (parts[$] == 0) begin
            void'(parts.pop_back());
          end
          for (int l = 0; l < LANES; l++) begin
            order[l] = l;
          end
          for (int l = LANES - 1; l > 0; l--) begin
            int swap;
            int held;
            swap = random_below(l + 1);
            held = order[l];
            order[l] = order[swap];
            order[swap] = held;
          end
          lane = 0;
          foreach (parts[k]) begin
            for (int i = 0; i < parts[k]; i++) begin
              lane_bank[order[lane]] = (k + placements.size()) % BANKS;
              lane++;
            end
          end
          placements.push_back(lane_bank);
          names.push_back(placement_name(lane_bank, parts));
        end
      end
    end

    // A request every cycle, then every other cycle, the lane's own rate
    worst = 9.0;
    worst_case = "";
    foreach (placements[p]) begin
      for (int every = 1; every <= 2; every++) begin
        string mode;
        string what;
        mode = every == 1 ? "a request every cycle" : "a request every other cycle";
        what = {names[p], ", ", mode};
        broadcast_case(placements[p], every, what, rate);
        if (rate < worst) begin
          worst = rate;
          worst_case = what;
        end
      end
    end
    $display("broadcast: %0d placements in two offer modes, the worst %0.3f lane beats a cycle with %s",
             placements.size(), worst, worst_case);
    $display("FIGURE lane_beats_per_cycle %0.4f", worst);
  endtask

  // ===========================================================================
  // Run 3: latency of uncontended hits
  // ===========================================================================
  task automatic test_latency();
    logic [25:0] nodes [$];
    int          mark;

    watchdog = 20000;
    set_l1(32, 32, 100);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        nodes.push_back(make_node(RESIDENT_TAG, 10 + i, b));
      end
    end
    warm(nodes, "latency warm");

    u_model.max_latency = 0;
    for (int i = 0; i < LATENCY_REQUESTS; i++) begin
      step(random_below(4));
      mark = issue(i % LANES, nodes[(i * 5) % nodes.size()]);
      wait_mark(mark, 200, "latency");
      drain(200, "latency");
    end
    $display("FIGURE hit_latency_cycles %0d", u_model.max_latency);
    // The lane takes beat 0 at the edge after its cycle
    if (u_model.max_latency + 1 > 11) begin
      error($sformatf("latency: beat 0 of an uncontended hit taken %0d edges after the request, the limit is 11",
                      u_model.max_latency + 1));
    end

    cancelled_hits(nodes);
  endtask

  // A hit of each bank is requested in each cycle around a fill of that bank,
  // so one of them is looked up in the slot before the fill's write and its
  // read is cancelled. Issued again two slots later, it must still deliver
  // beat 0 within CANCEL_LIMIT edges. The model checks its data.
  task automatic cancelled_hits(input logic [25:0] nodes[$]);
    logic [25:0] miss_node;
    logic [25:0] hit_node;
    longint      seen;
    longint      target;
    int          mark;
    int          edges;
    int          longest;
    int          cancelled;
    string       what;

    set_l1(CANCEL_FILL_LATENCY, CANCEL_FILL_LATENCY, 100);
    for (int b = 0; b < BANKS; b++) begin
      longest = 0;
      cancelled = 0;
      for (int d = CANCEL_FIRST; d <= CANCEL_LAST; d++) begin
        miss_node = fresh_node(b, 20 + d - CANCEL_FIRST);
        hit_node = nodes[4 * b + (d - CANCEL_FIRST) % 4];
        what = $sformatf("hit of bank %0d requested %0d cycles from the fill of node %h", b, d, miss_node);

        // Miss, then the hit timed against its fill
        void'(issue((2 * b) % LANES, miss_node));
        wait_miss(miss_node, 0, 200, seen);
        if (seen < 0) begin
          error($sformatf("%s: miss not taken by the L1", what));
          drain(500, what);
          continue;
        end
        target = seen + CANCEL_FILL_LATENCY + d;
        while (cycle < target) begin
          step();
        end
        mark = issue((2 * b + 1) % LANES, hit_node);
        wait_mark(mark, 200, what);
        drain(500, what);

        if (beat0_cycle(mark) < 0) begin
          continue;
        end
        edges = int'(beat0_cycle(mark) - mark_accept[mark]) + 1;
        if (edges > longest) begin
          longest = edges;
        end
        if (edges > 11) begin
          cancelled++;
        end
        if (edges > CANCEL_LIMIT) begin
          error($sformatf("%s: beat 0 taken %0d edges after the request, the limit with a cancelled read is %0d",
                          what, edges, CANCEL_LIMIT));
        end
      end

      $display("cancelled hits: bank %0d, %0d of %0d hits around a fill over 11 edges, longest %0d edges, limit %0d",
               b, cancelled, CANCEL_LAST - CANCEL_FIRST + 1, longest, CANCEL_LIMIT);
      if (cancelled == 0) begin
        error($sformatf("cancelled hits: no hit of bank %0d took over 11 edges, so no fill cancelled a read", b));
      end
    end
  endtask

  // ===========================================================================
  // Run 4: miss storm, admission limit, fills racing deferred groups
  // ===========================================================================
  task automatic test_miss_storm();
    longint most;

    watchdog = 40000;

    // L1 refuses misses while every lane requests new nodes
    set_l1(32, 32, 0);
    u_model.stall_limit = 3 * STORM_STALL;
    traffic_on(8'hff, TRAFFIC_STORM);
    most = 0;
    for (int i = 0; i < STORM_STALL; i++) begin
      step();
      if (u_model.open_requests() > most) begin
        most = u_model.open_requests();
      end
    end
    $display("miss storm: %0d requests admitted while l1_miss_ready was low", most);
    if (most > ADMITTED_MAX) begin
      error($sformatf("miss storm: %0d requests admitted, over the %0d places of admission and %0d lane queue entries",
                      most, ADMISSION_PLACES, LANES * LANE_QUEUE));
    end
    if (u_model.open_requests() != ADMITTED_MAX) begin
      error($sformatf("miss storm: %0d requests admitted at the end of the stall, the %0d places of admission and %0d lane queue entries give %0d",
                      u_model.open_requests(), ADMISSION_PLACES, LANES * LANE_QUEUE, ADMITTED_MAX));
    end
    if (lane_req_ready != '0) begin
      error($sformatf("miss storm: lane_req_ready %b with the admission limit reached", lane_req_ready));
    end
    if (!l1_miss_valid) begin
      error("miss storm: no miss offered to the L1 during the stall");
    end

    // Release the L1 and let the storm run on
    set_l1(32, 32, 100);
    step(300);
    drain(10000, "miss storm");
    u_model.stall_limit = 4000;

    // Short and varied L1 latency, so fills complete while groups are held or in flight
    set_l1(1, 8, 80);
    u_model.latency_limit = 4000;
    traffic_on(8'hff, TRAFFIC_RACE);
    step(3000);
    drain(10000, "deferred groups racing their fills");

    // Groups of one bank pile up in the deferral queue while the L1 holds
    // its misses, then wake in the order of their fills. Alternate passes
    // use fewer slots, so a slot last written by another bank lies above them.
    u_model.latency_limit = 0;
    for (int pass = 0; pass < POOL_PASSES; pass++) begin
      int bank;
      int groups;
      bank = pass % BANKS;
      groups = pass % 2 == 0 ? 24 : 10;
      set_l1(4, 24, 0);
      for (int i = 0; i < groups; i++) begin
        void'(issue(i % LANES, fresh_node(bank, random_below(SETS))));
      end
      step(200);
      set_l1(4, 24, 100);
      drain(5000, $sformatf("%0d groups of bank %0d released from the deferral queue", groups, bank));
    end
    u_model.latency_limit = 4000;

    // Same race with every miss in one bank
    for (int l = 0; l < LANES; l++) begin
      traffic_bank[l] = 3;
    end
    traffic_on(8'hff, TRAFFIC_MISS_BANK, 50);
    step(1500);
    drain(10000, "misses in one bank");

    // Conflict lists built in a full pool
    listed_layouts();

    // Admission limit with one credit a bank
    limit_one_cases();
  endtask

  // ===========================================================================
  // Burst into a window with few credits left
  // ===========================================================================
  // A lone request from lane `first` leaves the bank's credit pointer past
  // that lane. The lanes after it then take all but `left` of the window's
  // entries, and in the next cycle every lane sends a distinct node of the
  // bank. The first requester beyond the credits is thus the lane three
  // after `first`, or the replay port when that lane is lane 0. All nodes
  // hit, so an occupant leaves the window only by its read, which comes after
  // the burst's window compare. Only `left` of the burst may enter at once,
  // and the rest wait for a credit or go through the deferral queue.
  //
  // With a replay delay the lone request is a miss, and the burst is issued
  // that many cycles after its fill crosses the L1 port, so that its group
  // asks for the replay near the burst.
  task automatic burst_into_full_window(input int bank, input int left, input int first,
                                        input logic [25:0] nodes[$], input int replay_delay,
                                        output int lead, output int fill_ahead);
    logic [25:0] missed;
    int          missed_mark;
    longint      fill_seen;
    int          used;
    int          rounds;
    int          occupant_marks [$];
    int          burst_marks    [LANES];
    longint      prior_misses;
    longint      taken;
    longint      accept;
    longint      first_beat;
    string       what;

    used   = WINDOW_ENTRIES - left;
    rounds = (used + LANES - 1) / LANES;
    what   = $sformatf("burst into bank %0d with %0d credits left after lane %0d", bank, left, first);
    prior_misses = u_model.misses;

    if (replay_delay < 0) begin
      void'(issue(first, nodes[WINDOW_ENTRIES + LANES - 1]));
      drain(500, {what, ", lone request"});
    end else begin
      missed = fresh_node(bank, SETS / 2 + random_below(SETS / 2));
      missed_mark = issue(first, missed);
      wait_fill(missed, 500, what);
      fill_seen = cycle;
      step(replay_delay - rounds);
    end

    for (int i = 0; i < used; i++) begin
      occupant_marks.push_back(issue((first + 1 + i) % LANES, nodes[i]));
    end
    step(rounds);
    for (int l = 0; l < LANES; l++) begin
      burst_marks[l] = issue(l, nodes[WINDOW_ENTRIES - 1 + l]);
    end
    drain(2000, what);

    // Every request delivered
    foreach (occupant_marks[i]) begin
      if (beat0_cycle(occupant_marks[i]) < 0) begin
        error($sformatf("%s: occupant %0d for node %h not delivered", what, i, nodes[i]));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (beat0_cycle(burst_marks[l]) < 0) begin
        error($sformatf("%s: lane %0d's burst request for node %h not delivered", what, l,
                        nodes[WINDOW_ENTRIES - 1 + l]));
      end
    end

    // State reached: burst in one cycle right after the occupants, all hits
    taken = mark_accept.exists(burst_marks[0]) ? mark_accept[burst_marks[0]] : -1;
    for (int l = 1; l < LANES; l++) begin
      accept = mark_accept.exists(burst_marks[l]) ? mark_accept[burst_marks[l]] : -1;
      if (accept != taken) begin
        error($sformatf("%s: lanes 0 and %0d took their burst requests in cycles %0d and %0d", what, l, taken, accept));
      end
    end
    first_beat = -1;
    foreach (occupant_marks[i]) begin
      accept = mark_accept.exists(occupant_marks[i]) ? mark_accept[occupant_marks[i]] : -1;
      if (accept < taken - rounds || accept >= taken) begin
        error($sformatf("%s: occupant %0d taken in cycle %0d, not in the %0d cycles before the burst's %0d", what,
                        i, accept, rounds, taken));
      end
      if (first_beat < 0 || beat0_cycle(occupant_marks[i]) < first_beat) begin
        first_beat = beat0_cycle(occupant_marks[i]);
      end
    end
    if (replay_delay >= 0 && beat0_cycle(missed_mark) < 0) begin
      error($sformatf("%s: lane %0d's request for the missed node %h not delivered", what, first, missed));
    end
    if (u_model.misses != prior_misses + (replay_delay >= 0)) begin
      error($sformatf("%s: %0d misses, the nodes were all resident", what, u_model.misses - prior_misses));
    end
    lead = int'(first_beat - READ_TO_BEAT0 - taken - COMPARE_CYCLE);
    fill_ahead = replay_delay < 0 ? 0 : int'(taken - fill_seen);
    if (lead <= 0) begin
      error($sformatf("%s: an occupant was read %0d cycles after the burst was taken, before its window compare",
                      what, first_beat - READ_TO_BEAT0 - taken));
    end
  endtask

  // ===========================================================================
  // Run 5: merges in every pattern, re-queue, replay collisions, grant conflicts
  // ===========================================================================
  task automatic test_merge();
    logic [25:0] nodes [$];
    logic [25:0] node;
    logic [7:0]  lanes;
    int          marks [LANES];
    int          first;
    int          second;
    longint      seen;
    longint      target;
    int          solo_worst;

    watchdog = 90000;
    set_l1(32, 32, 100);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 8; i++) begin
        resident[b].push_back(make_node(RESIDENT_TAG, 20 + i, b));
        nodes.push_back(make_node(RESIDENT_TAG, 20 + i, b));
      end
      nodes.push_back(hot[b]);
    end
    warm(nodes, "merge warm");

    // Arrivals for one node in one cycle share one read
    for (int i = 0; i < 24; i++) begin
      lanes = i == 0 ? 8'hff : 8'(random_below(255) + 1);
      node = resident[i % BANKS][i % 8];
      for (int l = 0; l < LANES; l++) begin
        marks[l] = lanes[l] ? issue(l, node) : -1;
      end
      drain(500, "merge in one cycle");
      first = -1;
      for (int l = 0; l < LANES; l++) begin
        if (lanes[l]) begin
          if (first < 0) begin
            first = l;
          end else if (beat0_cycle(marks[l]) != beat0_cycle(marks[first])) begin
            error($sformatf("merge: lanes %b asked for node %h in one cycle, lanes %0d and %0d got beat 0 in cycles %0d and %0d",
                            lanes, node, first, l, beat0_cycle(marks[first]), beat0_cycle(marks[l])));
          end
        end
      end
    end

    // A later request merges into an entry that waits behind others
    for (int d = 1; d <= 4; d++) begin
      for (int l = 2; l < LANES; l++) begin
        void'(issue(l, resident[0][l - 2]));
      end
      step(2);
      node = resident[0][6 + d % 2];
      first = issue(0, node);
      step(d);
      second = issue(1, node);
      drain(1000, "merge into a waiting entry");
      if (beat0_cycle(first) != beat0_cycle(second)) begin
        error($sformatf("merge: lane 1 asked for node %h %0d cycles after lane 0 while its entry waited, beat 0 in cycles %0d and %0d",
                        node, d, beat0_cycle(first), beat0_cycle(second)));
      end
    end

    // One lane twice for a waiting entry takes a second entry
    for (int d = 0; d <= 2; d++) begin
      for (int l = 2; l < LANES; l++) begin
        void'(issue(l, resident[1][l - 2]));
      end
      step(2);
      void'(issue(0, resident[1][7]));
      step(d);
      void'(issue(0, resident[1][7]));
      void'(issue(1, resident[1][7]));
      drain(1000, "same lane twice");
    end

    // A replayed group and a lane head of the same lane meet at the bank
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 0) begin
        set_l1(32, 32, 100);
      end else begin
        set_l1(6, 6, 100);
      end
      for (int d = -6; d <= 12; d++) begin
        node = fresh_node((d + 8) % BANKS, random_below(SETS));
        void'(issue(3, node));
        wait_miss(node, 0, 2000, seen);
        target = seen + 1 + l1_latency_min + d;
        while (cycle < target) begin
          step();
        end
        void'(issue(3, node));
        drain(2000, "replay and lane head of one lane");
      end
    end
    set_l1(32, 32, 100);

    // A request for a node whose read has started takes its own entry
    for (int d = 0; d <= 12; d++) begin
      node = resident[d % BANKS][d % 8];
      void'(issue(d % LANES, node));
      step(d);
      void'(issue((d + 1) % LANES, node));
      void'(issue((d + 5) % LANES, node));
      drain(1000, "request after the read started");
    end

    // Lanes with requests in several banks at once
    for (int i = 0; i < 40; i++) begin
      for (int l = 0; l < LANES; l++) begin
        void'(issue(l, resident[(l + i) % BANKS][(l + i) % 8]));
        void'(issue(l, resident[(l + i + 1) % BANKS][(i + 3) % 8]));
        void'(issue(l, hot[(l + 2 * i) % BANKS]));
      end
      drain(2000, "lane grant conflicts");
    end

    // Arrivals in one cycle take the free entries of a partly used window,
    // with nodes in the upper sets, which the resident ones leave free
    for (int b = 0; b < BANKS; b++) begin
      for (int used = 1; used <= 6; used++) begin
        for (int d = 0; d <= 1; d++) begin
          for (int l = 0; l < used; l++) begin
            void'(issue(l, fresh_node(b, SETS / 2 + random_below(SETS / 2))));
          end
          step(d);
          for (int l = 0; l < LANES; l++) begin
            void'(issue(l, fresh_node(b, SETS / 2 + random_below(SETS / 2))));
          end
          drain(2000, $sformatf("burst into bank %0d with %0d entries in use", b, used));
        end
      end
    end

    // Every lane has a run of reads in two banks and one read in a third.
    // The third is granted the lane within four of its offers, and its entry
    // waits at most one slot between offers, so few reads of the run pass it.
    for (int rare = 0; rare < BANKS; rare++) begin
      int rare_marks [LANES];
      int run_marks  [LANES][$];
      int ahead;
      for (int k = 0; k < 2 * GRANT_RUN; k++) begin
        for (int l = 0; l < LANES; l++) begin
          if (k == GRANT_RUN) begin
            rare_marks[l] = issue(l, hot[rare]);
          end
          run_marks[l].push_back(issue(l, hot[(rare + 1 + k % 2) % BANKS]));
        end
      end
      drain(2000, $sformatf("runs around bank %0d", rare));
      for (int l = 0; l < LANES; l++) begin
        ahead = 0;
        foreach (run_marks[l][i]) begin
          if (beat0_cycle(run_marks[l][i]) > mark_accept[rare_marks[l]]
              && beat0_cycle(run_marks[l][i]) < beat0_cycle(rare_marks[l])) begin
            ahead++;
          end
        end
        if (ahead > GRANT_AHEAD) begin
          error($sformatf("grants: lane %0d received %0d nodes of banks %0d and %0d before its node of bank %0d",
                          l, ahead, (rare + 1) % BANKS, (rare + 2) % BANKS, rare));
        end
      end
    end

    // One lane alone has a run of reads in three banks and one read in the
    // fourth. Every entry holds only that lane, so the three offer it in every
    // slot and two are denied in each. The fourth is granted the lane within
    // four of its offers, and an issue takes at most three slots.
    solo_worst = 0;
    for (int l = 0; l < LANES; l++) begin
      for (int rare = 0; rare < BANKS; rare++) begin
        int rare_mark;
        int run_marks [$];
        int ahead;
        for (int k = 0; k < SOLO_RUN; k++) begin
          if (k == SOLO_LEAD) begin
            rare_mark = issue(l, hot[rare]);
          end
          run_marks.push_back(issue(l, hot[(rare + 1 + k % 3) % BANKS]));
        end
        drain(2000, $sformatf("lane %0d alone around bank %0d", l, rare));
        ahead = 0;
        foreach (run_marks[i]) begin
          if (beat0_cycle(run_marks[i]) > mark_accept[rare_mark] && beat0_cycle(run_marks[i]) < beat0_cycle(rare_mark)) begin
            ahead++;
          end
        end
        if (ahead > solo_worst) begin
          solo_worst = ahead;
        end
        if (ahead > SOLO_AHEAD) begin
          error($sformatf("grants: lane %0d alone received %0d nodes of the other banks before its node of bank %0d",
                          l, ahead, rare));
        end
      end
    end
    $display("grants: at most %0d nodes of the other banks passed the node of a lane alone", solo_worst);

    // The credit round robin moves its pointer past the last winner, so with
    // one credit a bank a lane that took the credit alone is followed by the
    // next lane up when two contend. The lone win is moved across the cycle
    // in which a missed group of another bank takes the queue's write port.
    ring_write_head(head_config(1, 0, 1), 1);
    for (int lane = 0; lane < LANES; lane++) begin
      int bank;
      int next_lane;
      int later_lane;
      bank       = (lane + 3) % BANKS;
      next_lane  = (lane + 1) % LANES;
      later_lane = (lane + 2) % LANES;
      for (int d = 0; d <= CREDIT_SWEEP; d++) begin
        void'(issue((lane + 4) % LANES, fresh_node((bank + 1) % BANKS, SETS / 2 + random_below(SETS / 2))));
        step(d);
        void'(issue(lane, resident[bank][0]));
        drain(2000, "lone credit win");
        first = issue(next_lane, resident[bank][1]);
        second = issue(later_lane, resident[bank][2]);
        drain(2000, "two lanes for one credit");
        if (beat0_cycle(first) >= beat0_cycle(second)) begin
          error($sformatf("credits: lane %0d took bank %0d's credit alone %0d cycles after a miss, then lane %0d was served before lane %0d",
                          lane, bank, d, later_lane, next_lane));
        end
      end
    end
    ring_write_head(head_config(1, 0, 0), 1);

    // Bursts into a window with one to seven credits left, from every
    // position of the credit pointer, and with a replay around the burst
    for (int b = 0; b < BANKS; b++) begin
      logic [25:0] crowd [$];
      longint      delivered;
      int          lead;
      int          fill_ahead;
      int          leads  [$];
      int          aheads [$];
      for (int i = 0; i < WINDOW_ENTRIES + LANES; i++) begin
        crowd.push_back(make_node(RESIDENT_TAG + 5 + i % 2, 8 + i / 2, b));
      end
      warm(crowd, $sformatf("full window warm of bank %0d", b));
      delivered = u_model.delivered;
      for (int left = 1; left < LANES; left++) begin
        for (int first = 0; first < LANES; first++) begin
          burst_into_full_window(b, left, first, crowd, -1, lead, fill_ahead);
          leads.push_back(lead);
        end
        for (int delay = REPLAY_DELAY_LOW; delay <= REPLAY_DELAY_HIGH; delay++) begin
          burst_into_full_window(b, left, REPLAY_LANE, crowd, delay, lead, fill_ahead);
          leads.push_back(lead);
          aheads.push_back(fill_ahead);
        end
      end
      leads.sort();
      aheads.sort();
      $display("full window: bank %0d took %0d bursts of eight distinct nodes with 1 to %0d of %0d credits left, %0d requests delivered",
               b, leads.size(), LANES - 1, WINDOW_ENTRIES, u_model.delivered - delivered);
      $display("full window: bank %0d's first occupant read %0d to %0d cycles after the burst's window compare, missed node filled %0d to %0d cycles before the burst",
               b, leads[0], leads[$], aheads[0], aheads[$]);
    end

    // Random mix of merges, replays, misses and conflicts
    set_l1(4, 40, 90);
    u_model.latency_limit = 3000;
    traffic_on(8'hff, TRAFFIC_RANDOM, 20);
    step(3000);
    drain(10000, "random merges");
  endtask

  // ===========================================================================
  // Run 6: fills racing lookups, consecutive misses, eviction and starvation
  // ===========================================================================
  // Issues one node of every set of every bank and checks its misses
  task automatic request_sets(input logic [25:0] nodes[$], input int misses, input string what);
    foreach (nodes[i]) begin
      void'(issue(i % LANES, nodes[i]));
    end
    drain(20000, what);
    foreach (nodes[i]) begin
      if (misses_of(nodes[i]) != misses) begin
        error($sformatf("%s: node %h of bank %0d has had %0d misses, expected %0d", what, nodes[i], bank_of(nodes[i]),
                        misses_of(nodes[i]), misses));
      end
    end
  endtask

  // Both ways of every set hold a node, and each new node evicts the LRU way
  task automatic sweep_sets();
    logic [25:0] first  [$];
    logic [25:0] second [$];
    logic [25:0] third  [$];
    logic [25:0] fourth [$];

    set_l1(12, 12, 100);
    for (int i = 0; i < BANKS * SETS; i++) begin
      first.push_back(fresh_node(i % BANKS, i / BANKS));
      second.push_back(fresh_node(i % BANKS, i / BANKS));
      third.push_back(fresh_node(i % BANKS, i / BANKS));
      fourth.push_back(fresh_node(i % BANKS, i / BANKS));
    end
    request_sets(first, 1, "set sweep, first way");
    request_sets(second, 1, "set sweep, second way");
    request_sets(first, 1, "set sweep, first node again");
    request_sets(second, 1, "set sweep, second node again");
    request_sets(third, 1, "set sweep, third node in place of the first");
    request_sets(fourth, 1, "set sweep, fourth node in place of the second");
    request_sets(third, 1, "set sweep, third node kept");
    request_sets(second, 2, "set sweep, second node evicted");
    request_sets(first, 2, "set sweep, first node evicted");
  endtask

  // Each way of every set is allocated while a second request for its node
  // follows the first. The second lookup finds the way's new tag with the
  // fill still out, so it must leave as a miss group and send no miss.
  task automatic pending_sweep();
    set_l1(PENDING_FILL_LATENCY, PENDING_FILL_LATENCY, 100);
    for (int pass = 0; pass < 2; pass++) begin
      for (int first = 0; first < SETS; first += PENDING_SETS) begin
        logic [25:0] nodes [$];
        string       what;
        what = $sformatf("pending sweep %0d, sets %0d to %0d", pass + 1, first, first + PENDING_SETS - 1);
        for (int b = 0; b < BANKS; b++) begin
          for (int s = 0; s < PENDING_SETS; s++) begin
            nodes.push_back(fresh_node(b, first + s));
          end
        end
        foreach (nodes[i]) begin
          void'(issue(i % LANES, nodes[i]));
        end
        step(PENDING_REPEAT);
        foreach (nodes[i]) begin
          void'(issue((i + 1) % LANES, nodes[i]));
        end
        drain(5000, what);
        foreach (nodes[i]) begin
          if (misses_of(nodes[i]) != 1) begin
            error($sformatf("%s: node %h of bank %0d has had %0d misses, expected 1", what, nodes[i],
                            bank_of(nodes[i]), misses_of(nodes[i])));
          end
        end
      end
    end
  endtask

  // A fill for node X arrives while its miss is still offered and not taken.
  // It carries another epoch's data, so a lane that takes it is caught. The
  // L1 then takes the miss and answers it late, after the lane has asked for
  // two more nodes of the set and for X again.
  task automatic early_fills();
    logic [CHAIN_BITS-1:0] status;
    logic [25:0]           node_x;
    logic [25:0]           node_y;
    logic [25:0]           node_z;
    int                    mark_x;
    int                    mark_y;
    int                    mark_z;
    int                    lane;
    int                    bank;
    int                    early [BANKS];
    longint                start;
    longint                taken;
    string                 what;

    // Counters cleared, so that the dropped fills are these alone
    ring_write_head(head_config(1, 1, 0), 1);
    ring_write_head(head_config(1, 0, 0), 1);
    for (int b = 0; b < BANKS; b++) begin
      early[b] = 0;
    end
    for (int d = 0; d <= EARLY_DELAY_MAX; d++) begin
      bank = d % BANKS;
      lane = (3 * d) % LANES;
      node_x = fresh_node(bank, 16 + d);
      node_y = fresh_node(bank, 16 + d);
      node_z = fresh_node(bank, 16 + d);
      what = $sformatf("early fill %0d cycles after the miss for node %h", d, node_x);

      // Miss held, early fill sent
      set_l1(EARLY_LATE_FILL, EARLY_LATE_FILL, 0);
      mark_x = issue(lane, node_x);
      start = cycle;
      while (!(l1_miss_valid && l1_miss_node == node_x)) begin
        step();
        if (cycle - start > 200) begin
          error($sformatf("%s: no miss offered", what));
          break;
        end
      end
      step(d);
      stray_node = node_x;
      stray_epoch = epoch + 1;
      stray_allowed = 1'b1;
      stray_count++;
      early[bank]++;
      start = cycle;
      while (beat0_cycle(mark_x) < 0 && cycle - start < EARLY_HOLD) begin
        step();
      end
      stray_allowed = 1'b0;
      if (beat0_cycle(mark_x) >= 0) begin
        error($sformatf("%s: lane %0d received the node in cycle %0d, from a fill sent before the L1 took the miss",
                        what, lane, beat0_cycle(mark_x)));
      end

      // Miss taken and answered late, two more nodes of the set, then X again
      set_l1(EARLY_LATE_FILL, EARLY_LATE_FILL, 100);
      wait_miss(node_x, 0, 200, taken);
      if (taken < 0) begin
        error($sformatf("%s: miss not taken once l1_miss_ready rose", what));
      end
      set_l1(10, 10, 100);
      mark_y = issue(lane, node_y);
      wait_mark(mark_y, 500, {what, ", node Y of the set"});
      mark_z = issue(lane, node_z);
      wait_mark(mark_z, 500, {what, ", node Z of the set"});
      void'(issue(lane, node_x));
      drain(EARLY_LATE_FILL + 1000, what);

      if (misses_of(node_x) != 1) begin
        error($sformatf("%s: %0d misses sent for the node, expected one", what, misses_of(node_x)));
      end
      if (taken >= 0 && beat0_cycle(mark_x) >= 0 && beat0_cycle(mark_x) < taken + EARLY_LATE_FILL) begin
        error($sformatf("%s: lane %0d received the node in cycle %0d, before the fill of the miss taken in cycle %0d",
                        what, lane, beat0_cycle(mark_x), taken));
      end
    end

    // Every early fill dropped and counted by its bank
    chain_written = config_chain(1, 0, 0, 4'b0000);
    ring_read(status);
    $display("early fills: %0d %0d %0d %0d sent to banks 0 to 3, dropped fills counted %0d %0d %0d %0d", early[0],
             early[1], early[2], early[3], bank_status(status, 0, STATUS_DROPPED), bank_status(status, 1, STATUS_DROPPED),
             bank_status(status, 2, STATUS_DROPPED), bank_status(status, 3, STATUS_DROPPED));
    for (int b = 0; b < BANKS; b++) begin
      check_status(status, b, STATUS_DROPPED, early[b], "early fills");
    end
  endtask

  task automatic test_fill_race();
    logic [25:0] nodes [$];
    logic [25:0] node_x;
    logic [25:0] node_y;
    logic [25:0] keep_x;
    logic [25:0] keep_y;
    logic [25:0] node_a;
    logic [25:0] node_b;
    logic [25:0] node_c;
    longint      seen;
    longint      target;
    longint      prior;
    longint      lane_count [LANES];
    longint      total;
    int          bank;
    int          set;

    watchdog = 100000;
    sweep_sets();

    // A fill completes in the slot of another miss in the same way
    set_l1(12, 12, 100);
    for (int i = 0; i < 24; i++) begin
      bank = i % BANKS;
      set = 2 * (i / BANKS);
      keep_x = make_node(RESIDENT_TAG + 1, set, bank);
      keep_y = make_node(RESIDENT_TAG + 1, set + 1, bank);
      void'(issue(0, keep_x));
      void'(issue(1, keep_y));
      drain(1000, "fill race warm");
      void'(issue(2, keep_x));
      void'(issue(3, keep_y));
      drain(1000, "fill race warm hits");
      node_x = fresh_node(bank, set);
      node_y = fresh_node(bank, set + 1);
      void'(issue(0, node_x));
      wait_miss(node_x, 0, 1000, seen);
      target = seen + l1_latency_min + i - 12;
      while (cycle < target) begin
        step();
      end
      void'(issue(1, node_y));
      drain(2000, "fill completing in the slot of a miss");
      prior = u_model.misses;
      void'(issue(4, node_x));
      void'(issue(5, node_y));
      void'(issue(6, keep_x));
      void'(issue(7, keep_y));
      drain(1000, "nodes after the fill race");
      if (u_model.misses != prior) begin
        error($sformatf("fill race: %0d misses for nodes %h %h %h %h, which were all resident",
                        u_model.misses - prior, node_x, node_y, keep_x, keep_y));
      end
    end

    // One node issued in consecutive slots never has two misses
    set_l1(8, 40, 100);
    for (int i = 0; i < 18; i++) begin
      node_x = fresh_node(i % BANKS, random_below(SETS));
      case (i % 3)
        0: begin
          void'(issue(0, node_x));
          step(1);
          void'(issue(0, node_x));
        end
        1: begin
          for (int l = 0; l < LANES; l++) begin
            void'(issue(l, node_x));
            step(1);
          end
        end
        default: begin
          void'(issue(0, node_x));
          void'(issue(0, node_x));
          void'(issue(0, node_x));
          void'(issue(1, node_x));
        end
      endcase
      drain(2000, "one node in consecutive slots");
      if (misses_of(node_x) != 1) begin
        error($sformatf("node %h: %0d misses sent to the L1, expected one", node_x, misses_of(node_x)));
      end
    end

    // Fills into a bank whose reads are granted every slot
    set_l1(20, 40, 100);
    nodes.delete();
    for (int b = 0; b < BANKS; b++) begin
      nodes.push_back(hot[b]);
    end
    warm(nodes, "granted slots warm");
    u_model.latency_limit = 2000;
    traffic_on(8'b0011_0011, TRAFFIC_BROADCAST);
    for (int l = 0; l < LANES; l++) begin
      traffic_bank[l] = 0;
    end
    traffic_on(8'b1100_1100, TRAFFIC_MISS_BANK, 80);
    step(2000);
    drain(10000, "fills landing on granted slots");

    // Three nodes of one set, requested round robin by three lanes
    set_l1(32, 32, 100);
    node_a = fresh_node(1, 7);
    node_b = fresh_node(1, 7);
    node_c = fresh_node(1, 7);
    u_model.latency_limit = 4000;
    for (int r = 0; r < 20; r++) begin
      void'(issue(0, node_a));
      void'(issue(0, node_b));
      void'(issue(0, node_c));
      void'(issue(1, node_b));
      void'(issue(1, node_c));
      void'(issue(1, node_a));
      void'(issue(2, node_c));
      void'(issue(2, node_a));
      void'(issue(2, node_b));
      if (r == 10) begin
        set_l1(4, 40, 100);
      end
    end
    drain(30000, "three nodes in one set");

    // Every lane streams hits to one bank with its window full, each bank in turn
    set_l1(32, 32, 100);
    for (int b = 0; b < BANKS; b++) begin
      resident[b].delete();
      nodes.delete();
      for (int s = 30; s < 46; s++) begin
        for (int way = 0; way < 2; way++) begin
          resident[b].push_back(make_node(RESIDENT_TAG + way, s, b));
          nodes.push_back(make_node(RESIDENT_TAG + way, s, b));
        end
      end
      warm(nodes, $sformatf("starvation warm of bank %0d", b));
      for (int l = 0; l < LANES; l++) begin
        traffic_bank[l] = b;
        lane_count[l] = u_model.lane_delivered[l];
      end
      accept_bound = STARVATION_BOUND;
      u_model.latency_limit = STARVATION_BOUND;
      u_model.max_latency = 0;
      traffic_on(8'hff, TRAFFIC_STREAM);
      step(STREAM_WINDOW);
      total = 0;
      for (int l = 0; l < LANES; l++) begin
        lane_count[l] = u_model.lane_delivered[l] - lane_count[l];
        total += lane_count[l];
      end
      $display("starvation: bank %0d delivered %0d nodes to eight lanes in %0d cycles, the longest wait for beat 0 %0d cycles",
               b, total, STREAM_WINDOW, u_model.max_latency);
      // Round-robin credits give each lane an equal share, so a quarter of it is a safe floor
      for (int l = 0; l < LANES; l++) begin
        if (lane_count[l] * 4 * LANES < total) begin
          error($sformatf("starvation: lane %0d received %0d of %0d nodes from bank %0d", l, lane_count[l], total, b));
        end
      end
      drain(5000, $sformatf("eight lanes on bank %0d", b));
      accept_bound = 0;
    end
    u_model.latency_limit = 0;

    early_fills();
    pending_sweep();
  endtask

  // ===========================================================================
  // Run 7: invalidate under broadcast traffic and under misses
  // ===========================================================================
  logic [25:0] filled_during [$];
  int          filled_misses [$];

  // Lanes b and b + 4 ask for bank b's hot node, the others keep the other banks busy
  task automatic invalidate_bank(input int bank, input string what);
    int         prior;
    longint     seen;
    longint     first;
    longint     second;
    logic [7:0] bank_lanes;
    bank_lanes = 8'(8'b0001_0001 << bank);
    prior = misses_of(hot[bank]);
    filled_during.delete();
    filled_misses.delete();
    foreach (u_model.l1_open[node]) begin
      if (bank_of(26'(node)) == bank) begin
        filled_during.push_back(26'(node));
        filled_misses.push_back(misses_of(26'(node)));
      end
    end
    first = u_model.lane_delivered[bank];
    second = u_model.lane_delivered[bank + 4];
    ring_command(0, 0);
    start_gap_check(~bank_lanes);
    wait_miss(hot[bank], prior, INVALIDATE_BOUND, seen);
    if (seen < 0) begin
      error($sformatf("%s: no miss for bank %0d's hot node within %0d cycles of the invalidate update", what, bank,
                      INVALIDATE_BOUND));
    end else begin
      $display("%s: bank %0d took requests again and missed %0d cycles after the update", what, bank,
               seen - update_cycle);
    end
    step(300);
    gap_check = 0;
    $display("%s: longest gap between beats on the other lanes %0d cycles", what, gap_worst);
    if (u_model.lane_delivered[bank] == first || u_model.lane_delivered[bank + 4] == second) begin
      error($sformatf("%s: lanes %0d and %0d received nothing after the invalidate", what, bank, bank + 4));
    end
  endtask

  task automatic test_invalidate();
    logic [25:0] nodes [$];
    logic [25:0] checked [$];
    int          prior_misses [$];
    string       what;
    longint      seen;

    watchdog = 60000;
    set_l1(32, 32, 100);
    for (int b = 0; b < BANKS; b++) begin
      nodes.push_back(hot[b]);
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      // Chain loaded ahead, so the update lands under steady traffic
      what = $sformatf("invalidate of bank %0d under broadcast", bank);
      warm(nodes, what);
      ring_load(config_chain(1, 0, 0, 4'(1 << bank)));
      traffic_on(8'hff, TRAFFIC_BROADCAST);
      step(200);
      invalidate_bank(bank, what);
      drain(5000, what);

      // Lane b + 4 keeps misses outstanding in bank b, the others ask for its
      // hot node. Banks 0 and 2 take this case, which keeps the run short.
      if (bank % 2 == 1) begin
        continue;
      end
      what = $sformatf("invalidate of bank %0d under misses", bank);
      warm(nodes, what);
      ring_load(config_chain(1, 0, 0, 4'(1 << bank)));
      for (int l = 0; l < LANES; l++) begin
        traffic_bank[l] = bank;
      end
      traffic_on(8'hff, TRAFFIC_BROADCAST);
      traffic_on(8'(8'b0001_0000 << bank), TRAFFIC_MISS_BANK, 85);
      step(300);
      invalidate_bank(bank, what);
      drain(10000, what);

      // A node whose fill was outstanding at the update, and which has not
      // missed again since, is dropped by the invalidate as well
      checked.delete();
      prior_misses.delete();
      foreach (filled_during[i]) begin
        if (misses_of(filled_during[i]) == filled_misses[i]) begin
          checked.push_back(filled_during[i]);
          prior_misses.push_back(filled_misses[i]);
          void'(issue(checked.size() % LANES, filled_during[i]));
        end
      end
      $display("%s: %0d of %0d nodes filled during it checked", what, checked.size(), filled_during.size());
      drain(5000, {what, ", nodes filled during it"});
      foreach (checked[i]) begin
        if (misses_of(checked[i]) != prior_misses[i] + 1) begin
          error($sformatf("%s: node %h, filled while the invalidate ran, was still held after it", what, checked[i]));
        end
      end
    end

    // An invalidate that starts while a fill is outstanding waits for it and
    // then drops the node, so the group that missed misses once more
    ring_load(config_chain(1, 0, 0, 4'b1111));
    set_l1(SLOW_FILL_LATENCY, SLOW_FILL_LATENCY, 100);
    nodes.delete();
    for (int b = 0; b < BANKS; b++) begin
      nodes.push_back(fresh_node(b, random_below(SETS)));
      void'(issue(b, nodes[b]));
    end
    foreach (nodes[b]) begin
      wait_miss(nodes[b], 0, 500, seen);
    end
    ring_command(0, 1);
    drain(5000, "invalidate with fills outstanding");
    foreach (nodes[b]) begin
      if (misses_of(nodes[b]) != 2) begin
        error($sformatf("invalidate with a fill outstanding: node %h of bank %0d had %0d misses, expected 2", nodes[b],
                        b, misses_of(nodes[b])));
      end
    end
    set_l1(32, 32, 100);

    ring_write(config_chain(1, 0, 0, 4'b0000));
    nodes.delete();
    for (int i = 0; i < 16; i++) begin
      nodes.push_back(make_node(RESIDENT_TAG + 5, i, i % BANKS));
    end
    warm(nodes, "after invalidate");
  endtask

  // ===========================================================================
  // Run 8: ring access, status counters, single-domain resets
  // ===========================================================================
  task automatic test_ring();
    logic [CHAIN_BITS-1:0] status;
    logic [CHAIN_BITS-1:0] pattern;
    logic [CHAIN_BITS-1:0] returned;
    logic [25:0]           nodes [$];
    int                    marks [LANES];
    longint                accepted;

    watchdog = 120000;
    set_l1(16, 16, 100);
    chain_written = config_chain(1, 0, 0, 4'b0000);

    // Counters after a reset
    ring_read(status);
    if (status != '0) begin
      error($sformatf("ring: status after reset not zero, %h", status));
    end

    // Known traffic, one request at a time, so every count is exact
    for (int j = 0; j < 8; j++) begin
      nodes.push_back(make_node(RESIDENT_TAG, 40 + j / BANKS, j % BANKS));
      void'(issue(j % LANES, nodes[j]));
      drain(500, "ring warm");
    end
    for (int i = 0; i < 16; i++) begin
      void'(issue(i % LANES, nodes[i % 8]));
      drain(200, "ring hits");
    end
    for (int b = 0; b < BANKS; b++) begin
      void'(issue(b, fresh_node(b, 50)));
      drain(500, "ring misses");
    end

    // Eight lanes on one node in one cycle merge seven times
    for (int l = 0; l < LANES; l++) begin
      marks[l] = issue(l, nodes[0]);
    end
    drain(500, "ring merges");
    for (int l = 1; l < LANES; l++) begin
      if (beat0_cycle(marks[l]) != beat0_cycle(marks[0])) begin
        error($sformatf("ring: lane %0d got beat 0 of the merged node in cycle %0d, lane 0 in %0d", l,
                        beat0_cycle(marks[l]), beat0_cycle(marks[0])));
      end
    end

    // A fill with no miss is dropped
    stray_node = fresh_node(1, 51);
    stray_epoch = epoch;
    stray_allowed = 1'b1;
    stray_count++;
    step(40);
    stray_allowed = 1'b0;
    if (u_model.strays != 1) begin
      error($sformatf("ring: the L1 delivered %0d fills without a miss, expected one", u_model.strays));
    end

    // Counting on, then stopped
    for (int pass = 0; pass < 2; pass++) begin
      ring_read(status);
      check_status(status, -1, STATUS_REQUESTS, 36, "ring counters");
      check_status(status, -1, STATUS_DEFERRED, 12, "ring counters");
      check_status(status, -1, STATUS_REPLAYS, 12, "ring counters");
      check_status(status, -1, STATUS_DENIED, 0, "ring counters");
      for (int b = 0; b < BANKS; b++) begin
        check_status(status, b, STATUS_HITS, b == 0 ? 8 : 7, "ring counters");
        check_status(status, b, STATUS_MISSES, 3, "ring counters");
        check_status(status, b, STATUS_MERGES, b == 0 ? 7 : 0, "ring counters");
        check_status(status, b, STATUS_DROPPED, b == 1 ? 1 : 0, "ring counters");
      end
      if (status[HEAD_BASE +: HEAD_BITS] != '0) begin
        error("ring: head segment captured a non-zero status");
      end
      if (pass == 0) begin
        ring_write(config_chain(0, 0, 0, 4'b0000));
        for (int i = 0; i < 4; i++) begin
          void'(issue(i, nodes[i]));
        end
        drain(500, "ring counting stopped");
      end
    end

    // Core reset alone after an even and then an odd number of updates
    if (updates % 2 != 0) begin
      ring_write(config_chain(0, 0, 1, 4'b0000));
    end
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 0) begin
        ring_write(config_chain(0, 0, 1, 4'b0000));
      end else begin
        ring_write(config_chain(1, 1, 1, 4'b0000));
      end
      $display("ring: core reset after %0d updates", updates);
      core_reset(CORE_RESET_MIN_CYCLES);
      wait_ready($sformatf("core reset after %0d updates", updates));
      probe_window(1, $sformatf("core reset after %0d updates", updates));
      ring_read(status);
      if (status != '0) begin
        error($sformatf("ring: counters not zero after a core reset with counting off or held clear (%0d updates)",
                        updates));
      end
    end

    // Ring reset alone under traffic returns the defaults, seen as counting restarted
    ring_write(config_chain(0, 0, 0, 4'b0000));
    nodes.delete();
    for (int b = 0; b < BANKS; b++) begin
      nodes.push_back(hot[b]);
    end
    warm(nodes, "ring reset warm");
    traffic_on(8'hff, TRAFFIC_BROADCAST);
    step(100);
    start_gap_check(8'hff);
    accepted = u_model.accepted;
    ring_reset(RING_RESET_MIN_CYCLES);
    ring_wait(RING_ACCESS_DELAY);
    fork
      begin
        step(400);
        gap_check = 0;
        traffic_off();
      end
    join_none
    // First command after the ring reset: a pattern that must come back whole
    for (int k = 0; k < CHAIN_BITS; k += 32) begin
      pattern[k +: 32] = random32();
    end
    ring_shift_bits(pattern, CHAIN_BITS, returned, 1);
    if (returned != '0) begin
      error("ring: the chain was not cleared by the ring reset");
    end
    ring_shift_bits(config_chain(1, 0, 0, 4'b0000), CHAIN_BITS, returned);
    chain_written = config_chain(1, 0, 0, 4'b0000);
    if (returned != pattern) begin
      error("ring: a pattern shifted in from the first permitted cycle after a ring reset came back changed");
    end
    drain(5000, "ring reset under traffic");
    probe_window(0, "ring reset alone");
    ring_read(status);
    if (tail_status(status, STATUS_REQUESTS) == 0
        || longint'(tail_status(status, STATUS_REQUESTS)) > u_model.accepted - accepted) begin
      error($sformatf("ring: %0d requests counted after the ring reset restored counting, %0d accepted",
                      tail_status(status, STATUS_REQUESTS), u_model.accepted - accepted));
    end

    // Both resets at their minimum lengths under traffic
    ring_write(config_chain(0, 0, 1, 4'b0000));
    warm(nodes, "both resets warm");
    traffic_on(8'hff, TRAFFIC_BROADCAST);
    step(150);
    traffic_off();
    both_resets();
    wait_ready("both resets");
    ring_wait(RING_COMMAND_WAIT);
    probe_window(0, "both resets");
    ring_read(status);
    check_status(status, -1, STATUS_REQUESTS, PROBE_REQUESTS + 1, "both resets");
    check_status(status, 0, STATUS_MISSES, 1, "both resets");
  endtask

  // ===========================================================================
  // Run 9: resets in mid-traffic, content changed in a core reset
  // ===========================================================================
  task automatic test_reset();
    logic [25:0]           nodes [$];
    longint                delivered;
    logic [CHAIN_BITS-1:0] unused;

    watchdog = 40000;
    set_l1(4, 40, 95);
    l1_offer_in_reset = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 8; i++) begin
        resident[b].push_back(make_node(RESIDENT_TAG, 20 + i, b));
        nodes.push_back(make_node(RESIDENT_TAG, 20 + i, b));
      end
      nodes.push_back(hot[b]);
    end
    warm(nodes, "reset warm");
    u_model.latency_limit = 3000;
    traffic_on(8'hff, TRAFFIC_RANDOM, 10);

    // Core reset alone, at its minimum length, content changed on every other one
    for (int i = 0; i < 8; i++) begin
      step(150 + random_below(400));
      if (i == 2 || i == 5) begin
        // A fill with no outstanding miss, offered from the first cycle after release
        stray_node = resident[1][0];
        stray_epoch = epoch;
        stray_allowed = 1'b1;
        stray_count++;
      end
      core_reset(CORE_RESET_MIN_CYCLES, i % 2 == 1);
      wait_ready($sformatf("core reset %0d", i));
      step(20);
      stray_allowed = 1'b0;
    end

    // Ring reset alone keeps the traffic going
    for (int i = 0; i < 3; i++) begin
      step(100 + random_below(300));
      delivered = u_model.delivered;
      ring_reset(RING_RESET_MIN_CYCLES);
      ring_wait(RING_ACCESS_DELAY);
      ring_shift_bits(config_chain(1, 0, 0, 4'b0000), CHAIN_BITS, unused, 1);
      chain_written = config_chain(1, 0, 0, 4'b0000);
      ring_command(0, 1);
      if (u_model.delivered - delivered < 100) begin
        error($sformatf("ring reset alone: only %0d nodes delivered across it", u_model.delivered - delivered));
      end
    end

    // Both at their minimum lengths, content changed
    step(200);
    both_resets(1);
    wait_ready("both resets");
    step(300);

    // Core reset at lengths above the minimum from random points
    for (int i = 0; i < 4; i++) begin
      step(50 + random_below(500));
      core_reset(CORE_RESET_MIN_CYCLES + random_below(20), random_below(2) == 1);
      wait_ready("core reset of random length");
    end
    step(300);
    drain(10000, "resets in mid-traffic");
    l1_offer_in_reset = 1'b0;

    // Every node once more, with the content of the last epoch
    warm(nodes, "after resets");
  endtask

  // ===========================================================================
  // Run 10: resets in each cycle of a transfer between the clocks
  // ===========================================================================
  task automatic test_reset_sweep();
    logic [CHAIN_BITS-1:0] status;
    bit                    limited;
    logic [25:0]           nodes [BANKS];

    watchdog = 140000;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        resident[b].push_back(make_node(RESIDENT_TAG, 20 + i, b));
      end
    end

    // Update during the configuration fetch
    // The chain holds invalidate 1 for every bank, staged as 0 for the first
    // fetch and as 1 for the later ones. Each update is merged and must start
    // one invalidate after the fetch, with the bank's miss outstanding. The
    // missed group then misses once more after its fill.
    set_l1(SLOW_FILL_LATENCY, SLOW_FILL_LATENCY, 100);
    ring_load(config_chain(1, 0, 0, 4'b1111));
    for (int k = 0; k < SWEEP_FETCH_EDGES; k++) begin
      core_reset(CORE_RESET_MIN_CYCLES);
      wait_ready($sformatf("update %0d ring_clk edges into the fetch", k));
      for (int b = 0; b < BANKS; b++) begin
        nodes[b] = fresh_node(b, 30 + k);
        void'(issue(b, nodes[b]));
      end

      // Raised at once for k = 0, so that it is sampled at the first ring_clk
      // edge after the banks load, before their acknowledge is seen there
      if (k > 0) begin
        ring_wait(k);
      end
      ring_update = 1'b1;
      @(posedge ring_clk);
      update_cycle = cycle;
      #(RING_PERIOD_NS / 4.0);
      ring_update = 1'b0;
      updates++;

      drain(5000, $sformatf("update %0d ring_clk edges into the fetch", k));
      foreach (nodes[b]) begin
        if (misses_of(nodes[b]) != 2) begin
          error($sformatf("update %0d ring_clk edges into the fetch: node %h of bank %0d missed %0d times, expected 2",
                          k, nodes[b], b, misses_of(nodes[b])));
        end
      end
    end
    set_l1(8, 8, 100);

    // Counting stays off, so captured status is zero and partial writes
    // never move a one into a bank's invalidate bit
    ring_write(config_chain(0, 0, 0, 4'b0000));

    // Core reset in each clk cycle of a configuration transfer
    for (int k = 0; k < SWEEP_CORE_CYCLES; k++) begin
      limited = k % 2 == 1;
      traffic_on(8'b1111_1110, TRAFFIC_RANDOM, 50);
      ring_write_head(head_config(0, 0, limited ? 1 : 0), 0);
      while (cycle < update_cycle + k) begin
        step();
      end
      core_reset(CORE_RESET_MIN_CYCLES);
      traffic_off();
      wait_ready($sformatf("core reset %0d cycles after an update", k));
      probe_window(limited, $sformatf("core reset %0d cycles after an update", k));
    end

    // Core reset in a status transfer; the host waits and repeats the capture,
    // whose tail is read back with the counters still at zero
    for (int k = 0; k < SWEEP_CAPTURE_STEPS; k++) begin
      traffic_on(8'b1111_1110, TRAFFIC_RANDOM, 50);
      ring_command(1, 0);
      while (cycle < update_cycle + SWEEP_CAPTURE_STRIDE * k) begin
        step();
      end
      core_reset(CORE_RESET_MIN_CYCLES);
      traffic_off();
      wait_ready($sformatf("core reset %0d cycles after a capture", SWEEP_CAPTURE_STRIDE * k));
      ring_wait(RING_COMMAND_WAIT);
      ring_command(1, 1);
      ring_shift_bits('0, 64, status);
      if (status[63:0] != '0) begin
        error($sformatf("capture repeated after a core reset %0d cycles into a capture: tail status %h",
                        SWEEP_CAPTURE_STRIDE * k, status[63:0]));
      end
      probe_window(1, $sformatf("core reset %0d cycles into a capture", SWEEP_CAPTURE_STRIDE * k));
    end
    ring_write(config_chain(0, 0, 1, 4'b0000));

    // Ring reset in each ring cycle of a configuration transfer
    for (int k = 0; k < SWEEP_RING_CYCLES; k++) begin
      traffic_on(8'b1111_1110, TRAFFIC_RANDOM, 50);
      ring_write_head(head_config(0, 0, 1), 0);
      ring_wait(k);
      ring_reset(RING_RESET_MIN_CYCLES);
      ring_wait(RING_COMMAND_WAIT + 8);
      drain(5000, "ring reset in a transfer");
      probe_window(0, $sformatf("ring reset %0d ring cycles after an update", k));
    end

    // Ring reset in each ring cycle of a status transfer; it clears the chain
    for (int k = 0; k < SWEEP_RING_CYCLES; k++) begin
      traffic_on(8'b1111_1110, TRAFFIC_RANDOM, 50);
      ring_command(1, 0);
      ring_wait(k);
      ring_reset(RING_RESET_MIN_CYCLES);
      ring_wait(RING_COMMAND_WAIT + 8);
      drain(5000, "ring reset in a capture");
      ring_write_head(head_config(0, 0, 1), 1);
      probe_window(1, $sformatf("update after a ring reset %0d ring cycles into a capture", k));
    end
    ring_write(config_chain(1, 0, 0, 4'b0000));

    // Random mixes of resets from random points under traffic
    for (int i = 0; i < 6; i++) begin
      traffic_on(8'hff, TRAFFIC_RANDOM, 30);
      step(100 + random_below(400));
      // Lane queues fill under traffic, so readiness is checked only after a core reset
      case (random_below(3))
        0: begin
          core_reset(CORE_RESET_MIN_CYCLES + random_below(4));
          wait_ready("random core reset");
        end
        1: begin
          ring_reset(RING_RESET_MIN_CYCLES + random_below(2));
        end
        default: begin
          both_resets();
          wait_ready("random resets together");
        end
      endcase
      step(100);
      drain(5000, "random reset");
      ring_wait(RING_COMMAND_WAIT + 8);
      probe_window(0, "random reset");
    end
  endtask

  // ===========================================================================
  // Run 11: fairness of grants and credits to streaming lanes
  // ===========================================================================
  // Longest wait for beat 0 since the last clear, requests still open included
  task automatic check_wait(input string what, input int bound);
    string state;
    u_model.wait_take_open();
    state = u_model.wait_open ? "still open" : "delivered";
    $display("%s: longest wait %0d cycles, lane %0d's request for node %h of bank %0d taken in cycle %0d, %s, bar %0d",
             what, u_model.wait_longest, u_model.wait_lane, u_model.wait_node, bank_of(u_model.wait_node),
             u_model.wait_accept, state, bound);
    if (u_model.wait_longest > bound) begin
      error($sformatf("%s: lane %0d's request for node %h of bank %0d waited %0d cycles (%s), the bar is %0d", what,
                      u_model.wait_lane, u_model.wait_node, bank_of(u_model.wait_node), u_model.wait_longest, state,
                      bound));
    end
  endtask

  task automatic stream_rotation(input int lane, input int banks [$], input string what);
    longint delivered;
    real    rate;
    rotation[lane].delete();
    foreach (banks[i]) begin
      rotation[lane].push_back(hot[banks[i]]);
    end
    delivered = u_model.lane_delivered[lane];
    u_model.wait_clear();
    traffic_on(8'(1 << lane), TRAFFIC_ROTATION);
    step(ROTATION_CYCLES);
    rate = real'(u_model.lane_delivered[lane] - delivered) / ROTATION_CYCLES;
    $display("%s: lane %0d received %0.3f nodes a cycle, bar %0.2f", what, lane, rate, ROTATION_RATE_MIN);
    if (rate < ROTATION_RATE_MIN) begin
      error($sformatf("%s: lane %0d received %0.3f nodes a cycle, the bar is %0.2f", what, lane, rate,
                      ROTATION_RATE_MIN));
    end
    check_wait(what, STARVATION_BOUND);
    drain(5000, what);
  endtask

  // The other bank's node meets an offer of the run and one of the two banks
  // is denied the lane. Once that node is in, the run's bank alone offers the
  // lane, and it offers it again in the slot after the denied request is
  // granted, so no two beat 0s of the run are more than two slots apart.
  task automatic held_run(input int lane, input int bank, input int other, inout int worst);
    int     run_marks [$];
    int     other_mark;
    longint other_beat;
    longint beats [$];
    string  what;
    what = $sformatf("lane %0d on bank %0d around a node of bank %0d", lane, bank, other);
    for (int i = 0; i < HELD_RUN; i++) begin
      if (i == HELD_LEAD) begin
        other_mark = issue(lane, hot[other]);
      end
      run_marks.push_back(issue(lane, make_node(RESIDENT_TAG, 40 + i, bank)));
    end
    drain(2000, what);

    // Run beats after the other node
    other_beat = beat0_cycle(other_mark);
    foreach (run_marks[i]) begin
      if (beat0_cycle(run_marks[i]) > other_beat) begin
        beats.push_back(beat0_cycle(run_marks[i]));
      end
    end
    beats.sort();
    for (int i = 1; i < beats.size(); i++) begin
      if (beats[i] - beats[i - 1] > worst) begin
        worst = int'(beats[i] - beats[i - 1]);
      end
      if (beats[i] - beats[i - 1] > HELD_GAP) begin
        error($sformatf("%s: beat 0s of the run in cycles %0d and %0d, more than %0d cycles apart", what,
                        beats[i - 1], beats[i], HELD_GAP));
      end
    end
  endtask

  task automatic stream_pair(input int first, input int second, input int bank);
    logic [25:0] nodes [$];
    string       what;
    what = $sformatf("lanes %0d and %0d on bank %0d", first, second, bank);
    for (int i = 0; i < 8; i++) begin
      nodes.push_back(make_node(RESIDENT_TAG + 2, 48 + i, bank));
    end
    warm(nodes, {what, ", warm"});
    rotation[first].delete();
    rotation[second].delete();
    for (int i = 0; i < 4; i++) begin
      rotation[first].push_back(nodes[i]);
      rotation[second].push_back(nodes[4 + i]);
    end
    u_model.wait_clear();
    traffic_on(8'(1 << first) | 8'(1 << second), TRAFFIC_ROTATION);
    traffic_limit[first] = PAIR_OPEN;
    traffic_limit[second] = PAIR_OPEN;
    step(PAIR_CYCLES);
    check_wait(what, PAIR_BOUND);
    drain(5000, what);
  endtask

  task automatic test_fairness();
    logic [25:0] nodes [$];
    int          held_worst;

    watchdog = 40000;
    set_l1(32, 32, 100);
    for (int b = 0; b < BANKS; b++) begin
      nodes.push_back(hot[b]);
    end
    warm(nodes, "fairness warm");

    // One lane alone requests nodes of three, then two banks in turn, in
    // every cycle with all its tags. It receives a node every two cycles, so
    // its 64 open requests wait 128 cycles in age order, well under the
    // streaming bar of 600 cycles.
    stream_rotation(4, '{0, 1, 2}, "lane 4 alone on banks 0, 1 and 2");
    stream_rotation(1, '{3, 1}, "lane 1 alone on banks 3 and 1");

    // One lane's run of hits in one bank around a node of another
    nodes.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < HELD_RUN; i++) begin
        nodes.push_back(make_node(RESIDENT_TAG, 40 + i, b));
      end
    end
    warm(nodes, "held run warm");
    held_worst = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 1; k < BANKS; k++) begin
        held_run((3 * b + k) % LANES, b, (b + k) % BANKS, held_worst);
      end
    end
    $display("held runs: beat 0s of a lane's run in one bank at most %0d cycles apart after a node of another bank, bar %0d",
             held_worst, HELD_GAP);

    // Two lanes stream to one bank, each on four resident nodes of its own
    stream_pair(5, 3, 0);
    stream_pair(0, 6, 1);
    stream_pair(2, 7, 2);
    stream_pair(1, 4, 3);
  endtask

  // ===========================================================================
  // Run 12: fairness of misses, conflict replays and the miss port
  // ===========================================================================
  task automatic test_miss_fairness();
    int     bank;
    int     set;
    longint delivered;

    watchdog = 60000;

    // Eight lanes request nodes of one set, half new ones and half three
    // fixed ones, with eight requests open a lane
    bank = 1;
    set = 12;
    set_l1(SET_FILL_LATENCY - 1, SET_FILL_LATENCY - 1, 100);
    for (int l = 0; l < LANES; l++) begin
      traffic_bank[l] = bank;
      rotation[l].delete();
      for (int k = 0; k < 3; k++) begin
        rotation[l].push_back(make_node(RESIDENT_TAG + 8 + k, set, bank));
      end
    end
    delivered = u_model.delivered;
    u_model.wait_clear();
    traffic_on(8'hff, TRAFFIC_SET);
    for (int l = 0; l < LANES; l++) begin
      traffic_limit[l] = SET_OPEN;
    end
    step(SET_CYCLES);
    $display("eight lanes on set %0d of bank %0d: %0d requests delivered in %0d cycles", set, bank,
             u_model.delivered - delivered, SET_CYCLES);
    check_wait($sformatf("eight lanes on set %0d of bank %0d", set, bank), SET_BOUND);
    drain(40000, "eight lanes on one set");

    // Every lane misses in one bank while the L1 takes one miss in 40 cycles
    // and fills it two cycles later
    bank = 2;
    set_l1(1, 1, 100);
    l1_ready_period = SLOW_L1_PERIOD;
    for (int l = 0; l < LANES; l++) begin
      traffic_bank[l] = bank;
    end
    delivered = u_model.delivered;
    u_model.wait_clear();
    traffic_on(8'hff, TRAFFIC_MISS_BANK, SLOW_L1_GAP);
    for (int l = 0; l < LANES; l++) begin
      traffic_limit[l] = SLOW_L1_OPEN;
    end
    step(SLOW_L1_CYCLES);
    $display("misses of bank %0d: %0d requests delivered in %0d cycles", bank, u_model.delivered - delivered,
             SLOW_L1_CYCLES);
    check_wait($sformatf("misses of bank %0d with l1_miss_ready one cycle in %0d", bank, SLOW_L1_PERIOD),
               SLOW_L1_BOUND);
    traffic_off();
    l1_ready_period = 0;
    drain(20000, "misses into a slow L1");
  endtask

  // ===========================================================================
  // Window limit of one, the end of run 4
  // ===========================================================================
  // One credit a bank, lanes that mostly request 22 nodes of one bank in four
  // sets and change untaken offers, and an L1 that takes misses in half the
  // cycles.
  // Each case starts from reset, and the cases stop at the first one that
  // does not drain, since the block is then stuck. The random stream starts
  // again from a seed of its own, so the cases do not depend on the traffic
  // of the run before them.
  task automatic limit_one_cases();
    watchdog = cycle + 90000;
    random_state = seed_of("limit_one");
    u_model.latency_limit = 0;
    traffic_off();
    for (int k = 0; k < LIMIT_ONE_CASES; k++) begin
      string       what;
      int          bank;
      int          percent;
      int          latency;
      int          sets [$];
      logic [25:0] nodes [$];
      longint      accepted;
      longint      open;
      longint      start;
      int          errors;

      both_resets();
      wait_ready($sformatf("limit one case %0d", k));
      ring_wait(RING_COMMAND_WAIT);
      ring_write(config_chain(1, 0, 1, 4'b0000));
      probe_window(1, $sformatf("limit one case %0d", k));

      // Case settings
      sets.delete();
      nodes.delete();
      bank = random_below(BANKS);
      percent = 30 + random_below(41);
      latency = 10 + random_below(31);
      while (sets.size() < LIMIT_ONE_SETS) begin
        int  set;
        bit  taken;
        set = random_below(SETS);
        taken = 0;
        foreach (sets[i]) begin
          taken |= sets[i] == set;
        end
        if (!taken) begin
          sets.push_back(set);
        end
      end
      for (int i = 0; i < LIMIT_ONE_NODES; i++) begin
        nodes.push_back(fresh_node(bank, sets[i < LIMIT_ONE_SETS ? i : random_below(LIMIT_ONE_SETS)]));
      end
      what = $sformatf("limit one case %0d, bank %0d sets %0d %0d %0d %0d, offers in %0d%% of cycles, fill latency 0 to %0d",
                       k, bank, sets[0], sets[1], sets[2], sets[3], percent, latency);

      // Traffic
      set_l1(0, latency, 50);
      l1_idle_percent = LIMIT_ONE_IDLE;
      for (int l = 0; l < LANES; l++) begin
        rotation[l] = nodes;
        offer_change[l] = LIMIT_ONE_CHANGE;
      end
      accepted = u_model.accepted;
      traffic_on(8'hff, TRAFFIC_CROWD, 100 - percent);
      step(LIMIT_ONE_CYCLES);

      // Lanes stop and withdraw their offers, the L1 goes on
      for (int l = 0; l < LANES; l++) begin
        traffic[l] = TRAFFIC_NONE;
      end
      step();
      open = u_model.open_requests();
      start = cycle;
      errors = u_model.errors;
      drain(LIMIT_ONE_DRAIN, what);
      $display("%s: %0d requests accepted, %0d open when the lanes stopped, %s", what, u_model.accepted - accepted,
               open, u_model.errors == errors ? $sformatf("drained in %0d cycles", cycle - start)
                                              : $sformatf("%0d still open", u_model.open_requests()));
      if (u_model.errors != errors) begin
        return;
      end
    end
  endtask

  // ===========================================================================
  // Conflict lists in a full pool, in run 4
  // ===========================================================================
  // Each layout starts from reset with the L1 holding its misses, and its
  // requests come one at a time, so the pool fills from its lowest slot in
  // request order. A set with both ways pending gives a list waiting for a
  // way, and a bank with eight misses a list waiting for a miss entry.
  task automatic listed_layout(input int banks [$], input int sets [$], input string what);
    int     groups [BANKS];
    int     most;
    int     bound;
    longint accepted;
    longint delivered;
    longint start;

    foreach (groups[b]) begin
      groups[b] = 0;
    end
    foreach (banks[i]) begin
      groups[banks[i]]++;
    end
    most = 0;
    foreach (groups[b]) begin
      most = groups[b] > most ? groups[b] : most;
    end
    bound = most * LISTED_TRIP;

    // Requests one at a time into a held L1
    both_resets();
    wait_ready(what);
    watchdog = cycle + banks.size() * LISTED_GAP + 2 * bound;
    set_l1(LISTED_LATENCY, LISTED_LATENCY, 0);
    accepted = u_model.accepted;
    delivered = u_model.delivered;
    foreach (banks[i]) begin
      void'(issue(i % LANES, fresh_node(banks[i], sets[i])));
      step(LISTED_GAP);
    end

    // Every request waits on a miss
    if (u_model.accepted - accepted != banks.size()) begin
      error($sformatf("%s: %0d of %0d requests accepted", what, u_model.accepted - accepted, banks.size()));
    end
    if (u_model.delivered != delivered) begin
      error($sformatf("%s: %0d requests delivered while the L1 held every miss", what,
                      u_model.delivered - delivered));
    end

    // Release and drain
    set_l1(1, LISTED_LATENCY, 100);
    start = cycle;
    drain(bound, what);
    $display("%s: %0d groups, drained in %0d cycles, limit %0d", what, banks.size(), cycle - start, bound);
  endtask

  // Each of the eight lists gets a layout in which its members take low
  // slots. A member's link is written by the push behind it and read in the
  // pop that makes it the head.
  task automatic listed_layouts();
    int banks [$];
    int sets [$];
    int partner;

    u_model.latency_limit = 0;
    traffic_off();

    // Full pool, 56 groups, the admission limit. Way lists of banks 0 and 1
    // from slot 4 and a miss entry list of bank 2, then bank 3 starts its way
    // list in slot 55.
    banks = {0, 0, 1, 1};
    sets = {40, 40, 40, 40};
    for (int i = 0; i < 24; i++) begin
      banks.push_back(i % 2 == 0 ? 1 : 0);
      sets.push_back(40);
    end
    for (int i = 0; i < 25; i++) begin
      banks.push_back(2);
      sets.push_back(i);
    end
    banks = {banks, 3, 3, 3};
    sets = {sets, 40, 40, 40};
    listed_layout(banks, sets, "full pool, lists of four banks");

    // Way lists alone from slot 2. Bank 0's list held slot 13 with its
    // successor in 15 in the full pool and holds it with its successor in 14
    // here, so a link of slot 13 that was never written cannot match both.
    for (int b = 0; b < BANKS; b++) begin
      banks.delete();
      sets.delete();
      for (int i = 0; i < 18; i++) begin
        banks.push_back(b);
        sets.push_back(40);
      end
      listed_layout(banks, sets, $sformatf("way list of bank %0d from slot 2", b));
    end

    // Miss entry lists, after eight misses of the bank
    for (int b = 0; b < BANKS; b++) begin
      partner = (b + 1) % BANKS;
      banks.delete();
      sets.delete();
      for (int i = 0; i < 8; i++) begin
        banks.push_back(b);
        sets.push_back(i);
      end
      banks = {banks, partner, partner};
      sets = {sets, 40, 40};
      for (int i = 0; i < 8; i++) begin
        banks.push_back(i % 2 == 0 ? partner : b);
        sets.push_back(i % 2 == 0 ? 40 : 8 + i);
      end
      listed_layout(banks, sets, $sformatf("miss entry list of bank %0d from slot 11", b));
    end
  endtask

  // ===========================================================================
  // Start, run and verdict
  // ===========================================================================
  function automatic logic [31:0] seed_of(input string name);
    logic [31:0] seed;
    seed = 32'h811c_9dc5;
    for (int i = 0; i < name.len(); i++) begin
      seed = (seed ^ 32'(name[i])) * 32'h0100_0193;
    end
    return seed == 0 ? 32'h1 : seed;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    random_state = seed_of(test_name);

    // Both resets together at their minimum lengths, prior the first sample
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (RING_RESET_MIN_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
      end
      begin
        step(CORE_RESET_MIN_CYCLES + 1);
        rst_n = 1'b1;
      end
    join
    wait_ready("power-up");

    case (test_name)
      "workload":      test_workload();
      "broadcast":     test_broadcast();
      "latency":       test_latency();
      "miss_storm":    test_miss_storm();
      "merge":         test_merge();
      "fill_race":     test_fill_race();
      "invalidate":    test_invalidate();
      "ring":          test_ring();
      "reset":         test_reset();
      "reset_sweep":   test_reset_sweep();
      "fairness":      test_fairness();
      "miss_fairness": test_miss_fairness();
      default:         error($sformatf("unknown test %s", test_name));
    endcase

    drain(20000, "end of run");
    $display("%s: %0d requests accepted, %0d delivered, %0d cancelled by reset, %0d misses, %0d cycles",
             test_name, u_model.accepted, u_model.delivered, u_model.cancelled, u_model.misses, cycle);
    if (u_model.errors + u_l1.errors == 0) begin
      $display("BENCH PASS");
    end else if (u_model.errors == 0) begin
      $display("BENCH FAIL: %0d errors of the L1 model in test %s", u_l1.errors, test_name);
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, the first at %s", u_model.errors + u_l1.errors, test_name,
               u_model.first_error);
    end
    $finish;
  end

endmodule

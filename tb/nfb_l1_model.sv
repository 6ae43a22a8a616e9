// -----------------------------------------------------------------------------
// nfb_l1_model.sv  L1 behind the miss and fill ports
// -----------------------------------------------------------------------------
module nfb_l1_model
  import nfb_tb_pkg::*;
#(
  parameter logic [31:0] SEED = 32'h2545_f491
) (
  input  logic         drive_clk,
  input  logic         sample_clk,
  input  logic         rst_n,
  input  logic         l1_miss_valid,
  output logic         l1_miss_ready,
  input  logic [25:0]  l1_miss_node,
  output logic         l1_fill_valid,
  input  logic         l1_fill_ready,
  output logic         l1_fill_last,
  output logic [25:0]  l1_fill_node,
  output logic [255:0] l1_fill_data,
  input  logic [2:0]   epoch,
  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  int           ready_period,
  input  int           idle_percent,
  input  logic         offer_in_reset,
  input  int           stray_count,
  input  logic [25:0]  stray_node,
  input  logic [2:0]   stray_epoch
);

  longint      cycle        = 0;
  logic [31:0] random_state = SEED;

  // Reads in flight, ordered by arrival
  logic [25:0] pending_node [$];
  longint      pending_due  [$];

  // Beat on the port
  bit          beat_valid   = 0;
  bit          beat_second  = 0;
  bit          beat_stray   = 0;
  bit          idle_drawn   = 0;
  logic [25:0] beat_node    = '0;
  logic [2:0]  beat_epoch   = '0;
  int          errors       = 0;

  // Reads cancelled by a core reset, offered again while it lasts
  logic [25:0] cancelled_node [$];
  logic [2:0]  cancelled_epoch = '0;
  int          offer_index     = 0;
  bit          in_reset        = 0;
  int          stray_served    = 0;

  initial begin
    l1_miss_ready = 1'b0;
    l1_fill_valid = 1'b0;
    l1_fill_last  = 1'b0;
    l1_fill_node  = '0;
    l1_fill_data  = '0;
  end

  function automatic int draw_latency();
    logic [31:0] value;
    if (latency_max <= latency_min) begin
      return latency_min;
    end
    value = next_random(random_state);
    return latency_min + int'(value % (latency_max - latency_min + 1));
  endfunction

  // A miss is outstanding until beat 1 of its fill is transferred
  function automatic bit outstanding(input logic [25:0] node);
    foreach (pending_node[i]) begin
      if (pending_node[i] == node) begin
        return 1;
      end
    end
    return beat_valid && !beat_stray && beat_node == node;
  endfunction

  // ---------------------------------------------------------------------------
  // Port sampling
  // ---------------------------------------------------------------------------
  always @(posedge sample_clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        cancelled_node.delete();
        if (beat_valid) begin
          cancelled_node.push_back(beat_node);
        end
        foreach (pending_node[i]) begin
          cancelled_node.push_back(pending_node[i]);
        end
        cancelled_epoch = epoch;
        pending_node.delete();
        pending_due.delete();
        beat_valid = 0;
        beat_second = 0;
      end
      in_reset = 1;
    end else begin
      if (in_reset) begin
        cancelled_node.delete();
        beat_valid = 0;
        beat_second = 0;
      end
      in_reset = 0;

      if (l1_miss_valid && l1_miss_ready) begin
        if (outstanding(l1_miss_node)) begin
          errors++;
          $display("ERROR cycle %0d: L1 took a second miss for node %h before beat 1 of the first one's fill", cycle,
                   l1_miss_node);
        end
        pending_node.push_back(l1_miss_node);
        pending_due.push_back(cycle + 1 + draw_latency());
      end

      if (beat_valid && l1_fill_valid && l1_fill_ready) begin
        if (beat_second) begin
          beat_valid = 0;
          beat_second = 0;
        end else begin
          beat_second = 1;
        end
      end
    end
    cycle++;
  end

  // ---------------------------------------------------------------------------
  // Port driving
  // ---------------------------------------------------------------------------
  always @(posedge drive_clk) begin
    logic [31:0] value;
    int          earliest;

    value = next_random(random_state);
    if (ready_period > 0) begin
      l1_miss_ready = cycle % ready_period == 0;
    end else begin
      l1_miss_ready = ready_percent >= 100 || (ready_percent > 0 && int'(value % 100) < ready_percent);
    end

    if (!rst_n) begin
      // An L1 that keeps offering its held beats shows that l1_fill_ready holds them off
      if (offer_in_reset) begin
        logic [25:0] node;
        node = cancelled_node.size() > 0 ? cancelled_node[(offer_index / 2) % cancelled_node.size()]
                                         : make_node(18'h3ffff, 63, 3);
        l1_fill_valid = 1'b1;
        l1_fill_last  = offer_index[0];
        l1_fill_node  = node;
        l1_fill_data  = node_beat(node, cancelled_epoch, offer_index[0]);
        offer_index++;
      end else begin
        l1_fill_valid = 1'b0;
        l1_fill_last  = 1'b0;
      end
    end else begin
      if (!beat_valid) begin
        if (stray_served != stray_count) begin
          stray_served = stray_count;
          beat_valid   = 1;
          beat_second  = 0;
          beat_stray   = 1;
          beat_node    = stray_node;
          beat_epoch   = stray_epoch;
        end else begin
          earliest = -1;
          foreach (pending_due[i]) begin
            if (pending_due[i] <= cycle && (earliest < 0 || pending_due[i] < pending_due[earliest])) begin
              earliest = i;
            end
          end
          // One idle cycle before a fill, drawn once for each fill
          if (earliest >= 0 && idle_percent > 0 && !idle_drawn) begin
            idle_drawn = 1;
            if (int'(next_random(random_state) % 100) < idle_percent) begin
              earliest = -1;
            end
          end
          if (earliest >= 0) begin
            idle_drawn  = 0;
            beat_valid  = 1;
            beat_second = 0;
            beat_stray  = 0;
            beat_node   = pending_node[earliest];
            beat_epoch  = epoch;
            pending_node.delete(earliest);
            pending_due.delete(earliest);
          end
        end
      end
      l1_fill_valid = beat_valid;
      l1_fill_last  = beat_valid && beat_second;
      l1_fill_node  = beat_valid ? beat_node : '0;
      l1_fill_data  = beat_valid ? node_beat(beat_node, beat_epoch, beat_second) : '0;
    end
  end

endmodule

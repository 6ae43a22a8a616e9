// -----------------------------------------------------------------------------
// nfb_lane_head.sv  Lane queue occupancy and head bank at the steering
// -----------------------------------------------------------------------------
module nfb_lane_head
  import nfb_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // from the lane's pin register
  input  logic                                   input_valid,
  input  logic [BANK_BITS-1:0]                   input_bank,

  // to the queue's slots
  output logic                                   popped,

  // queue head
  output logic                                   head_valid,
  output logic [BANK_BITS-1:0]                   head_bank,
  input  logic                                   head_pop
);

  localparam int COUNT_BITS = $clog2(LANE_QUEUE_ENTRIES + 1);

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;
  logic [BANK_BITS-1:0]  slot_bank [LANE_QUEUE_ENTRIES];
  logic [BANK_BITS-1:0]  shifted_bank [LANE_QUEUE_ENTRIES];
  logic                  stay_valid;
  logic                  move_valid;
  logic [BANK_BITS-1:0]  stay_bank;
  logic [BANK_BITS-1:0]  move_bank;

  // ---------------------------------------------------------------------------
  // Registered pop
  // ---------------------------------------------------------------------------
  // The pop loop runs from these registers through the credit arbitration and
  // back, so the occupancy and the bank of every slot are kept here, beside
  // the arbitration. The queue far along the spine follows `popped` a cycle
  // later than the arbitration decides.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped <= 1'b0;
    end else begin
      popped <= head_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Occupancy and slot banks
  // ---------------------------------------------------------------------------
  assign kept = count - COUNT_BITS'(popped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + COUNT_BITS'(input_valid);
    end
  end

  for (genvar s = 0; s < LANE_QUEUE_ENTRIES; s++) begin : g_slot
    if (s + 1 < LANE_QUEUE_ENTRIES) begin : g_next
      assign shifted_bank[s] = popped ? slot_bank[s+1] : slot_bank[s];
    end else begin : g_last
      assign shifted_bank[s] = slot_bank[s];
    end

    always_ff @(posedge clk) begin
      if (input_valid && (kept == COUNT_BITS'(s))) begin
        slot_bank[s] <= input_bank;
      end else begin
        slot_bank[s] <= shifted_bank[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head registers
  // ---------------------------------------------------------------------------
  // The head of the next cycle is formed for both outcomes of the pop, and
  // the pop, the last signal of the loop, selects. The steering thus reads
  // its requests straight from flops.
  assign stay_valid = (kept != '0) || input_valid;
  assign move_valid = (kept > COUNT_BITS'(1)) || input_valid;
  assign stay_bank  = (input_valid && (kept == '0)) ? input_bank : shifted_bank[0];
  assign move_bank  = (input_valid && (kept == COUNT_BITS'(1))) ? input_bank : shifted_bank[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_pop ? move_valid : stay_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_bank <= head_pop ? move_bank : stay_bank;
  end

endmodule

// -----------------------------------------------------------------------------
// nfb_lane_queue.sv  Lane request queue slots
// -----------------------------------------------------------------------------
module nfb_lane_queue
  import nfb_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,

  // from and to the lane's pin register
  input  logic     input_valid,
  input  node_t    input_node,
  input  req_tag_t input_tag,
  output logic     pop_return,

  // registered pop from the lane head
  input  logic     popped,

  // queue head
  output node_t    head_node,
  output req_tag_t head_tag,
  output node_t    first_node,
  output req_tag_t first_tag
);

  logic [LANE_QUEUE_ENTRIES-1:0] write_slot;
  logic [LANE_QUEUE_ENTRIES-1:0] read_slot;
  node_t                         slot_node [LANE_QUEUE_ENTRIES];
  req_tag_t                      slot_tag [LANE_QUEUE_ENTRIES];
  node_t                         second_node;
  req_tag_t                      second_tag;

  function automatic logic [LANE_QUEUE_ENTRIES-1:0] rotate(input logic [LANE_QUEUE_ENTRIES-1:0] slot);
    rotate = {slot[LANE_QUEUE_ENTRIES-2:0], slot[LANE_QUEUE_ENTRIES-1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Pop return
  // ---------------------------------------------------------------------------
  // The credit arbitration pops late in the cycle, and the lane head registers
  // the pop. In the next cycle the entry behind the popped one is presented,
  // and the pop returns to the lane's pins from a register of this queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_return <= 1'b0;
    end else begin
      pop_return <= popped;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  // The slots form a ring with one-hot read and write pointers. An arriving
  // request is written where the write pointer stands, and nothing moves on a
  // pop, so the slots' registers take only the lane's own input and stay off
  // the pop that the steering registers far along the spine.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= LANE_QUEUE_ENTRIES'(1);
    end else if (input_valid) begin
      write_slot <= rotate(write_slot);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= LANE_QUEUE_ENTRIES'(1);
    end else if (popped) begin
      read_slot <= rotate(read_slot);
    end
  end

  for (genvar s = 0; s < LANE_QUEUE_ENTRIES; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (input_valid && write_slot[s]) begin
        slot_node[s] <= input_node;
        slot_tag[s]  <= input_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  // The read pointer moves a cycle after the pop, so the head is the slot
  // behind it in the cycle after a pop. The first slot alone is the head of a
  // lane that was not popped in the last cycle, such as a stalled head that
  // is pushed to the pool.
  always_comb begin
    first_node  = '0;
    first_tag   = '0;
    second_node = '0;
    second_tag  = '0;
    for (int s = 0; s < LANE_QUEUE_ENTRIES; s++) begin
      if (read_slot[s]) begin
        first_node  = first_node | slot_node[s];
        first_tag   = first_tag | slot_tag[s];
        second_node = second_node | slot_node[(s + 1) % LANE_QUEUE_ENTRIES];
        second_tag  = second_tag | slot_tag[(s + 1) % LANE_QUEUE_ENTRIES];
      end
    end
  end

  assign head_node = popped ? second_node : first_node;
  assign head_tag  = popped ? second_tag : first_tag;

endmodule

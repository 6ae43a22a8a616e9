// -----------------------------------------------------------------------------
// nfb_miss_port.sv  Miss send queues and L1 miss port
// -----------------------------------------------------------------------------
module nfb_miss_port
  import nfb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,

  // misses held by the banks
  input  logic [BANKS-1:0]                 bank_miss_valid,
  input  logic [BANKS*BANK_NODE_BITS-1:0]  bank_miss_node,
  output logic [BANKS-1:0]                 miss_accept,

  // L1 miss port
  output logic                             l1_miss_valid,
  input  logic                             l1_miss_ready,
  output node_t                            l1_miss_node
);

  localparam int QUEUE_BITS = $clog2(MISS_ENTRIES);

  logic [BANKS-1:0]     miss_valid;
  bank_node_t           miss_node [BANKS];
  bank_node_t           entry_node [BANKS][MISS_ENTRIES];
  logic [QUEUE_BITS:0]  write_pointer [BANKS];
  logic [QUEUE_BITS:0]  read_pointer [BANKS];
  logic [BANKS-1:0]     bank_pending;
  logic [BANKS-1:0]     bank_pick;
  logic [BANK_BITS-1:0] send_bank;
  bank_node_t           send_node [BANKS];
  logic                 send;
  logic                 transfer;
  logic [BANK_BITS-1:0] transfer_bank;

  // ---------------------------------------------------------------------------
  // Bank inputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= '0;
    end else begin
      miss_valid <= bank_miss_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_ff @(posedge clk) begin
      miss_node[b] <= bank_miss_node[b*BANK_NODE_BITS +: BANK_NODE_BITS];
    end

    // Send queue of the bank, in its allocation order. It never overflows,
    // because it holds only misses that the bank still counts as unsent,
    // at most eight.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[b] <= '0;
        read_pointer[b]  <= '0;
      end else begin
        if (miss_valid[b]) begin
          write_pointer[b] <= write_pointer[b] + 1'b1;
        end
        if (send && bank_pick[b]) begin
          read_pointer[b] <= read_pointer[b] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (miss_valid[b]) begin
        entry_node[b][write_pointer[b][QUEUE_BITS-1:0]] <= miss_node[b];
      end
    end

    assign bank_pending[b] = write_pointer[b] != read_pointer[b];
    assign send_node[b]    = entry_node[b][read_pointer[b][QUEUE_BITS-1:0]];
  end

  // ---------------------------------------------------------------------------
  // Miss arbiter and L1 port register
  // ---------------------------------------------------------------------------
  assign send = (|bank_pending) && (!l1_miss_valid || l1_miss_ready);

  nfb_round_robin #(
    .REQUESTERS (BANKS)
  ) u_bank_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (bank_pending),
    .advance (send),
    .grant   (bank_pick)
  );

  always_comb begin
    send_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_pick[b]) begin
        send_bank = BANK_BITS'(b);
      end
    end
  end

  // The valid flop is reset straight from the synchronizer, so the port drops
  // its request at the first edge of a core reset.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      l1_miss_valid <= 1'b0;
    end else if (send) begin
      l1_miss_valid <= 1'b1;
    end else if (l1_miss_ready) begin
      l1_miss_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      l1_miss_node <= {send_node[send_bank], send_bank};
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer notice to the bank
  // ---------------------------------------------------------------------------
  // The transfer is registered before it goes to the bank. That keeps
  // l1_miss_ready on one flop, and the bank then marks a miss sent only after
  // every fill transferred before the miss has passed its match, in either
  // slot phase.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer    <= 1'b0;
      miss_accept <= '0;
    end else begin
      transfer <= l1_miss_valid && l1_miss_ready;
      for (int b = 0; b < BANKS; b++) begin
        miss_accept[b] <= transfer && (transfer_bank == BANK_BITS'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    transfer_bank <= l1_miss_node[BANK_BITS-1:0];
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

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    queue_room: assert property (
      @(posedge clk) disable iff (!rst_n || !checks_on)
      miss_valid[b] |-> (write_pointer[b] - read_pointer[b]) < (QUEUE_BITS+1)'(MISS_ENTRIES)
    );
  end

`endif

endmodule

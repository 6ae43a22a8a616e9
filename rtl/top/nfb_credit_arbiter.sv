// -----------------------------------------------------------------------------
// nfb_credit_arbiter.sv  Round-robin share of one bank's credits
// -----------------------------------------------------------------------------
module nfb_credit_arbiter #(
  parameter int REQUESTERS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [REQUESTERS-1:0] request,
  input  logic [REQUESTERS:0]   credit_above,
  output logic [REQUESTERS-1:0] request_above,
  output logic [REQUESTERS-1:0] grant
);

  localparam int TREE = 2 ** $clog2(REQUESTERS);

  logic [REQUESTERS-1:0] priority_mask;
  logic [REQUESTERS-1:0] ahead [REQUESTERS];
  logic [REQUESTERS:0]   credit_equal;
  logic [REQUESTERS-1:0] next_mask;
  logic [REQUESTERS-1:0] at_least [REQUESTERS];
  logic [REQUESTERS-1:0] count_equal [REQUESTERS];
  logic [REQUESTERS-1:0] first_loser;
  logic [REQUESTERS-1:0] wrapped;
  logic [REQUESTERS-1:0] last_pick;
  logic [REQUESTERS-1:0] last_request;
  logic [REQUESTERS-1:0] after_loser;
  logic [REQUESTERS-1:0] after_last;

  // Count of set bits in unary form, bit k set for a count above k. Halves are
  // merged pairwise, which is shallower than a binary adder chain.
  function automatic logic [REQUESTERS-1:0] unary_count(input logic [REQUESTERS-1:0] bits);
    logic [TREE-1:0] count [TREE];
    logic [TREE-1:0] merged;
    for (int u = 0; u < TREE; u++) begin
      count[u] = (u < REQUESTERS) ? TREE'(bits[u]) : '0;
    end
    for (int width = 1; width < TREE; width = width * 2) begin
      for (int u = 0; u < TREE; u = u + 2 * width) begin
        merged = count[u] | count[u + width];
        for (int i = 0; i < width; i++) begin
          for (int j = 0; j < width; j++) begin
            merged[i + j + 1] = merged[i + j + 1] | (count[u][i] & count[u + width][j]);
          end
        end
        count[u] = merged;
      end
    end
    unary_count = count[0][REQUESTERS-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // Requesters ahead of each one
  // ---------------------------------------------------------------------------
  // Requesters at or above the pointer come first, then those below it. Each
  // requester counts the requests ahead of it in that order and wins while the
  // count is below the free credits, which keeps the barrel shifts of a
  // rotated arbiter off the path.
  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      for (int j = 0; j < REQUESTERS; j++) begin
        if (j == i) begin
          ahead[i][j] = 1'b0;
        end else if (priority_mask[i]) begin
          ahead[i][j] = priority_mask[j] && (j < i);
        end else begin
          ahead[i][j] = priority_mask[j] || (j < i);
        end
      end
    end
  end

  // credit_above[k] is high while more than k credits are free
  always_comb begin
    for (int k = 0; k <= REQUESTERS; k++) begin
      if (k == 0) begin
        credit_equal[k] = !credit_above[k];
      end else begin
        credit_equal[k] = credit_above[k-1] && !credit_above[k];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Winners
  // ---------------------------------------------------------------------------
  // request_above[k] is high while more than k requests are made
  assign request_above = unary_count(request);

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      at_least[i] = unary_count(request & ahead[i]);
      for (int k = 0; k < REQUESTERS; k++) begin
        if (k == 0) begin
          count_equal[i][k] = !at_least[i][k];
        end else begin
          count_equal[i][k] = at_least[i][k-1] && !at_least[i][k];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      grant[i]       = request[i] && credit_above[0];
      first_loser[i] = 1'b0;
      for (int k = 1; k < REQUESTERS; k++) begin
        grant[i] = grant[i] && (!at_least[i][k-1] || credit_above[k]);
      end
      for (int k = 0; k < REQUESTERS; k++) begin
        first_loser[i] = first_loser[i] || (request[i] && count_equal[i][k] && credit_equal[k]);
      end
    end
  end

  // The pointer moves to the first requester that lost, or past the last
  // requester when all won, and stays when nothing was granted. Both targets
  // lie past the last winner.
  assign wrapped   = request & ~priority_mask;
  assign last_pick = (|wrapped) ? wrapped : (request & priority_mask);

  always_comb begin
    last_request = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (last_pick[i]) begin
        last_request = REQUESTERS'(1) << i;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      after_loser[i] = 1'b0;
      after_last[i]  = 1'b0;
      for (int j = 0; j <= i; j++) begin
        after_loser[i] = after_loser[i] || first_loser[j];
      end
      for (int j = 0; j < i; j++) begin
        after_last[i] = after_last[i] || last_request[j];
      end
    end
  end

  assign next_mask = (|first_loser) ? after_loser : after_last;

  // ---------------------------------------------------------------------------
  // Pointer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (credit_above[0] && (|request)) begin
      priority_mask <= next_mask;
    end
  end

endmodule

// -----------------------------------------------------------------------------
// nfb_age_arbiter.sv  Allocation-order matrix and oldest-first grants
// -----------------------------------------------------------------------------
module nfb_age_arbiter
  import nfb_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic                          clk,
  input  logic [ENTRIES-1:0]            claimed,
  input  logic [ENTRIES-1:0]            issue_request,
  input  logic [ENTRIES-1:0]            defer_request,
  input  logic [LANES-1:0][ENTRIES-1:0] denied_request,
  output logic [ENTRIES-1:0]            issue_grant,
  output logic [ENTRIES-1:0]            defer_grant,
  output logic [LANES-1:0][ENTRIES-1:0] denied_oldest
);

  // ---------------------------------------------------------------------------
  // Order matrix
  // ---------------------------------------------------------------------------
  // One flop per pair holds whether the lower entry was allocated first.
  // Entries offered to arrivals in the same cycle are ordered by index. An
  // offered entry that stays free keeps a stale order, which no request reads.
  logic [ENTRIES-1:0][ENTRIES-1:0] precedes;

  for (genvar row = 0; row < ENTRIES; row++) begin : g_row
    assign precedes[row][row] = 1'b1;
    for (genvar column = row + 1; column < ENTRIES; column++) begin : g_pair
      logic row_first;

      always_ff @(posedge clk) begin
        if (claimed[row] || claimed[column]) begin
          row_first <= claimed[column];
        end
      end

      assign precedes[row][column] = row_first;
      assign precedes[column][row] = !row_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      issue_grant[e] = issue_request[e] && (&(precedes[e] | ~issue_request));
      defer_grant[e] = defer_request[e] && (&(precedes[e] | ~defer_request));
      for (int lane = 0; lane < LANES; lane++) begin
        denied_oldest[lane][e] = denied_request[lane][e] && (&(precedes[e] | ~denied_request[lane]));
      end
    end
  end

endmodule

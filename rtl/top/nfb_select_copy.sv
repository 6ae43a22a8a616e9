// -----------------------------------------------------------------------------
// nfb_select_copy.sv  Select register copy for one data slice
// -----------------------------------------------------------------------------
module nfb_select_copy #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] select
);

  // Synthesis keeps these flops apart from their equal copies in the other
  // slices (kept_register_modules), so each drives the multiplexers of its
  // own slice only. A copy is read only behind its unit's own registered
  // select, so it needs no reset.
  (* keep *) logic [WIDTH-1:0] copy;

  always_ff @(posedge clk) begin
    if (load) begin
      copy <= value;
    end
  end

  assign select = copy;

endmodule

// -----------------------------------------------------------------------------
// nfb_lane_output.sv  Lane beat multiplexer and output registers
// -----------------------------------------------------------------------------
module nfb_lane_output
  import nfb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        slot_phase,
  input  logic [BANKS-1:0]            grant,

  // beat buses of the four banks, this lane's slices
  input  logic [BANKS-1:0]            beat_valid,
  input  logic [BANKS-1:0]            beat_last,
  input  logic [BANKS-1:0]            beat_mask,
  input  logic [BANKS*REQ_TAG_BITS-1:0] beat_tag,
  input  logic [BANKS*BEAT_BITS-1:0]  beat_data,

  // lane port
  output logic                        lane_beat_valid,
  output logic                        lane_beat_last,
  output req_tag_t                    lane_beat_tag,
  output beat_t                       lane_beat_data
);

  localparam int SLICE_BITS = 32;
  localparam int SLICES     = BEAT_BITS / SLICE_BITS;

  logic                 select_valid;
  logic [BANK_BITS-1:0] select_bank;
  logic [BANK_BITS-1:0] slice_bank [SLICES];
  logic [BANK_BITS-1:0] grant_bank;
  logic                 hit;

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------
  // The grant of slot S+1 is loaded at the end of S+1.c0. The bank's beats
  // for it are on its bus in S+1.c1 and S+2.c0, which this select spans.
  always_comb begin
    grant_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (grant[b]) begin
        grant_bank = BANK_BITS'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_bank  <= '0;
    end else if (!slot_phase) begin
      select_valid <= |grant;
      select_bank  <= grant_bank;
    end
  end

  // Each 32-bit slice of the data has its own copy of the select, so that no
  // one select net spans the whole beat under the lane's spine segment.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    nfb_select_copy #(
      .WIDTH  (BANK_BITS)
    ) u_select (
      .clk    (clk),
      .load   (!slot_phase),
      .value  (grant_bank),
      .select (slice_bank[s])
    );
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  assign hit = select_valid && beat_valid[select_bank] && beat_mask[select_bank];

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      lane_beat_valid <= 1'b0;
    end else begin
      lane_beat_valid <= hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_beat_last <= 1'b0;
    end else begin
      lane_beat_last <= hit && beat_last[select_bank];
    end
  end

  // Tag and data load in every slot granted to the lane, and the port
  // qualifies them by lane_beat_valid. The registered grant makes an early
  // clock-gate enable, where the hit would arrive from the far banks' buses
  // after the gate's clock.
  always_ff @(posedge clk) begin
    if (select_valid) begin
      lane_beat_tag <= beat_tag[select_bank*REQ_TAG_BITS +: REQ_TAG_BITS];
      for (int s = 0; s < SLICES; s++) begin
        lane_beat_data[s*SLICE_BITS +: SLICE_BITS] <= beat_data[slice_bank[s]*BEAT_BITS + s*SLICE_BITS +: SLICE_BITS];
      end
    end
  end

endmodule

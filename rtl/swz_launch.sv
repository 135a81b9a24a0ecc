// ============================================================================
// swz_launch.sv    Broadcast, previous and skid registers with remap
// ============================================================================

module swz_launch
  import swz_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,

  // Last swizzle stage
  input  logic                            stage_valid,
  input  logic [SLICE_W-1:0]              stage_logical_slice,
  input  logic [LANE_W-1:0]               stage_lane,
  output logic                            advance,

  // Map and grant
  input  logic [NUM_SLICES*SLICE_W-1:0]   remap,
  input  logic                            gnt_ok,

  // Presented request (B)
  output logic                            present_valid,
  output logic [NUM_SLICES-1:0]           present_slice,
  output logic [LANE_W-1:0]               present_lane,

  // Previous request (P)
  output logic [LANE_W-1:0]               previous_lane,

  output logic                            busy
);

  logic                  previous_valid;
  logic [NUM_SLICES-1:0] previous_slice;
  logic                  skid_valid;
  logic [SLICE_W-1:0]    skid_slice;
  logic [LANE_W-1:0]     skid_lane;
  logic [SLICE_W-1:0]    stage_slice;
  logic                  swap;
  logic [SLICE_W-1:0]    queued_slice;
  logic [NUM_SLICES-1:0] queued_select;
  logic [LANE_W-1:0]     queued_lane;
  logic                  present_clk;
  logic                  previous_clk;
  logic                  skid_clk;

  assign advance = !skid_valid;
  assign busy    = present_valid | previous_valid | skid_valid;

  // Remap lookup
  always_comb begin
    stage_slice = '0;
    for (int i = 0; i < NUM_SLICES; i++) begin
      stage_slice = stage_slice | (remap[i*SLICE_W +: SLICE_W] & {SLICE_W{stage_logical_slice == SLICE_W'(i)}});
    end
  end

  // Grant fan-out, kept to the swap selects and the skid gate
  assign swap = previous_valid & !gnt_ok;

  // Skid entry
  swz_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (swap & !skid_valid & stage_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_slice <= stage_slice;
    skid_lane  <= stage_lane;
  end

  assign queued_slice = skid_valid ? skid_slice : stage_slice;
  assign queued_lane  = skid_valid ? skid_lane  : stage_lane;

  // One-hot slice
  // The broadcast register holds the physical slice one-hot, so that the
  // allocator takes a slice's request bit straight from the spine and the
  // decode stays inside the tile's cycle. The remap table holds values
  // 0 to 23 only, so a valid request has exactly one bit set.
  always_comb begin
    for (int i = 0; i < NUM_SLICES; i++) begin
      queued_select[i] = queued_slice == SLICE_W'(i);
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      present_valid  <= 1'b0;
      previous_valid <= 1'b0;
      skid_valid     <= 1'b0;
    end else begin
      present_valid  <= swap | skid_valid | stage_valid;
      previous_valid <= present_valid;
      skid_valid     <= swap & (skid_valid | stage_valid);
    end
  end

  // Presented request
  swz_clock_gate u_present_gate (
    .clk       (clk),
    .enable    (previous_valid | skid_valid | stage_valid),
    .scan_en   (scan_en),
    .gated_clk (present_clk)
  );

  always_ff @(posedge present_clk) begin
    present_slice <= swap ? previous_slice : queued_select;
    present_lane  <= swap ? previous_lane  : queued_lane;
  end

  // Previous request
  swz_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (present_valid),
    .scan_en   (scan_en),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_slice <= present_slice;
    previous_lane  <= present_lane;
  end

endmodule

// ============================================================================
// swz_tile.sv    One cluster's ingress, swizzle and three slice egresses
// ============================================================================

module swz_tile
  import swz_pkg::*;
#(
  parameter int QUEUE_DEPTH = 6
) (
  // Clocks and resets
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        core_rst,
  input  logic                        cold_rst,
  input  logic                        ring_rst,
  input  logic [TILE_W-1:0]           tile_id,

  // Scan
  input  logic                        scan_en,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out,

  // Ingress
  input  logic                        ing_valid,
  output logic                        ing_ready,
  input  logic [DATA_W-1:0]           ing_data,
  input  logic [BE_W-1:0]             ing_be,
  input  logic [ADDR_W-1:0]           ing_addr,
  input  logic [TAG_W-1:0]            ing_tag,
  input  logic [OP_W-1:0]             ing_op,

  // Egress, slice 3t
  output logic                        egr0_valid,
  output logic [SADDR_W-1:0]          egr0_addr,
  output logic [DATA_W-1:0]           egr0_data,
  output logic [BE_W-1:0]             egr0_be,
  output logic [TAG_W-1:0]            egr0_tag,
  output logic [OP_W-1:0]             egr0_op,
  output logic [TILE_W-1:0]           egr0_src,

  // Egress, slice 3t+1
  output logic                        egr1_valid,
  output logic [SADDR_W-1:0]          egr1_addr,
  output logic [DATA_W-1:0]           egr1_data,
  output logic [BE_W-1:0]             egr1_be,
  output logic [TAG_W-1:0]            egr1_tag,
  output logic [OP_W-1:0]             egr1_op,
  output logic [TILE_W-1:0]           egr1_src,

  // Egress, slice 3t+2
  output logic                        egr2_valid,
  output logic [SADDR_W-1:0]          egr2_addr,
  output logic [DATA_W-1:0]           egr2_data,
  output logic [BE_W-1:0]             egr2_be,
  output logic [TAG_W-1:0]            egr2_tag,
  output logic [OP_W-1:0]             egr2_op,
  output logic [TILE_W-1:0]           egr2_src,

  // Credits
  input  logic [TILE_SLICES-1:0]      crd_return,
  output logic [TILE_SLICES-1:0]      crd_up,

  // Spine, outgoing lane
  output logic                        req_valid,
  output logic [NUM_SLICES-1:0]       req_slice,
  output logic [DATA_W-1:0]           bc_out_data,
  output logic [BE_W-1:0]             bc_out_be,
  output logic [SADDR_W-1:0]          bc_out_addr,
  output logic [TAG_W-1:0]            bc_out_tag,
  output logic [OP_W-1:0]             bc_out_op,

  // Spine, incoming lanes of the other seven tiles
  input  logic [BC_LANES*DATA_W-1:0]  bc_in_data,
  input  logic [BC_LANES*BE_W-1:0]    bc_in_be,
  input  logic [BC_LANES*SADDR_W-1:0] bc_in_addr,
  input  logic [BC_LANES*TAG_W-1:0]   bc_in_tag,
  input  logic [BC_LANES*OP_W-1:0]    bc_in_op,

  // Spine, grants
  input  logic                        gnt_ok,
  input  logic [TILE_SLICES-1:0]      gnt_sel_valid,
  input  logic [TILE_SLICES*TILE_W-1:0] gnt_sel_src,

  // Register ring
  input  logic                        ring_in_valid,
  input  logic                        ring_in_first,
  input  logic [RING_W-1:0]           ring_in_data,
  output logic                        ring_out_valid,
  output logic                        ring_out_first,
  output logic [RING_W-1:0]           ring_out_data
);

  // Reset staging
  // Egress valid takes core_rst as it arrives and the rest of the core logic
  // takes it one cycle later, so no port moves while the logic behind it is
  // in reset.
  logic rst_q;
  logic port_hold;

  always_ff @(posedge clk) begin
    rst_q <= core_rst;
  end

  assign port_hold = core_rst | rst_q;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Configuration
  logic                            map_valid;
  logic [PART_W-1:0]               partitions;
  logic [HASH_W-1:0]               hash_mask;
  logic [HASH_W-1:0]               slice_mask;
  logic [NUM_SLICES*SLICE_W-1:0]   remap;
  logic                            idle;
  logic [3:0]                      queue_level;
  logic                            access_request;
  logic                            access_write;
  logic [REG_W-1:0]                access_register;
  logic [RING_W-1:0]               access_wdata;
  logic                            access_ack;
  logic [RING_W-1:0]               access_rdata;
  logic                            access_error;

  swz_tile_config u_config (
    .clk             (clk),
    .cold_rst        (cold_rst),
    .core_hold       (port_hold),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_register (access_register),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .idle            (idle),
    .queue_level     (queue_level),
    .map_valid       (map_valid),
    .partitions      (partitions),
    .hash_mask       (hash_mask),
    .slice_mask      (slice_mask),
    .remap           (remap)
  );

  // Ring node
  swz_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .tile_id         (tile_id),
    .ring_in_valid   (ring_in_valid),
    .ring_in_first   (ring_in_first),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_first  (ring_out_first),
    .ring_out_data   (ring_out_data),
    .access_request  (access_request),
    .access_write    (access_write),
    .access_register (access_register),
    .access_wdata    (access_wdata),
    .access_ack      (access_ack),
    .access_rdata    (access_rdata),
    .access_error    (access_error)
  );

  // Ingress queue
  localparam int LEVEL_W = $clog2(QUEUE_DEPTH + 1);

  logic                  advance;
  logic                  head_valid;
  logic [REQ_W-1:0]      head_request;
  logic [LEVEL_W-1:0]    level;

  swz_ingress_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk          (clk),
    .rst          (rst_q),
    .port_hold    (port_hold),
    .scan_en      (scan_en),
    .map_valid    (map_valid),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_request  ({ing_data, ing_be, ing_addr, ing_tag, ing_op}),
    .advance      (advance),
    .head_valid   (head_valid),
    .head_request (head_request),
    .level        (level)
  );

  assign queue_level = 4'(level);

  // Swizzle stages
  logic                  stage_valid;
  logic [SLICE_W-1:0]    stage_logical_slice;
  logic [SADDR_W-1:0]    stage_saddr;
  logic [DATA_W-1:0]     stage_data;
  logic [BE_W-1:0]       stage_be;
  logic [TAG_W-1:0]      stage_tag;
  logic [OP_W-1:0]       stage_op;
  logic                  swizzle_busy;

  swz_swizzle u_swizzle (
    .clk               (clk),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .advance           (advance),
    .in_valid          (head_valid),
    .in_data           (head_request[REQ_W-1 -: DATA_W]),
    .in_be             (head_request[ADDR_W+TAG_W+OP_W +: BE_W]),
    .in_addr           (head_request[TAG_W+OP_W +: ADDR_W]),
    .in_tag            (head_request[OP_W +: TAG_W]),
    .in_op             (head_request[OP_W-1:0]),
    .partitions        (partitions),
    .hash_mask         (hash_mask),
    .slice_mask        (slice_mask),
    .out_valid         (stage_valid),
    .out_logical_slice (stage_logical_slice),
    .out_saddr         (stage_saddr),
    .out_data          (stage_data),
    .out_be            (stage_be),
    .out_tag           (stage_tag),
    .out_op            (stage_op),
    .busy              (swizzle_busy)
  );

  // Launch stage
  logic [LANE_W-1:0]     present_lane;
  logic [LANE_W-1:0]     previous_lane;
  logic                  launch_busy;

  swz_launch u_launch (
    .clk                 (clk),
    .rst                 (rst_q),
    .scan_en             (scan_en),
    .stage_valid         (stage_valid),
    .stage_logical_slice (stage_logical_slice),
    .stage_lane          ({stage_data, stage_be, stage_saddr, stage_tag, stage_op}),
    .advance             (advance),
    .remap               (remap),
    .gnt_ok              (gnt_ok),
    .present_valid       (req_valid),
    .present_slice       (req_slice),
    .present_lane        (present_lane),
    .previous_lane       (previous_lane),
    .busy                (launch_busy)
  );

  assign {bc_out_data, bc_out_be, bc_out_addr, bc_out_tag, bc_out_op} = present_lane;

  // Spine lanes
  logic [BC_LANES*LANE_W-1:0] lanes;

  for (genvar j = 0; j < BC_LANES; j++) begin : g_lane
    assign lanes[j*LANE_W +: LANE_W] = {bc_in_data[j*DATA_W +: DATA_W],
                                        bc_in_be[j*BE_W +: BE_W],
                                        bc_in_addr[j*SADDR_W +: SADDR_W],
                                        bc_in_tag[j*TAG_W +: TAG_W],
                                        bc_in_op[j*OP_W +: OP_W]};
  end

  // Crossbar
  logic [TILE_SLICES-1:0]  egress_valid;
  logic [LANE_W-1:0]       egress_lane [TILE_SLICES];
  logic [TILE_W-1:0]       egress_source [TILE_SLICES];

  for (genvar i = 0; i < TILE_SLICES; i++) begin : g_crossbar
    swz_crossbar u_crossbar (
      .clk           (clk),
      .egress_rst    (core_rst),
      .scan_en       (scan_en),
      .tile_id       (tile_id),
      .select_valid  (gnt_sel_valid[i]),
      .select_source (gnt_sel_src[i*TILE_W +: TILE_W]),
      .lanes         (lanes),
      .own_lane      (previous_lane),
      .egress_valid  (egress_valid[i]),
      .egress_lane   (egress_lane[i]),
      .egress_source (egress_source[i])
    );
  end

  assign egr0_valid = egress_valid[0];
  assign egr1_valid = egress_valid[1];
  assign egr2_valid = egress_valid[2];

  assign {egr0_data, egr0_be, egr0_addr, egr0_tag, egr0_op} = egress_lane[0];
  assign {egr1_data, egr1_be, egr1_addr, egr1_tag, egr1_op} = egress_lane[1];
  assign {egr2_data, egr2_be, egr2_addr, egr2_tag, egr2_op} = egress_lane[2];

  assign egr0_src = egress_source[0];
  assign egr1_src = egress_source[1];
  assign egr2_src = egress_source[2];

  // Idle status
  assign idle = !head_valid & !swizzle_busy & !launch_busy & !(|egress_valid);

  // Credit return
  always_ff @(posedge clk) begin
    if (cold_rst) begin
      crd_up <= '0;
    end else begin
      crd_up <= crd_return;
    end
  end

endmodule

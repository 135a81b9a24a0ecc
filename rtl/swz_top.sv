// ============================================================================
// swz_top.sv    Crossbar top with spine, allocator and ring master
// ============================================================================

module swz_top
  import swz_pkg::*;
(
  // Clocks and resets
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,

  // Scan
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,
  // Ingress, cluster 0
  input  logic                        ing0_valid,
  output logic                        ing0_ready,
  input  logic [DATA_W-1:0]           ing0_data,
  input  logic [BE_W-1:0]             ing0_be,
  input  logic [ADDR_W-1:0]           ing0_addr,
  input  logic [TAG_W-1:0]            ing0_tag,
  input  logic [OP_W-1:0]             ing0_op,
  // Ingress, cluster 1
  input  logic                        ing1_valid,
  output logic                        ing1_ready,
  input  logic [DATA_W-1:0]           ing1_data,
  input  logic [BE_W-1:0]             ing1_be,
  input  logic [ADDR_W-1:0]           ing1_addr,
  input  logic [TAG_W-1:0]            ing1_tag,
  input  logic [OP_W-1:0]             ing1_op,
  // Ingress, cluster 2
  input  logic                        ing2_valid,
  output logic                        ing2_ready,
  input  logic [DATA_W-1:0]           ing2_data,
  input  logic [BE_W-1:0]             ing2_be,
  input  logic [ADDR_W-1:0]           ing2_addr,
  input  logic [TAG_W-1:0]            ing2_tag,
  input  logic [OP_W-1:0]             ing2_op,
  // Ingress, cluster 3
  input  logic                        ing3_valid,
  output logic                        ing3_ready,
  input  logic [DATA_W-1:0]           ing3_data,
  input  logic [BE_W-1:0]             ing3_be,
  input  logic [ADDR_W-1:0]           ing3_addr,
  input  logic [TAG_W-1:0]            ing3_tag,
  input  logic [OP_W-1:0]             ing3_op,
  // Ingress, cluster 4
  input  logic                        ing4_valid,
  output logic                        ing4_ready,
  input  logic [DATA_W-1:0]           ing4_data,
  input  logic [BE_W-1:0]             ing4_be,
  input  logic [ADDR_W-1:0]           ing4_addr,
  input  logic [TAG_W-1:0]            ing4_tag,
  input  logic [OP_W-1:0]             ing4_op,
  // Ingress, cluster 5
  input  logic                        ing5_valid,
  output logic                        ing5_ready,
  input  logic [DATA_W-1:0]           ing5_data,
  input  logic [BE_W-1:0]             ing5_be,
  input  logic [ADDR_W-1:0]           ing5_addr,
  input  logic [TAG_W-1:0]            ing5_tag,
  input  logic [OP_W-1:0]             ing5_op,
  // Ingress, cluster 6
  input  logic                        ing6_valid,
  output logic                        ing6_ready,
  input  logic [DATA_W-1:0]           ing6_data,
  input  logic [BE_W-1:0]             ing6_be,
  input  logic [ADDR_W-1:0]           ing6_addr,
  input  logic [TAG_W-1:0]            ing6_tag,
  input  logic [OP_W-1:0]             ing6_op,
  // Ingress, cluster 7
  input  logic                        ing7_valid,
  output logic                        ing7_ready,
  input  logic [DATA_W-1:0]           ing7_data,
  input  logic [BE_W-1:0]             ing7_be,
  input  logic [ADDR_W-1:0]           ing7_addr,
  input  logic [TAG_W-1:0]            ing7_tag,
  input  logic [OP_W-1:0]             ing7_op,
  // Egress, slice 0
  output logic                        egr0_valid,
  output logic [SADDR_W-1:0]          egr0_addr,
  output logic [DATA_W-1:0]           egr0_data,
  output logic [BE_W-1:0]             egr0_be,
  output logic [TAG_W-1:0]            egr0_tag,
  output logic [OP_W-1:0]             egr0_op,
  output logic [TILE_W-1:0]           egr0_src,
  // Egress, slice 1
  output logic                        egr1_valid,
  output logic [SADDR_W-1:0]          egr1_addr,
  output logic [DATA_W-1:0]           egr1_data,
  output logic [BE_W-1:0]             egr1_be,
  output logic [TAG_W-1:0]            egr1_tag,
  output logic [OP_W-1:0]             egr1_op,
  output logic [TILE_W-1:0]           egr1_src,
  // Egress, slice 2
  output logic                        egr2_valid,
  output logic [SADDR_W-1:0]          egr2_addr,
  output logic [DATA_W-1:0]           egr2_data,
  output logic [BE_W-1:0]             egr2_be,
  output logic [TAG_W-1:0]            egr2_tag,
  output logic [OP_W-1:0]             egr2_op,
  output logic [TILE_W-1:0]           egr2_src,
  // Egress, slice 3
  output logic                        egr3_valid,
  output logic [SADDR_W-1:0]          egr3_addr,
  output logic [DATA_W-1:0]           egr3_data,
  output logic [BE_W-1:0]             egr3_be,
  output logic [TAG_W-1:0]            egr3_tag,
  output logic [OP_W-1:0]             egr3_op,
  output logic [TILE_W-1:0]           egr3_src,
  // Egress, slice 4
  output logic                        egr4_valid,
  output logic [SADDR_W-1:0]          egr4_addr,
  output logic [DATA_W-1:0]           egr4_data,
  output logic [BE_W-1:0]             egr4_be,
  output logic [TAG_W-1:0]            egr4_tag,
  output logic [OP_W-1:0]             egr4_op,
  output logic [TILE_W-1:0]           egr4_src,
  // Egress, slice 5
  output logic                        egr5_valid,
  output logic [SADDR_W-1:0]          egr5_addr,
  output logic [DATA_W-1:0]           egr5_data,
  output logic [BE_W-1:0]             egr5_be,
  output logic [TAG_W-1:0]            egr5_tag,
  output logic [OP_W-1:0]             egr5_op,
  output logic [TILE_W-1:0]           egr5_src,
  // Egress, slice 6
  output logic                        egr6_valid,
  output logic [SADDR_W-1:0]          egr6_addr,
  output logic [DATA_W-1:0]           egr6_data,
  output logic [BE_W-1:0]             egr6_be,
  output logic [TAG_W-1:0]            egr6_tag,
  output logic [OP_W-1:0]             egr6_op,
  output logic [TILE_W-1:0]           egr6_src,
  // Egress, slice 7
  output logic                        egr7_valid,
  output logic [SADDR_W-1:0]          egr7_addr,
  output logic [DATA_W-1:0]           egr7_data,
  output logic [BE_W-1:0]             egr7_be,
  output logic [TAG_W-1:0]            egr7_tag,
  output logic [OP_W-1:0]             egr7_op,
  output logic [TILE_W-1:0]           egr7_src,
  // Egress, slice 8
  output logic                        egr8_valid,
  output logic [SADDR_W-1:0]          egr8_addr,
  output logic [DATA_W-1:0]           egr8_data,
  output logic [BE_W-1:0]             egr8_be,
  output logic [TAG_W-1:0]            egr8_tag,
  output logic [OP_W-1:0]             egr8_op,
  output logic [TILE_W-1:0]           egr8_src,
  // Egress, slice 9
  output logic                        egr9_valid,
  output logic [SADDR_W-1:0]          egr9_addr,
  output logic [DATA_W-1:0]           egr9_data,
  output logic [BE_W-1:0]             egr9_be,
  output logic [TAG_W-1:0]            egr9_tag,
  output logic [OP_W-1:0]             egr9_op,
  output logic [TILE_W-1:0]           egr9_src,
  // Egress, slice 10
  output logic                        egr10_valid,
  output logic [SADDR_W-1:0]          egr10_addr,
  output logic [DATA_W-1:0]           egr10_data,
  output logic [BE_W-1:0]             egr10_be,
  output logic [TAG_W-1:0]            egr10_tag,
  output logic [OP_W-1:0]             egr10_op,
  output logic [TILE_W-1:0]           egr10_src,
  // Egress, slice 11
  output logic                        egr11_valid,
  output logic [SADDR_W-1:0]          egr11_addr,
  output logic [DATA_W-1:0]           egr11_data,
  output logic [BE_W-1:0]             egr11_be,
  output logic [TAG_W-1:0]            egr11_tag,
  output logic [OP_W-1:0]             egr11_op,
  output logic [TILE_W-1:0]           egr11_src,
  // Egress, slice 12
  output logic                        egr12_valid,
  output logic [SADDR_W-1:0]          egr12_addr,
  output logic [DATA_W-1:0]           egr12_data,
  output logic [BE_W-1:0]             egr12_be,
  output logic [TAG_W-1:0]            egr12_tag,
  output logic [OP_W-1:0]             egr12_op,
  output logic [TILE_W-1:0]           egr12_src,
  // Egress, slice 13
  output logic                        egr13_valid,
  output logic [SADDR_W-1:0]          egr13_addr,
  output logic [DATA_W-1:0]           egr13_data,
  output logic [BE_W-1:0]             egr13_be,
  output logic [TAG_W-1:0]            egr13_tag,
  output logic [OP_W-1:0]             egr13_op,
  output logic [TILE_W-1:0]           egr13_src,
  // Egress, slice 14
  output logic                        egr14_valid,
  output logic [SADDR_W-1:0]          egr14_addr,
  output logic [DATA_W-1:0]           egr14_data,
  output logic [BE_W-1:0]             egr14_be,
  output logic [TAG_W-1:0]            egr14_tag,
  output logic [OP_W-1:0]             egr14_op,
  output logic [TILE_W-1:0]           egr14_src,
  // Egress, slice 15
  output logic                        egr15_valid,
  output logic [SADDR_W-1:0]          egr15_addr,
  output logic [DATA_W-1:0]           egr15_data,
  output logic [BE_W-1:0]             egr15_be,
  output logic [TAG_W-1:0]            egr15_tag,
  output logic [OP_W-1:0]             egr15_op,
  output logic [TILE_W-1:0]           egr15_src,
  // Egress, slice 16
  output logic                        egr16_valid,
  output logic [SADDR_W-1:0]          egr16_addr,
  output logic [DATA_W-1:0]           egr16_data,
  output logic [BE_W-1:0]             egr16_be,
  output logic [TAG_W-1:0]            egr16_tag,
  output logic [OP_W-1:0]             egr16_op,
  output logic [TILE_W-1:0]           egr16_src,
  // Egress, slice 17
  output logic                        egr17_valid,
  output logic [SADDR_W-1:0]          egr17_addr,
  output logic [DATA_W-1:0]           egr17_data,
  output logic [BE_W-1:0]             egr17_be,
  output logic [TAG_W-1:0]            egr17_tag,
  output logic [OP_W-1:0]             egr17_op,
  output logic [TILE_W-1:0]           egr17_src,
  // Egress, slice 18
  output logic                        egr18_valid,
  output logic [SADDR_W-1:0]          egr18_addr,
  output logic [DATA_W-1:0]           egr18_data,
  output logic [BE_W-1:0]             egr18_be,
  output logic [TAG_W-1:0]            egr18_tag,
  output logic [OP_W-1:0]             egr18_op,
  output logic [TILE_W-1:0]           egr18_src,
  // Egress, slice 19
  output logic                        egr19_valid,
  output logic [SADDR_W-1:0]          egr19_addr,
  output logic [DATA_W-1:0]           egr19_data,
  output logic [BE_W-1:0]             egr19_be,
  output logic [TAG_W-1:0]            egr19_tag,
  output logic [OP_W-1:0]             egr19_op,
  output logic [TILE_W-1:0]           egr19_src,
  // Egress, slice 20
  output logic                        egr20_valid,
  output logic [SADDR_W-1:0]          egr20_addr,
  output logic [DATA_W-1:0]           egr20_data,
  output logic [BE_W-1:0]             egr20_be,
  output logic [TAG_W-1:0]            egr20_tag,
  output logic [OP_W-1:0]             egr20_op,
  output logic [TILE_W-1:0]           egr20_src,
  // Egress, slice 21
  output logic                        egr21_valid,
  output logic [SADDR_W-1:0]          egr21_addr,
  output logic [DATA_W-1:0]           egr21_data,
  output logic [BE_W-1:0]             egr21_be,
  output logic [TAG_W-1:0]            egr21_tag,
  output logic [OP_W-1:0]             egr21_op,
  output logic [TILE_W-1:0]           egr21_src,
  // Egress, slice 22
  output logic                        egr22_valid,
  output logic [SADDR_W-1:0]          egr22_addr,
  output logic [DATA_W-1:0]           egr22_data,
  output logic [BE_W-1:0]             egr22_be,
  output logic [TAG_W-1:0]            egr22_tag,
  output logic [OP_W-1:0]             egr22_op,
  output logic [TILE_W-1:0]           egr22_src,
  // Egress, slice 23
  output logic                        egr23_valid,
  output logic [SADDR_W-1:0]          egr23_addr,
  output logic [DATA_W-1:0]           egr23_data,
  output logic [BE_W-1:0]             egr23_be,
  output logic [TAG_W-1:0]            egr23_tag,
  output logic [OP_W-1:0]             egr23_op,
  output logic [TILE_W-1:0]           egr23_src,
  // Credits
  input  logic [NUM_SLICES-1:0]       crd_return,

  // Register ring requests
  input  logic                        ring_req_valid,
  output logic                        ring_req_ready,
  input  logic                        ring_req_write,
  input  logic [15:0]                 ring_req_addr,
  input  logic [RING_W-1:0]           ring_req_wdata,

  // Register ring responses
  output logic                        ring_rsp_valid,
  output logic [RING_W-1:0]           ring_rsp_rdata,
  output logic                        ring_rsp_error
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [NUM_TILES-1:0] tile_core_rst;
  logic [NUM_TILES-1:0] tile_cold_rst;
  logic port_core_rst;
  logic core_rst;
  logic cold_rst;
  logic ring_ready_rst;
  logic ring_rst;
  logic ring_core_rst;

  swz_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .tile_core_rst  (tile_core_rst),
    .tile_cold_rst  (tile_cold_rst),
    .port_core_rst  (port_core_rst),
    .core_rst       (core_rst),
    .cold_rst       (cold_rst),
    .ring_ready_rst (ring_ready_rst),
    .ring_rst       (ring_rst),
    .ring_core_rst  (ring_core_rst)
  );

  // ==========================================================================
  // Cluster and slice ports
  // ==========================================================================

  logic [NUM_TILES-1:0]               ing_valid;
  logic [NUM_TILES-1:0]               ing_ready;
  logic [NUM_TILES-1:0][DATA_W-1:0]   ing_data;
  logic [NUM_TILES-1:0][BE_W-1:0]     ing_be;
  logic [NUM_TILES-1:0][ADDR_W-1:0]   ing_addr;
  logic [NUM_TILES-1:0][TAG_W-1:0]    ing_tag;
  logic [NUM_TILES-1:0][OP_W-1:0]     ing_op;

  logic [NUM_SLICES-1:0]              egr_valid;
  logic [NUM_SLICES-1:0][SADDR_W-1:0] egr_addr;
  logic [NUM_SLICES-1:0][DATA_W-1:0]  egr_data;
  logic [NUM_SLICES-1:0][BE_W-1:0]    egr_be;
  logic [NUM_SLICES-1:0][TAG_W-1:0]   egr_tag;
  logic [NUM_SLICES-1:0][OP_W-1:0]    egr_op;
  logic [NUM_SLICES-1:0][TILE_W-1:0]  egr_src;

  // Cluster 0
  assign ing_valid[0]     = ing0_valid;
  assign ing_data[0]      = ing0_data;
  assign ing_be[0]        = ing0_be;
  assign ing_addr[0]      = ing0_addr;
  assign ing_tag[0]       = ing0_tag;
  assign ing_op[0]        = ing0_op;
  assign ing0_ready       = ing_ready[0];

  // Cluster 1
  assign ing_valid[1]     = ing1_valid;
  assign ing_data[1]      = ing1_data;
  assign ing_be[1]        = ing1_be;
  assign ing_addr[1]      = ing1_addr;
  assign ing_tag[1]       = ing1_tag;
  assign ing_op[1]        = ing1_op;
  assign ing1_ready       = ing_ready[1];

  // Cluster 2
  assign ing_valid[2]     = ing2_valid;
  assign ing_data[2]      = ing2_data;
  assign ing_be[2]        = ing2_be;
  assign ing_addr[2]      = ing2_addr;
  assign ing_tag[2]       = ing2_tag;
  assign ing_op[2]        = ing2_op;
  assign ing2_ready       = ing_ready[2];

  // Cluster 3
  assign ing_valid[3]     = ing3_valid;
  assign ing_data[3]      = ing3_data;
  assign ing_be[3]        = ing3_be;
  assign ing_addr[3]      = ing3_addr;
  assign ing_tag[3]       = ing3_tag;
  assign ing_op[3]        = ing3_op;
  assign ing3_ready       = ing_ready[3];

  // Cluster 4
  assign ing_valid[4]     = ing4_valid;
  assign ing_data[4]      = ing4_data;
  assign ing_be[4]        = ing4_be;
  assign ing_addr[4]      = ing4_addr;
  assign ing_tag[4]       = ing4_tag;
  assign ing_op[4]        = ing4_op;
  assign ing4_ready       = ing_ready[4];

  // Cluster 5
  assign ing_valid[5]     = ing5_valid;
  assign ing_data[5]      = ing5_data;
  assign ing_be[5]        = ing5_be;
  assign ing_addr[5]      = ing5_addr;
  assign ing_tag[5]       = ing5_tag;
  assign ing_op[5]        = ing5_op;
  assign ing5_ready       = ing_ready[5];

  // Cluster 6
  assign ing_valid[6]     = ing6_valid;
  assign ing_data[6]      = ing6_data;
  assign ing_be[6]        = ing6_be;
  assign ing_addr[6]      = ing6_addr;
  assign ing_tag[6]       = ing6_tag;
  assign ing_op[6]        = ing6_op;
  assign ing6_ready       = ing_ready[6];

  // Cluster 7
  assign ing_valid[7]     = ing7_valid;
  assign ing_data[7]      = ing7_data;
  assign ing_be[7]        = ing7_be;
  assign ing_addr[7]      = ing7_addr;
  assign ing_tag[7]       = ing7_tag;
  assign ing_op[7]        = ing7_op;
  assign ing7_ready       = ing_ready[7];

  // Slice 0
  assign egr0_valid   = egr_valid[0];
  assign egr0_addr    = egr_addr[0];
  assign egr0_data    = egr_data[0];
  assign egr0_be      = egr_be[0];
  assign egr0_tag     = egr_tag[0];
  assign egr0_op      = egr_op[0];
  assign egr0_src     = egr_src[0];

  // Slice 1
  assign egr1_valid   = egr_valid[1];
  assign egr1_addr    = egr_addr[1];
  assign egr1_data    = egr_data[1];
  assign egr1_be      = egr_be[1];
  assign egr1_tag     = egr_tag[1];
  assign egr1_op      = egr_op[1];
  assign egr1_src     = egr_src[1];

  // Slice 2
  assign egr2_valid   = egr_valid[2];
  assign egr2_addr    = egr_addr[2];
  assign egr2_data    = egr_data[2];
  assign egr2_be      = egr_be[2];
  assign egr2_tag     = egr_tag[2];
  assign egr2_op      = egr_op[2];
  assign egr2_src     = egr_src[2];

  // Slice 3
  assign egr3_valid   = egr_valid[3];
  assign egr3_addr    = egr_addr[3];
  assign egr3_data    = egr_data[3];
  assign egr3_be      = egr_be[3];
  assign egr3_tag     = egr_tag[3];
  assign egr3_op      = egr_op[3];
  assign egr3_src     = egr_src[3];

  // Slice 4
  assign egr4_valid   = egr_valid[4];
  assign egr4_addr    = egr_addr[4];
  assign egr4_data    = egr_data[4];
  assign egr4_be      = egr_be[4];
  assign egr4_tag     = egr_tag[4];
  assign egr4_op      = egr_op[4];
  assign egr4_src     = egr_src[4];

  // Slice 5
  assign egr5_valid   = egr_valid[5];
  assign egr5_addr    = egr_addr[5];
  assign egr5_data    = egr_data[5];
  assign egr5_be      = egr_be[5];
  assign egr5_tag     = egr_tag[5];
  assign egr5_op      = egr_op[5];
  assign egr5_src     = egr_src[5];

  // Slice 6
  assign egr6_valid   = egr_valid[6];
  assign egr6_addr    = egr_addr[6];
  assign egr6_data    = egr_data[6];
  assign egr6_be      = egr_be[6];
  assign egr6_tag     = egr_tag[6];
  assign egr6_op      = egr_op[6];
  assign egr6_src     = egr_src[6];

  // Slice 7
  assign egr7_valid   = egr_valid[7];
  assign egr7_addr    = egr_addr[7];
  assign egr7_data    = egr_data[7];
  assign egr7_be      = egr_be[7];
  assign egr7_tag     = egr_tag[7];
  assign egr7_op      = egr_op[7];
  assign egr7_src     = egr_src[7];

  // Slice 8
  assign egr8_valid   = egr_valid[8];
  assign egr8_addr    = egr_addr[8];
  assign egr8_data    = egr_data[8];
  assign egr8_be      = egr_be[8];
  assign egr8_tag     = egr_tag[8];
  assign egr8_op      = egr_op[8];
  assign egr8_src     = egr_src[8];

  // Slice 9
  assign egr9_valid   = egr_valid[9];
  assign egr9_addr    = egr_addr[9];
  assign egr9_data    = egr_data[9];
  assign egr9_be      = egr_be[9];
  assign egr9_tag     = egr_tag[9];
  assign egr9_op      = egr_op[9];
  assign egr9_src     = egr_src[9];

  // Slice 10
  assign egr10_valid  = egr_valid[10];
  assign egr10_addr   = egr_addr[10];
  assign egr10_data   = egr_data[10];
  assign egr10_be     = egr_be[10];
  assign egr10_tag    = egr_tag[10];
  assign egr10_op     = egr_op[10];
  assign egr10_src    = egr_src[10];

  // Slice 11
  assign egr11_valid  = egr_valid[11];
  assign egr11_addr   = egr_addr[11];
  assign egr11_data   = egr_data[11];
  assign egr11_be     = egr_be[11];
  assign egr11_tag    = egr_tag[11];
  assign egr11_op     = egr_op[11];
  assign egr11_src    = egr_src[11];

  // Slice 12
  assign egr12_valid  = egr_valid[12];
  assign egr12_addr   = egr_addr[12];
  assign egr12_data   = egr_data[12];
  assign egr12_be     = egr_be[12];
  assign egr12_tag    = egr_tag[12];
  assign egr12_op     = egr_op[12];
  assign egr12_src    = egr_src[12];

  // Slice 13
  assign egr13_valid  = egr_valid[13];
  assign egr13_addr   = egr_addr[13];
  assign egr13_data   = egr_data[13];
  assign egr13_be     = egr_be[13];
  assign egr13_tag    = egr_tag[13];
  assign egr13_op     = egr_op[13];
  assign egr13_src    = egr_src[13];

  // Slice 14
  assign egr14_valid  = egr_valid[14];
  assign egr14_addr   = egr_addr[14];
  assign egr14_data   = egr_data[14];
  assign egr14_be     = egr_be[14];
  assign egr14_tag    = egr_tag[14];
  assign egr14_op     = egr_op[14];
  assign egr14_src    = egr_src[14];

  // Slice 15
  assign egr15_valid  = egr_valid[15];
  assign egr15_addr   = egr_addr[15];
  assign egr15_data   = egr_data[15];
  assign egr15_be     = egr_be[15];
  assign egr15_tag    = egr_tag[15];
  assign egr15_op     = egr_op[15];
  assign egr15_src    = egr_src[15];

  // Slice 16
  assign egr16_valid  = egr_valid[16];
  assign egr16_addr   = egr_addr[16];
  assign egr16_data   = egr_data[16];
  assign egr16_be     = egr_be[16];
  assign egr16_tag    = egr_tag[16];
  assign egr16_op     = egr_op[16];
  assign egr16_src    = egr_src[16];

  // Slice 17
  assign egr17_valid  = egr_valid[17];
  assign egr17_addr   = egr_addr[17];
  assign egr17_data   = egr_data[17];
  assign egr17_be     = egr_be[17];
  assign egr17_tag    = egr_tag[17];
  assign egr17_op     = egr_op[17];
  assign egr17_src    = egr_src[17];

  // Slice 18
  assign egr18_valid  = egr_valid[18];
  assign egr18_addr   = egr_addr[18];
  assign egr18_data   = egr_data[18];
  assign egr18_be     = egr_be[18];
  assign egr18_tag    = egr_tag[18];
  assign egr18_op     = egr_op[18];
  assign egr18_src    = egr_src[18];

  // Slice 19
  assign egr19_valid  = egr_valid[19];
  assign egr19_addr   = egr_addr[19];
  assign egr19_data   = egr_data[19];
  assign egr19_be     = egr_be[19];
  assign egr19_tag    = egr_tag[19];
  assign egr19_op     = egr_op[19];
  assign egr19_src    = egr_src[19];

  // Slice 20
  assign egr20_valid  = egr_valid[20];
  assign egr20_addr   = egr_addr[20];
  assign egr20_data   = egr_data[20];
  assign egr20_be     = egr_be[20];
  assign egr20_tag    = egr_tag[20];
  assign egr20_op     = egr_op[20];
  assign egr20_src    = egr_src[20];

  // Slice 21
  assign egr21_valid  = egr_valid[21];
  assign egr21_addr   = egr_addr[21];
  assign egr21_data   = egr_data[21];
  assign egr21_be     = egr_be[21];
  assign egr21_tag    = egr_tag[21];
  assign egr21_op     = egr_op[21];
  assign egr21_src    = egr_src[21];

  // Slice 22
  assign egr22_valid  = egr_valid[22];
  assign egr22_addr   = egr_addr[22];
  assign egr22_data   = egr_data[22];
  assign egr22_be     = egr_be[22];
  assign egr22_tag    = egr_tag[22];
  assign egr22_op     = egr_op[22];
  assign egr22_src    = egr_src[22];

  // Slice 23
  assign egr23_valid  = egr_valid[23];
  assign egr23_addr   = egr_addr[23];
  assign egr23_data   = egr_data[23];
  assign egr23_be     = egr_be[23];
  assign egr23_tag    = egr_tag[23];
  assign egr23_op     = egr_op[23];
  assign egr23_src    = egr_src[23];

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [NUM_TILES-1:0]                       req_valid;
  logic [NUM_TILES-1:0][NUM_SLICES-1:0]       req_slice;
  logic [NUM_TILES-1:0][DATA_W-1:0]           bc_out_data;
  logic [NUM_TILES-1:0][BE_W-1:0]             bc_out_be;
  logic [NUM_TILES-1:0][SADDR_W-1:0]          bc_out_addr;
  logic [NUM_TILES-1:0][TAG_W-1:0]            bc_out_tag;
  logic [NUM_TILES-1:0][OP_W-1:0]             bc_out_op;
  logic [NUM_TILES-1:0][BC_LANES*DATA_W-1:0]  bc_in_data;
  logic [NUM_TILES-1:0][BC_LANES*BE_W-1:0]    bc_in_be;
  logic [NUM_TILES-1:0][BC_LANES*SADDR_W-1:0] bc_in_addr;
  logic [NUM_TILES-1:0][BC_LANES*TAG_W-1:0]   bc_in_tag;
  logic [NUM_TILES-1:0][BC_LANES*OP_W-1:0]    bc_in_op;
  logic [NUM_TILES-1:0]                       gnt_ok;
  logic [NUM_SLICES-1:0]                      gnt_sel_valid;
  logic [NUM_SLICES-1:0][TILE_W-1:0]          gnt_sel_src;
  logic [NUM_SLICES-1:0]                      crd_up;

  // Ring hops, hop t enters tile t and hop 8 returns to the master
  logic [NUM_TILES:0]                         ring_valid;
  logic [NUM_TILES:0]                         ring_first;
  logic [NUM_TILES:0][RING_W-1:0]             ring_data;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    localparam int S0 = TILE_SLICES * t;

    swz_tile u_tile (
      .clk            (clk),
      .ring_clk       (ring_clk),
      .core_rst       (tile_core_rst[t]),
      .cold_rst       (tile_cold_rst[t]),
      .ring_rst       (ring_rst),
      .tile_id        (TILE_W'(t)),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TILE_CHAINS*t +: TILE_CHAINS]),
      .scan_out       (scan_out[TILE_CHAINS*t +: TILE_CHAINS]),
      .ing_valid      (ing_valid[t]),
      .ing_ready      (ing_ready[t]),
      .ing_data       (ing_data[t]),
      .ing_be         (ing_be[t]),
      .ing_addr       (ing_addr[t]),
      .ing_tag        (ing_tag[t]),
      .ing_op         (ing_op[t]),
      .egr0_valid     (egr_valid[S0 + 0]),
      .egr0_addr      (egr_addr[S0 + 0]),
      .egr0_data      (egr_data[S0 + 0]),
      .egr0_be        (egr_be[S0 + 0]),
      .egr0_tag       (egr_tag[S0 + 0]),
      .egr0_op        (egr_op[S0 + 0]),
      .egr0_src       (egr_src[S0 + 0]),
      .egr1_valid     (egr_valid[S0 + 1]),
      .egr1_addr      (egr_addr[S0 + 1]),
      .egr1_data      (egr_data[S0 + 1]),
      .egr1_be        (egr_be[S0 + 1]),
      .egr1_tag       (egr_tag[S0 + 1]),
      .egr1_op        (egr_op[S0 + 1]),
      .egr1_src       (egr_src[S0 + 1]),
      .egr2_valid     (egr_valid[S0 + 2]),
      .egr2_addr      (egr_addr[S0 + 2]),
      .egr2_data      (egr_data[S0 + 2]),
      .egr2_be        (egr_be[S0 + 2]),
      .egr2_tag       (egr_tag[S0 + 2]),
      .egr2_op        (egr_op[S0 + 2]),
      .egr2_src       (egr_src[S0 + 2]),
      .crd_return     (crd_return[S0 +: TILE_SLICES]),
      .crd_up         (crd_up[S0 +: TILE_SLICES]),
      .req_valid      (req_valid[t]),
      .req_slice      (req_slice[t]),
      .bc_out_data    (bc_out_data[t]),
      .bc_out_be      (bc_out_be[t]),
      .bc_out_addr    (bc_out_addr[t]),
      .bc_out_tag     (bc_out_tag[t]),
      .bc_out_op      (bc_out_op[t]),
      .bc_in_data     (bc_in_data[t]),
      .bc_in_be       (bc_in_be[t]),
      .bc_in_addr     (bc_in_addr[t]),
      .bc_in_tag      (bc_in_tag[t]),
      .bc_in_op       (bc_in_op[t]),
      .gnt_ok         (gnt_ok[t]),
      .gnt_sel_valid  (gnt_sel_valid[S0 +: TILE_SLICES]),
      .gnt_sel_src    (gnt_sel_src[S0 +: TILE_SLICES]),
      .ring_in_valid  (ring_valid[t]),
      .ring_in_first  (ring_first[t]),
      .ring_in_data   (ring_data[t]),
      .ring_out_valid (ring_valid[t+1]),
      .ring_out_first (ring_first[t+1]),
      .ring_out_data  (ring_data[t+1])
    );
  end

  // Own scan chains, stitched by the flow
  assign scan_out[SCAN_CHAINS-1:NUM_TILES*TILE_CHAINS] = '0;

  // ==========================================================================
  // Spine
  // ==========================================================================

  swz_spine u_spine (
    .clk         (clk),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .bc_out_data (bc_out_data),
    .bc_out_be   (bc_out_be),
    .bc_out_addr (bc_out_addr),
    .bc_out_tag  (bc_out_tag),
    .bc_out_op   (bc_out_op),
    .bc_in_data  (bc_in_data),
    .bc_in_be    (bc_in_be),
    .bc_in_addr  (bc_in_addr),
    .bc_in_tag   (bc_in_tag),
    .bc_in_op    (bc_in_op)
  );

  // ==========================================================================
  // Allocator
  // ==========================================================================

  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credit;
  logic [NUM_SLICES-1:0]               credit_error;
  logic [NUM_SLICES-1:0]               error_clear;

  swz_allocator u_allocator (
    .clk           (clk),
    .tile_rst      (port_core_rst),
    .core_rst      (core_rst),
    .cold_rst      (cold_rst),
    .req_valid     (req_valid),
    .req_slice     (req_slice),
    .gnt_ok        (gnt_ok),
    .gnt_sel_valid (gnt_sel_valid),
    .gnt_sel_src   (gnt_sel_src),
    .crd_up        (crd_up),
    .error_clear   (error_clear),
    .credit        (credit),
    .credit_error  (credit_error)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic              top_req;
  logic              top_write;
  logic [REG_W-1:0]  top_reg;
  logic [RING_W-1:0] top_wdata;
  logic              top_ack;
  logic [RING_W-1:0] top_rdata;
  logic              top_error;

  swz_ring_master u_ring_master (
    .ring_clk       (ring_clk),
    .ready_rst      (ring_ready_rst),
    .rst            (ring_rst),
    .core_rst       (ring_core_rst),
    .ring_req_valid (ring_req_valid),
    .ring_req_ready (ring_req_ready),
    .ring_req_write (ring_req_write),
    .ring_req_addr  (ring_req_addr),
    .ring_req_wdata (ring_req_wdata),
    .ring_rsp_valid (ring_rsp_valid),
    .ring_rsp_rdata (ring_rsp_rdata),
    .ring_rsp_error (ring_rsp_error),
    .ring_out_valid (ring_valid[0]),
    .ring_out_first (ring_first[0]),
    .ring_out_data  (ring_data[0]),
    .ring_in_valid  (ring_valid[NUM_TILES]),
    .ring_in_first  (ring_first[NUM_TILES]),
    .ring_in_data   (ring_data[NUM_TILES]),
    .top_req        (top_req),
    .top_write      (top_write),
    .top_reg        (top_reg),
    .top_wdata      (top_wdata),
    .top_ack        (top_ack),
    .top_rdata      (top_rdata),
    .top_error      (top_error)
  );

  swz_top_regs u_top_regs (
    .clk          (clk),
    .core_rst     (core_rst),
    .cold_rst     (cold_rst),
    .req          (top_req),
    .write        (top_write),
    .address      (top_reg),
    .wdata        (top_wdata),
    .ack          (top_ack),
    .rdata        (top_rdata),
    .error        (top_error),
    .credit       (credit),
    .credit_error (credit_error),
    .error_clear  (error_clear)
  );

endmodule

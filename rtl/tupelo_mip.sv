// Trilinear mip-map prefilter of one HD video channel.
module tupelo_mip
  import tupelo_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 aclk,
  input  logic                 core_rst_n,
  input  logic                 aresetn,

  // TILE LOAD
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LOAD_BITS-1:0] load_data,     // bits 31:30 of each word are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 load_valid,
  output logic                 load_ready,

  // REQUESTS AND RESULTS
  input  logic [REQ_BITS-1:0]  req_data,
  input  logic                 req_valid,
  output logic                 req_ready,
  output logic [RES_BITS-1:0]  res_data,
  output logic                 res_valid,
  input  logic                 res_ready,

  // AXI4-LITE
  input  logic [7:0]           axi_awaddr,
  input  logic                 axi_awvalid,
  output logic                 axi_awready,
  input  logic [31:0]          axi_wdata,
  input  logic [3:0]           axi_wstrb,
  input  logic                 axi_wvalid,
  output logic                 axi_wready,
  output logic [1:0]           axi_bresp,
  output logic                 axi_bvalid,
  input  logic                 axi_bready,
  input  logic [7:0]           axi_araddr,
  input  logic                 axi_arvalid,
  output logic                 axi_arready,
  output logic [31:0]          axi_rdata,
  output logic [1:0]           axi_rresp,
  output logic                 axi_rvalid,
  input  logic                 axi_rready,

  // SCAN
  input  logic                 scan_en,
  input  logic                 test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]           scan_in,       // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]           scan_out
);

  // RESETS
  logic core_reset_n;
  logic axi_reset_n;

  reset_ctrl u_core_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .reset_in_n (core_rst_n),
    .rst_n      (core_reset_n)
  );

  reset_ctrl u_axi_reset (
    .clk        (aclk),
    .test_mode  (test_mode),
    .reset_in_n (aresetn),
    .rst_n      (axi_reset_n)
  );

  // LOAD PORT
  logic [3:0][TEXEL_BITS-1:0] load_texel;
  logic [3:0][TEXEL_BITS-1:0] quad_texel;
  logic                       quad_valid;
  logic                       load_ready_next;

  always_comb
    for (int k = 0; k < 4; k++)
      load_texel[k] = load_data[k*WORD_BITS +: TEXEL_BITS];

  stream_skid #(
    .WIDTH (4 * TEXEL_BITS)
  ) u_load_port (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_data    (load_texel),
    .in_valid   (load_valid),
    .in_ready   (load_ready),
    .ready_next (load_ready_next),
    .out_data   (quad_texel),
    .out_valid  (quad_valid)
  );

  // REQUEST PORT
  logic [REQ_BITS-1:0] request;
  logic                request_valid;
  logic                request_role;
  logic                req_ready_next;
  logic                req_fire;

  assign req_fire = req_valid & req_ready;

  stream_skid #(
    .WIDTH (REQ_BITS)
  ) u_req_port (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .in_data    (req_data),
    .in_valid   (req_valid),
    .in_ready   (req_ready),
    .ready_next (req_ready_next),
    .out_data   (request),
    .out_valid  (request_valid)
  );

  // TILE SEQUENCE
  logic [7:0] quad_index;
  logic       last_quad;
  logic       load_role;
  logic       build_due;
  logic       commit;
  logic [4:0] status;
  logic       req_stall;
  logic       load_stall;
  logic       credit_ok;

  tile_loader u_loader (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_ready_next (load_ready_next),
    .quad_index      (quad_index),
    .last_quad       (last_quad),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_last        (req_data[REQ_BITS-1]),
    .credit_ok       (credit_ok),
    .req_ready_next  (req_ready_next),
    .request_role    (request_role),
    .load_role       (load_role),
    .build_due       (build_due),
    .commit          (commit),
    .status          (status),
    .req_stall       (req_stall),
    .load_stall      (load_stall)
  );

  // PYRAMID
  logic [NUM_LEVELS-1:1]                 level_valid;
  logic [NUM_LEVELS-1:1][TEXEL_BITS-1:0] level_texel;
  logic [NUM_LEVELS-1:1][3:0]            level_x;
  logic [NUM_LEVELS-1:1][3:0]            level_y;

  pyramid_builder u_pyramid (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .quad_valid  (quad_valid),
    .quad_index  (quad_index),
    .quad_texel  (quad_texel),
    .level_valid (level_valid),
    .level_texel (level_texel),
    .level_x     (level_x),
    .level_y     (level_y)
  );

  // BANK WRITERS
  logic [3:0][1:0]                 b_write;
  logic [3:0][1:0]                 b_read;
  logic [3:0][1:0][ADDR_BITS-1:0]  b_addr;
  logic [3:0][1:0][TEXEL_BITS-1:0] b_wdata;
  logic [3:0][1:0][TEXEL_BITS-1:0] b_rdata;

  bank_writer #(
    .BANK (0)
  ) u_writer0 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .load_role   (load_role),
    .last_quad   (last_quad),
    .build_due   (build_due),
    .quad_valid  (quad_valid),
    .quad_index  (quad_index),
    .quad_texel  (quad_texel[0]),
    .level_valid (level_valid),
    .level_texel (level_texel),
    .level_x     (level_x),
    .level_y     (level_y),
    .b_write     (b_write[0]),
    .b_read      (b_read[0]),
    .b_addr      (b_addr[0]),
    .b_wdata     (b_wdata[0]),
    .b_rdata     (b_rdata[0])
  );

  bank_writer #(
    .BANK (1)
  ) u_writer1 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .load_role   (load_role),
    .last_quad   (last_quad),
    .build_due   (build_due),
    .quad_valid  (quad_valid),
    .quad_index  (quad_index),
    .quad_texel  (quad_texel[1]),
    .level_valid (level_valid),
    .level_texel (level_texel),
    .level_x     (level_x),
    .level_y     (level_y),
    .b_write     (b_write[1]),
    .b_read      (b_read[1]),
    .b_addr      (b_addr[1]),
    .b_wdata     (b_wdata[1]),
    .b_rdata     (b_rdata[1])
  );

  bank_writer #(
    .BANK (2)
  ) u_writer2 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .load_role   (load_role),
    .last_quad   (last_quad),
    .build_due   (build_due),
    .quad_valid  (quad_valid),
    .quad_index  (quad_index),
    .quad_texel  (quad_texel[2]),
    .level_valid (level_valid),
    .level_texel (level_texel),
    .level_x     (level_x),
    .level_y     (level_y),
    .b_write     (b_write[2]),
    .b_read      (b_read[2]),
    .b_addr      (b_addr[2]),
    .b_wdata     (b_wdata[2]),
    .b_rdata     (b_rdata[2])
  );

  bank_writer #(
    .BANK (3)
  ) u_writer3 (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .load_role   (load_role),
    .last_quad   (last_quad),
    .build_due   (build_due),
    .quad_valid  (quad_valid),
    .quad_index  (quad_index),
    .quad_texel  (quad_texel[3]),
    .level_valid (level_valid),
    .level_texel (level_texel),
    .level_x     (level_x),
    .level_y     (level_y),
    .b_write     (b_write[3]),
    .b_read      (b_read[3]),
    .b_addr      (b_addr[3]),
    .b_wdata     (b_wdata[3]),
    .b_rdata     (b_rdata[3])
  );

  // SAMPLER
  logic [7:0]                      lod_bias;
  logic [2:0]                      min_level;
  logic [2:0]                      max_level;

  logic                            lod_valid;
  logic [2:0]                      lod_level;
  logic [FRAC_BITS-1:0]            lod_frac;
  logic [COORD_BITS-1:0]           lod_u;
  logic [COORD_BITS-1:0]           lod_v;
  logic [TAG_BITS-1:0]             lod_tag;
  logic                            lod_role;

  lod_unit u_lod (
    .clk       (core_clk),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (request_valid),
    .in_req    (request),
    .in_role   (request_role),
    .bias      (lod_bias),
    .min_level (min_level),
    .max_level (max_level),
    .out_valid (lod_valid),
    .out_level (lod_level),
    .out_frac  (lod_frac),
    .out_u     (lod_u),
    .out_v     (lod_v),
    .out_tag   (lod_tag),
    .out_role  (lod_role)
  );

  logic                            rd_valid;
  logic [3:0][1:0][ADDR_BITS-1:0]  rd_addr;
  logic [3:0][1:0][WORD_BITS-1:0]  rd_data;
  logic                            fp_valid;
  logic [3:0][1:0]                 fp_fine_bank;
  logic [3:0][1:0]                 fp_coarse_bank;
  logic                            fp_fine_macro;
  logic [WEIGHT_BITS-1:0]          fp_wx_f;
  logic [WEIGHT_BITS-1:0]          fp_wy_f;
  logic [WEIGHT_BITS-1:0]          fp_wx_c;
  logic [WEIGHT_BITS-1:0]          fp_wy_c;
  logic [FRAC_BITS-1:0]            fp_frac;
  logic [TAG_BITS-1:0]             fp_tag;

  footprint_addr u_footprint (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .in_valid       (lod_valid),
    .in_level       (lod_level),
    .in_frac        (lod_frac),
    .in_u           (lod_u),
    .in_v           (lod_v),
    .in_tag         (lod_tag),
    .in_role        (lod_role),
    .rd_valid       (rd_valid),
    .rd_addr        (rd_addr),
    .fp_valid       (fp_valid),
    .fp_fine_bank   (fp_fine_bank),
    .fp_coarse_bank (fp_coarse_bank),
    .fp_fine_macro  (fp_fine_macro),
    .fp_wx_f        (fp_wx_f),
    .fp_wy_f        (fp_wy_f),
    .fp_wx_c        (fp_wx_c),
    .fp_wy_c        (fp_wy_c),
    .fp_frac        (fp_frac),
    .fp_tag         (fp_tag)
  );

  // TEXEL BANKS
  texel_bank u_bank0 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr[0]),
    .rd_data  (rd_data[0]),
    .b_write  (b_write[0]),
    .b_read   (b_read[0]),
    .b_addr   (b_addr[0]),
    .b_wdata  (b_wdata[0]),
    .b_rdata  (b_rdata[0])
  );

  texel_bank u_bank1 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr[1]),
    .rd_data  (rd_data[1]),
    .b_write  (b_write[1]),
    .b_read   (b_read[1]),
    .b_addr   (b_addr[1]),
    .b_wdata  (b_wdata[1]),
    .b_rdata  (b_rdata[1])
  );

  texel_bank u_bank2 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr[2]),
    .rd_data  (rd_data[2]),
    .b_write  (b_write[2]),
    .b_read   (b_read[2]),
    .b_addr   (b_addr[2]),
    .b_wdata  (b_wdata[2]),
    .b_rdata  (b_rdata[2])
  );

  texel_bank u_bank3 (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .scan_en  (scan_en),
    .rd_valid (rd_valid),
    .rd_addr  (rd_addr[3]),
    .rd_data  (rd_data[3]),
    .b_write  (b_write[3]),
    .b_read   (b_read[3]),
    .b_addr   (b_addr[3]),
    .b_wdata  (b_wdata[3]),
    .b_rdata  (b_rdata[3])
  );

  // GATHER, FILTER AND BLEND
  logic                            op_valid;
  logic [3:0][TEXEL_BITS-1:0]      op_fine;
  logic [3:0][TEXEL_BITS-1:0]      op_coarse;
  logic [WEIGHT_BITS-1:0]          op_wx_f;
  logic [WEIGHT_BITS-1:0]          op_wy_f;
  logic [WEIGHT_BITS-1:0]          op_wx_c;
  logic [WEIGHT_BITS-1:0]          op_wy_c;
  logic [FRAC_BITS-1:0]            op_frac;
  logic [TAG_BITS-1:0]             op_tag;

  gather u_gather (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .fp_valid       (fp_valid),
    .fp_fine_bank   (fp_fine_bank),
    .fp_coarse_bank (fp_coarse_bank),
    .fp_fine_macro  (fp_fine_macro),
    .fp_wx_f        (fp_wx_f),
    .fp_wy_f        (fp_wy_f),
    .fp_wx_c        (fp_wx_c),
    .fp_wy_c        (fp_wy_c),
    .fp_frac        (fp_frac),
    .fp_tag         (fp_tag),
    .rd_data        (rd_data),
    .op_valid       (op_valid),
    .fine           (op_fine),
    .coarse         (op_coarse),
    .wx_f           (op_wx_f),
    .wy_f           (op_wy_f),
    .wx_c           (op_wx_c),
    .wy_c           (op_wy_c),
    .frac           (op_frac),
    .tag            (op_tag)
  );

  logic                            filter_valid;
  logic [TEXEL_BITS-1:0]           fine_value;
  logic [TEXEL_BITS-1:0]           coarse_value;
  logic [FRAC_BITS-1:0]            filter_frac;
  logic [TAG_BITS-1:0]             filter_tag;

  bilinear_filter u_filter (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .in_valid     (op_valid),
    .in_fine      (op_fine),
    .in_coarse    (op_coarse),
    .in_wx_f      (op_wx_f),
    .in_wy_f      (op_wy_f),
    .in_wx_c      (op_wx_c),
    .in_wy_c      (op_wy_c),
    .in_frac      (op_frac),
    .in_tag       (op_tag),
    .out_valid    (filter_valid),
    .fine_value   (fine_value),
    .coarse_value (coarse_value),
    .frac         (filter_frac),
    .tag          (filter_tag)
  );

  logic                            blend_valid;
  logic [RES_BITS-1:0]             blend_data;

  level_blend u_blend (
    .in_valid  (filter_valid),
    .in_fine   (fine_value),
    .in_coarse (coarse_value),
    .in_frac   (filter_frac),
    .in_tag    (filter_tag),
    .out_valid (blend_valid),
    .out_data  (blend_data)
  );

  // RESULT QUEUE
  logic res_stall;

  result_queue u_queue (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .push_valid (blend_valid),
    .push_data  (blend_data),
    .res_ready  (res_ready),
    .req_fire   (req_fire),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .credit_ok  (credit_ok),
    .res_stall  (res_stall)
  );

  // COUNTERS AND REGISTERS
  logic [31:0] sample_count;
  logic [31:0] tile_count;
  logic [31:0] req_stall_count;
  logic [31:0] load_stall_count;
  logic [31:0] result_stall_count;

  event_counters u_counters (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .req_fire           (req_fire),
    .commit             (commit),
    .req_stall          (req_stall),
    .load_stall         (load_stall),
    .res_stall          (res_stall),
    .sample_count       (sample_count),
    .tile_count         (tile_count),
    .req_stall_count    (req_stall_count),
    .load_stall_count   (load_stall_count),
    .result_stall_count (result_stall_count)
  );

  axi_regs u_regs (
    .aclk               (aclk),
    .rst_n              (axi_reset_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .bias               (lod_bias),
    .min_level          (min_level),
    .max_level          (max_level),
    .status             (status),
    .sample_count       (sample_count),
    .tile_count         (tile_count),
    .req_stall_count    (req_stall_count),
    .load_stall_count   (load_stall_count),
    .result_stall_count (result_stall_count)
  );

  assign scan_out = '0;

endmodule

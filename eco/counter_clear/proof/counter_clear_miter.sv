// Register bank and event counters of release 1.1 beside a mutant of them, in functional mode.
module counter_clear_miter (
  // RESET PORTS
  input logic        core_rst_n,
  input logic        aresetn,

  // AXI4-LITE
  input logic [7:0]  axi_awaddr,
  input logic        axi_awvalid,
  input logic [31:0] axi_wdata,
  input logic [3:0]  axi_wstrb,
  input logic        axi_wvalid,
  input logic        axi_bready,
  input logic [7:0]  axi_araddr,
  input logic        axi_arvalid,
  input logic        axi_rready,

  // CORE
  // The rest of the core is left out. It reads only the bias and the clamp,
  // which are compared, so its events and status are shared free inputs.
  input logic [4:0]  status,
  input logic        req_fire,
  input logic        commit,
  input logic        req_stall,
  input logic        load_stall,
  input logic        res_stall
);

  // CLOCKS
  // One formal step is half a core_clk cycle. aclk rises together with every
  // other core_clk edge, as the synchronous 2:1 pair does on the chip.
  reg [1:0] phase;

  initial phase = 2'd0;

  always @($global_clock)
    phase <= phase + 2'd1;

  wire core_clk = phase[0];
  wire aclk     = phase[0] ^ phase[1];

  // POWER-UP
  // Each copy starts from any state of its own, with both clocks low. The first
  // edge samples both reset ports low, and the outputs are compared from that
  // edge on. The mutant's request flops are still unknown after that edge,
  // because write_ready was unknown before it.
  reg started;

  initial started = 1'b0;

  always @($global_clock)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!core_rst_n && !aresetn);

  // PATCHED COPY
  wire        patched_core_reset_n;
  wire        patched_axi_reset_n;
  wire [4:0]  patched_counter_clear;
  wire        patched_awready;
  wire        patched_wready;
  wire [1:0]  patched_bresp;
  wire        patched_bvalid;
  wire        patched_arready;
  wire [31:0] patched_rdata;
  wire [1:0]  patched_rresp;
  wire        patched_rvalid;
  wire [7:0]  patched_bias;
  wire [2:0]  patched_min_level;
  wire [2:0]  patched_max_level;
  wire [31:0] patched_sample_count;
  wire [31:0] patched_tile_count;
  wire [31:0] patched_req_stall_count;
  wire [31:0] patched_load_stall_count;
  wire [31:0] patched_result_stall_count;

  reset_ctrl u_patched_core_reset (
    .clk        (core_clk),
    .test_mode  (1'b0),
    .reset_in_n (core_rst_n),
    .rst_n      (patched_core_reset_n)
  );

  reset_ctrl u_patched_axi_reset (
    .clk        (aclk),
    .test_mode  (1'b0),
    .reset_in_n (aresetn),
    .rst_n      (patched_axi_reset_n)
  );

  event_counters u_patched_counters (
    .clk                (core_clk),
    .rst_n              (patched_core_reset_n),
    .scan_en            (1'b0),
    .req_fire           (req_fire),
    .commit             (commit),
    .req_stall          (req_stall),
    .load_stall         (load_stall),
    .res_stall          (res_stall),
    .counter_clear      (patched_counter_clear),
    .bank_reset_n       (patched_axi_reset_n),
    .sample_count       (patched_sample_count),
    .tile_count         (patched_tile_count),
    .req_stall_count    (patched_req_stall_count),
    .load_stall_count   (patched_load_stall_count),
    .result_stall_count (patched_result_stall_count)
  );

  axi_regs u_patched_regs (
    .aclk               (aclk),
    .rst_n              (patched_axi_reset_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (patched_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (patched_wready),
    .axi_bresp          (patched_bresp),
    .axi_bvalid         (patched_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (patched_arready),
    .axi_rdata          (patched_rdata),
    .axi_rresp          (patched_rresp),
    .axi_rvalid         (patched_rvalid),
    .axi_rready         (axi_rready),
    .bias               (patched_bias),
    .min_level          (patched_min_level),
    .max_level          (patched_max_level),
    .status             (status),
    .sample_count       (patched_sample_count),
    .tile_count         (patched_tile_count),
    .req_stall_count    (patched_req_stall_count),
    .load_stall_count   (patched_load_stall_count),
    .result_stall_count (patched_result_stall_count),
    .counter_clear      (patched_counter_clear)
  );

  // MUTANT COPY
  wire        mutant_core_reset_n;
  wire        mutant_axi_reset_n;
  wire [4:0]  mutant_counter_clear;
  wire        mutant_awready;
  wire        mutant_wready;
  wire [1:0]  mutant_bresp;
  wire        mutant_bvalid;
  wire        mutant_arready;
  wire [31:0] mutant_rdata;
  wire [1:0]  mutant_rresp;
  wire        mutant_rvalid;
  wire [7:0]  mutant_bias;
  wire [2:0]  mutant_min_level;
  wire [2:0]  mutant_max_level;
  wire [31:0] mutant_sample_count;
  wire [31:0] mutant_tile_count;
  wire [31:0] mutant_req_stall_count;
  wire [31:0] mutant_load_stall_count;
  wire [31:0] mutant_result_stall_count;

  reset_ctrl u_mutant_core_reset (
    .clk        (core_clk),
    .test_mode  (1'b0),
    .reset_in_n (core_rst_n),
    .rst_n      (mutant_core_reset_n)
  );

  reset_ctrl u_mutant_axi_reset (
    .clk        (aclk),
    .test_mode  (1'b0),
    .reset_in_n (aresetn),
    .rst_n      (mutant_axi_reset_n)
  );

  event_counters_mutant u_mutant_counters (
    .clk                (core_clk),
    .rst_n              (mutant_core_reset_n),
    .scan_en            (1'b0),
    .req_fire           (req_fire),
    .commit             (commit),
    .req_stall          (req_stall),
    .load_stall         (load_stall),
    .res_stall          (res_stall),
    .counter_clear      (mutant_counter_clear),
    .bank_reset_n       (mutant_axi_reset_n),
    .sample_count       (mutant_sample_count),
    .tile_count         (mutant_tile_count),
    .req_stall_count    (mutant_req_stall_count),
    .load_stall_count   (mutant_load_stall_count),
    .result_stall_count (mutant_result_stall_count)
  );

  axi_regs_mutant u_mutant_regs (
    .aclk               (aclk),
    .rst_n              (mutant_axi_reset_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (mutant_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (mutant_wready),
    .axi_bresp          (mutant_bresp),
    .axi_bvalid         (mutant_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (mutant_arready),
    .axi_rdata          (mutant_rdata),
    .axi_rresp          (mutant_rresp),
    .axi_rvalid         (mutant_rvalid),
    .axi_rready         (axi_rready),
    .bias               (mutant_bias),
    .min_level          (mutant_min_level),
    .max_level          (mutant_max_level),
    .status             (status),
    .sample_count       (mutant_sample_count),
    .tile_count         (mutant_tile_count),
    .req_stall_count    (mutant_req_stall_count),
    .load_stall_count   (mutant_load_stall_count),
    .result_stall_count (mutant_result_stall_count),
    .counter_clear      (mutant_counter_clear)
  );

  // OUTPUTS COMPARED
  always @*
    if (started) begin
      same_write_channel:      assert ({patched_awready, patched_wready, patched_bresp, patched_bvalid} ==
                                       {mutant_awready, mutant_wready, mutant_bresp, mutant_bvalid});
      same_read_channel:       assert ({patched_arready, patched_rdata, patched_rresp, patched_rvalid} ==
                                       {mutant_arready, mutant_rdata, mutant_rresp, mutant_rvalid});
      same_control:            assert ({patched_bias, patched_min_level, patched_max_level} ==
                                       {mutant_bias, mutant_min_level, mutant_max_level});
      same_sample_count:       assert (patched_sample_count == mutant_sample_count);
      same_tile_count:         assert (patched_tile_count == mutant_tile_count);
      same_req_stall_count:    assert (patched_req_stall_count == mutant_req_stall_count);
      same_load_stall_count:   assert (patched_load_stall_count == mutant_load_stall_count);
      same_result_stall_count: assert (patched_result_stall_count == mutant_result_stall_count);
    end

endmodule

// AXI4-Lite register bank: bias, level clamp, status and event counters.
module axi_regs (
  input  logic        aclk,
  input  logic        rst_n,

  // WRITE
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  // Only byte 0 holds writable bits.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,

  // READ
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // CORE
  output logic [7:0]  bias,
  output logic [2:0]  min_level,
  output logic [2:0]  max_level,
  input  logic [4:0]  status,
  input  logic [31:0] sample_count,
  input  logic [31:0] tile_count,
  input  logic [31:0] req_stall_count,
  input  logic [31:0] load_stall_count,
  input  logic [31:0] result_stall_count
);

  // ADDRESS MAP
  localparam logic [5:0] LOD_BIAS_WORD           = 6'h00;
  localparam logic [5:0] LEVEL_CLAMP_WORD        = 6'h01;
  localparam logic [5:0] STATUS_WORD             = 6'h02;
  localparam logic [5:0] SAMPLE_COUNT_WORD       = 6'h03;
  localparam logic [5:0] TILE_COUNT_WORD         = 6'h04;
  localparam logic [5:0] REQ_STALL_COUNT_WORD    = 6'h05;
  localparam logic [5:0] LOAD_STALL_COUNT_WORD   = 6'h06;
  localparam logic [5:0] RESULT_STALL_COUNT_WORD = 6'h07;

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

  // WRITE CHANNELS
  logic write_ready;
  logic write_fire;

  assign axi_awready = write_ready;
  assign axi_wready  = write_ready;
  assign write_fire  = write_ready & axi_awvalid & axi_wvalid;

  always_ff @(posedge aclk or negedge rst_n)
    if (!rst_n)
      write_ready <= 1'b0;
    else
      write_ready <= axi_awvalid & axi_wvalid & ~axi_bvalid & ~write_ready;

  always_ff @(posedge aclk or negedge rst_n)
    if (!rst_n)
      axi_bvalid <= 1'b0;
    else if (write_fire)
      axi_bvalid <= 1'b1;
    else if (axi_bready)
      axi_bvalid <= 1'b0;

  // CONTROL REGISTERS
  always_ff @(posedge aclk or negedge rst_n)
    if (!rst_n) begin
      bias      <= 8'd0;
      min_level <= 3'd0;
      max_level <= 3'd5;
    end else if (write_fire && axi_wstrb[0]) begin
      if (axi_awaddr[7:2] == LOD_BIAS_WORD)
        bias <= axi_wdata[7:0];
      if (axi_awaddr[7:2] == LEVEL_CLAMP_WORD) begin
        min_level <= axi_wdata[2:0];
        max_level <= axi_wdata[6:4];
      end
    end

  // READ CHANNELS
  logic        read_fire;
  logic [31:0] read_value;

  assign read_fire = axi_arvalid & axi_arready;

  always_comb
    case (axi_araddr[7:2])
      LOD_BIAS_WORD:           read_value = {24'd0, bias};
      LEVEL_CLAMP_WORD:        read_value = {25'd0, max_level, 1'b0, min_level};
      STATUS_WORD:             read_value = {27'd0, status};
      SAMPLE_COUNT_WORD:       read_value = sample_count;
      TILE_COUNT_WORD:         read_value = tile_count;
      REQ_STALL_COUNT_WORD:    read_value = req_stall_count;
      LOAD_STALL_COUNT_WORD:   read_value = load_stall_count;
      RESULT_STALL_COUNT_WORD: read_value = result_stall_count;
      default:                 read_value = 32'd0;
    endcase

  // The address ready is a flip-flop, so that it is low in reset and rises
  // one edge after the reset ends.
  always_ff @(posedge aclk or negedge rst_n)
    if (!rst_n) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else if (read_fire) begin
      axi_arready <= 1'b0;
      axi_rvalid  <= 1'b1;
    end else if (!axi_rvalid || axi_rready) begin
      axi_arready <= 1'b1;
      axi_rvalid  <= 1'b0;
    end

  always_ff @(posedge aclk or negedge rst_n)
    if (!rst_n)
      axi_rdata <= '0;
    else if (read_fire)
      axi_rdata <= read_value;

endmodule

// Texel bank: two macros with their port registers and capture registers.
module texel_bank
  import tupelo_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // PORT A, SAMPLER READS
  input  logic                             rd_valid,
  input  logic [1:0][ADDR_BITS-1:0]        rd_addr,
  output logic [1:0][WORD_BITS-1:0]        rd_data,

  // PORT B, LOADER WRITES AND COPY READS
  input  logic [1:0]                       b_write,
  input  logic [1:0]                       b_read,
  input  logic [1:0][ADDR_BITS-1:0]        b_addr,
  input  logic [1:0][TEXEL_BITS-1:0]       b_wdata,
  output logic [1:0][TEXEL_BITS-1:0]       b_rdata
);

  logic                          read_valid;      // edge 5
  logic [1:0][ADDR_BITS-1:0]     read_addr;       // edge 5
  logic                          capture_valid;   // edge 6
  logic [1:0][WORD_BITS-1:0]     macro_a_rdata;

  logic [1:0]                    port_b_write;
  logic [1:0]                    port_b_read;
  logic [1:0][ADDR_BITS-1:0]     port_b_addr;
  logic [1:0][TEXEL_BITS-1:0]    port_b_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][WORD_BITS-1:0]     macro_b_rdata;   // bits 31:30 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */

  // PORT A ADDRESS
  logic read_addr_clk;

  clock_gate u_read_addr_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (read_addr_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      read_valid    <= rd_valid;
      capture_valid <= read_valid;
    end

  always_ff @(posedge read_addr_clk or negedge rst_n)
    if (!rst_n)
      read_addr <= '0;
    else
      read_addr <= rd_addr;

  // PORT A CAPTURE
  logic capture_clk;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n)
    if (!rst_n)
      rd_data <= '0;
    else
      rd_data <= macro_a_rdata;

  // PORT B REGISTERS AND CAPTURE
  for (genvar m = 0; m < 2; m++) begin : g_port_b
    logic                  write_q;
    logic                  read_q;
    logic [ADDR_BITS-1:0]  addr_q;
    logic [TEXEL_BITS-1:0] wdata_q;
    logic                  capture_q;
    logic [TEXEL_BITS-1:0] rdata_q;
    logic                  command_clk;
    logic                  b_capture_clk;

    clock_gate u_command_gate (
      .clk         (clk),
      .enable      (b_write[m] | b_read[m]),
      .test_enable (scan_en),
      .gated_clk   (command_clk)
    );

    clock_gate u_b_capture_gate (
      .clk         (clk),
      .enable      (capture_q),
      .test_enable (scan_en),
      .gated_clk   (b_capture_clk)
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        write_q   <= 1'b0;
        read_q    <= 1'b0;
        capture_q <= 1'b0;
      end else begin
        write_q   <= b_write[m];
        read_q    <= b_read[m];
        capture_q <= read_q;
      end

    always_ff @(posedge command_clk or negedge rst_n)
      if (!rst_n) begin
        addr_q  <= '0;
        wdata_q <= '0;
      end else begin
        addr_q  <= b_addr[m];
        wdata_q <= b_wdata[m];
      end

    always_ff @(posedge b_capture_clk or negedge rst_n)
      if (!rst_n)
        rdata_q <= '0;
      else
        rdata_q <= macro_b_rdata[m][TEXEL_BITS-1:0];

    assign port_b_write[m] = write_q;
    assign port_b_read[m]  = read_q;
    assign port_b_addr[m]  = addr_q;
    assign port_b_wdata[m] = wdata_q;
    assign b_rdata[m]      = rdata_q;
  end

  // MACROS
  texel_sram u_sram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_valid),
    .a_addr  (read_addr[0]),
    .a_rdata (macro_a_rdata[0]),
    .b_write (port_b_write[0]),
    .b_read  (port_b_read[0]),
    .b_addr  (port_b_addr[0]),
    .b_wdata ({2'b00, port_b_wdata[0]}),
    .b_rdata (macro_b_rdata[0])
  );

  texel_sram u_sram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .a_read  (read_valid),
    .a_addr  (read_addr[1]),
    .a_rdata (macro_a_rdata[1]),
    .b_write (port_b_write[1]),
    .b_read  (port_b_read[1]),
    .b_addr  (port_b_addr[1]),
    .b_wdata ({2'b00, port_b_wdata[1]}),
    .b_rdata (macro_b_rdata[1])
  );

endmodule

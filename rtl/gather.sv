// Gather of the eight read words from bank order into footprint order.
module gather
  import tupelo_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // SIDEBAND
  input  logic                                      fp_valid,
  input  logic [3:0][1:0]                           fp_fine_bank,
  input  logic [3:0][1:0]                           fp_coarse_bank,
  input  logic                                      fp_fine_macro,
  input  logic [WEIGHT_BITS-1:0]                    fp_wx_f,
  input  logic [WEIGHT_BITS-1:0]                    fp_wy_f,
  input  logic [WEIGHT_BITS-1:0]                    fp_wx_c,
  input  logic [WEIGHT_BITS-1:0]                    fp_wy_c,
  input  logic [FRAC_BITS-1:0]                      fp_frac,
  input  logic [TAG_BITS-1:0]                       fp_tag,

  // READ DATA
  // Bits 31:30 of a stored word are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NUM_BANKS-1:0][1:0][WORD_BITS-1:0]  rd_data,     // bank, macro
  /* verilator lint_on UNUSEDSIGNAL */

  // OPERANDS
  output logic                                      op_valid,
  output logic [3:0][TEXEL_BITS-1:0]                fine,        // t00, t10, t01, t11
  output logic [3:0][TEXEL_BITS-1:0]                coarse,
  output logic [WEIGHT_BITS-1:0]                    wx_f,
  output logic [WEIGHT_BITS-1:0]                    wy_f,
  output logic [WEIGHT_BITS-1:0]                    wx_c,
  output logic [WEIGHT_BITS-1:0]                    wy_c,
  output logic [FRAC_BITS-1:0]                      frac,
  output logic [TAG_BITS-1:0]                       tag
);

  typedef struct packed {
    logic [3:0][1:0]        fine_bank;
    logic [3:0][1:0]        coarse_bank;
    logic                   fine_macro;
    logic [WEIGHT_BITS-1:0] wx_f;
    logic [WEIGHT_BITS-1:0] wy_f;
    logic [WEIGHT_BITS-1:0] wx_c;
    logic [WEIGHT_BITS-1:0] wy_c;
    logic [FRAC_BITS-1:0]   frac;
    logic [TAG_BITS-1:0]    tag;
  } sideband_t;

  // STAGE 6: READ
  logic      read_clk;
  logic      read_valid;
  sideband_t read_sideband;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (fp_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= fp_valid;

  always_ff @(posedge read_clk or negedge rst_n)
    if (!rst_n)
      read_sideband <= '0;
    else
      read_sideband <= {fp_fine_bank, fp_coarse_bank, fp_fine_macro, fp_wx_f, fp_wy_f, fp_wx_c, fp_wy_c,
                        fp_frac, fp_tag};

  // STAGE 7: CAPTURE
  logic      capture_clk;
  logic      capture_valid;
  sideband_t capture_sideband;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= read_valid;

  always_ff @(posedge capture_clk or negedge rst_n)
    if (!rst_n)
      capture_sideband <= '0;
    else
      capture_sideband <= read_sideband;

  // STAGE 8: GATHER
  // Only multiplexers sit between the capture registers at the macros and
  // the operand registers, because the read data crosses the block here.
  logic [TEXEL_BITS-1:0]      fine_word [NUM_BANKS];
  logic [TEXEL_BITS-1:0]      coarse_word [NUM_BANKS];
  logic [3:0][TEXEL_BITS-1:0] fine_texel;
  logic [3:0][TEXEL_BITS-1:0] coarse_texel;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign fine_word[b]   = capture_sideband.fine_macro ? rd_data[b][1][TEXEL_BITS-1:0]
                                                        : rd_data[b][0][TEXEL_BITS-1:0];
    assign coarse_word[b] = capture_sideband.fine_macro ? rd_data[b][0][TEXEL_BITS-1:0]
                                                        : rd_data[b][1][TEXEL_BITS-1:0];
  end

  for (genvar t = 0; t < 4; t++) begin : g_texel
    assign fine_texel[t]   = fine_word[capture_sideband.fine_bank[t]];
    assign coarse_texel[t] = coarse_word[capture_sideband.coarse_bank[t]];
  end

  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      op_valid <= 1'b0;
    else
      op_valid <= capture_valid;

  always_ff @(posedge operand_clk or negedge rst_n)
    if (!rst_n) begin
      fine   <= '0;
      coarse <= '0;
      wx_f   <= '0;
      wy_f   <= '0;
      wx_c   <= '0;
      wy_c   <= '0;
      frac   <= '0;
      tag    <= '0;
    end else begin
      fine   <= fine_texel;
      coarse <= coarse_texel;
      wx_f   <= capture_sideband.wx_f;
      wy_f   <= capture_sideband.wy_f;
      wx_c   <= capture_sideband.wx_c;
      wy_c   <= capture_sideband.wy_c;
      frac   <= capture_sideband.frac;
      tag    <= capture_sideband.tag;
    end

endmodule

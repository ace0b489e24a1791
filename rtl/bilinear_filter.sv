// Bilinear filter of the fine and coarse footprints, horizontal then vertical.
module bilinear_filter
  import tupelo_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // OPERANDS
  input  logic                             in_valid,
  input  logic [3:0][TEXEL_BITS-1:0]       in_fine,       // t00, t10, t01, t11
  input  logic [3:0][TEXEL_BITS-1:0]       in_coarse,
  input  logic [WEIGHT_BITS-1:0]           in_wx_f,
  input  logic [WEIGHT_BITS-1:0]           in_wy_f,
  input  logic [WEIGHT_BITS-1:0]           in_wx_c,
  input  logic [WEIGHT_BITS-1:0]           in_wy_c,
  input  logic [FRAC_BITS-1:0]             in_frac,
  input  logic [TAG_BITS-1:0]              in_tag,

  // FILTERED TEXELS
  output logic                             out_valid,
  output logic [TEXEL_BITS-1:0]            fine_value,
  output logic [TEXEL_BITS-1:0]            coarse_value,
  output logic [FRAC_BITS-1:0]             frac,
  output logic [TAG_BITS-1:0]              tag
);

  localparam int SUM_BITS = CHAN_BITS + WEIGHT_BITS;

  // FUNCTIONS
  // a (S - w) + b w is the sum over weight bits j of (w[j] ? b : a) << j,
  // plus a. Each lerp is then one array of WEIGHT_BITS rows with no
  // subtractor in front of it, which keeps a lerp inside one stage.
  function automatic logic [CHAN_BITS-1:0] lerp(input logic [CHAN_BITS-1:0]   low,
                                                input logic [CHAN_BITS-1:0]   high,
                                                input logic [WEIGHT_BITS-1:0] weight);
    logic [SUM_BITS-1:0] total;

    total = SUM_BITS'(low) + SUM_BITS'(1 << (WEIGHT_BITS - 1));
    for (int j = 0; j < WEIGHT_BITS; j++)
      total += SUM_BITS'(weight[j] ? high : low) << j;
    lerp = total[SUM_BITS-1:WEIGHT_BITS];
  endfunction

  function automatic logic [TEXEL_BITS-1:0] texel_lerp(input logic [TEXEL_BITS-1:0]  low,
                                                      input logic [TEXEL_BITS-1:0]  high,
                                                      input logic [WEIGHT_BITS-1:0] weight);
    for (int c = 0; c < 3; c++)
      texel_lerp[CHAN_BITS * c +: CHAN_BITS] = lerp(low[CHAN_BITS * c +: CHAN_BITS],
                                                    high[CHAN_BITS * c +: CHAN_BITS],
                                                    weight);
  endfunction

  // STAGE 9: HORIZONTAL
  logic                        row_clk;
  logic                        row_valid;
  logic [1:0][TEXEL_BITS-1:0]  fine_row;       // top, bottom
  logic [1:0][TEXEL_BITS-1:0]  coarse_row;
  logic [WEIGHT_BITS-1:0]      row_wy_f;
  logic [WEIGHT_BITS-1:0]      row_wy_c;
  logic [FRAC_BITS-1:0]        row_frac;
  logic [TAG_BITS-1:0]         row_tag;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= in_valid;

  always_ff @(posedge row_clk or negedge rst_n)
    if (!rst_n) begin
      fine_row   <= '0;
      coarse_row <= '0;
      row_wy_f   <= '0;
      row_wy_c   <= '0;
      row_frac   <= '0;
      row_tag    <= '0;
    end else begin
      fine_row[0]   <= texel_lerp(in_fine[0], in_fine[1], in_wx_f);
      fine_row[1]   <= texel_lerp(in_fine[2], in_fine[3], in_wx_f);
      coarse_row[0] <= texel_lerp(in_coarse[0], in_coarse[1], in_wx_c);
      coarse_row[1] <= texel_lerp(in_coarse[2], in_coarse[3], in_wx_c);
      row_wy_f      <= in_wy_f;
      row_wy_c      <= in_wy_c;
      row_frac      <= in_frac;
      row_tag       <= in_tag;
    end

  // STAGE 10: VERTICAL
  logic column_clk;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (row_valid),
    .test_enable (scan_en),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= row_valid;

  always_ff @(posedge column_clk or negedge rst_n)
    if (!rst_n) begin
      fine_value   <= '0;
      coarse_value <= '0;
      frac         <= '0;
      tag          <= '0;
    end else begin
      fine_value   <= texel_lerp(fine_row[0], fine_row[1], row_wy_f);
      coarse_value <= texel_lerp(coarse_row[0], coarse_row[1], row_wy_c);
      frac         <= row_frac;
      tag          <= row_tag;
    end

endmodule

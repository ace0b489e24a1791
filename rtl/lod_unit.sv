// Level of detail of a request, from its Jacobian, bias and level clamp.
module lod_unit
  import tupelo_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PORT REGISTER
  input  logic                  in_valid,
  // The last flag is used by the tile sequence only.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_BITS-1:0]   in_req,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  in_role,

  // REGISTERS
  input  logic [7:0]            bias,         // signed, 1/16 level
  input  logic [2:0]            min_level,
  input  logic [2:0]            max_level,

  // LEVEL
  output logic                  out_valid,
  output logic [2:0]            out_level,
  output logic [FRAC_BITS-1:0]  out_frac,
  output logic [COORD_BITS-1:0] out_u,
  output logic [COORD_BITS-1:0] out_v,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic                  out_role
);

  typedef struct packed {
    logic [COORD_BITS-1:0] u;
    logic [COORD_BITS-1:0] v;
    logic [TAG_BITS-1:0]   tag;
    logic                  role;
  } carried_t;

  // 32 log2(1 + i/32), rounded
  localparam logic [32*5-1:0] LOG_TABLE = {
    5'd31, 5'd31, 5'd30, 5'd29, 5'd28, 5'd27, 5'd27, 5'd26,
    5'd25, 5'd24, 5'd23, 5'd22, 5'd22, 5'd21, 5'd20, 5'd19,
    5'd18, 5'd17, 5'd16, 5'd15, 5'd14, 5'd13, 5'd11, 5'd10,
    5'd9,  5'd8,  5'd7,  5'd5,  5'd4,  5'd3,  5'd1,  5'd0
  };

  // FUNCTIONS
  // Returns the carry word above the sum word.
  function automatic logic [63:0] carry_save(input logic [31:0] first,
                                             input logic [31:0] second,
                                             input logic [31:0] third);
    carry_save[31:0]  = first ^ second ^ third;
    carry_save[63:32] = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // A negative term is folded to its ones' complement c with sign s, and
  // (c + s)^2 = c^2 + s (2c + 1), so no carry chain comes before the tree.
  // Partial product k of c^2 spans bits 2k to k + 15, so rows k and k + 8
  // never overlap and share one row, giving 18 rows for the two squares.
  function automatic logic [63:0] square_sum(input logic [JAC_BITS-1:0] first,
                                             input logic [JAC_BITS-1:0] second);
    logic [31:0]         rows [18];
    logic [31:0]         level1 [12];
    logic [31:0]         level2 [8];
    logic [31:0]         level3 [6];
    logic [31:0]         level4 [4];
    logic [31:0]         level5 [3];
    logic [JAC_BITS-1:0] term;
    logic [14:0]         folded;

    // partial products
    for (int r = 0; r < 18; r++)
      rows[r] = '0;
    for (int t = 0; t < 2; t++) begin
      term   = (t == 0) ? first : second;
      folded = term[14:0] ^ {15{term[15]}};
      for (int k = 0; k < 15; k++)
        rows[9 * t + k % 8] |= {32{folded[k]}}
                             & (((32'(folded) >> (k + 1)) << (2 * k + 2)) | (32'd1 << (2 * k)));
      rows[9 * t + 8] = {32{term[15]}} & {16'd0, folded, 1'b1};
    end

    // adder tree
    for (int g = 0; g < 6; g++)
      {level1[2 * g + 1], level1[2 * g]} = carry_save(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);

    for (int g = 0; g < 4; g++)
      {level2[2 * g + 1], level2[2 * g]} = carry_save(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2]);

    for (int g = 0; g < 2; g++)
      {level3[2 * g + 1], level3[2 * g]} = carry_save(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2]);
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++)
      {level4[2 * g + 1], level4[2 * g]} = carry_save(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2]);

    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];

    return carry_save(level5[0], level5[1], level5[2]);
  endfunction

  function automatic logic [4:0] leading_one(input logic [31:0] value);
    leading_one = '0;
    for (int i = 0; i < 32; i++)
      if (value[i])
        leading_one = 5'(i);
  endfunction

  // STAGE 1: SQUARES
  logic                 stage1_clk;
  logic                 stage1_valid;
  logic [63:0]          stage1_x;     // column sums, carry above sum
  logic [63:0]          stage1_y;
  carried_t             stage1_carried;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;

  always_ff @(posedge stage1_clk or negedge rst_n)
    if (!rst_n) begin
      stage1_x       <= '0;
      stage1_y       <= '0;
      stage1_carried <= '0;
    end else begin
      stage1_x       <= square_sum(in_req[41:26], in_req[57:42]);
      stage1_y       <= square_sum(in_req[73:58], in_req[89:74]);
      stage1_carried <= {in_req[12:0], in_req[25:13], in_req[105:90], in_role};
    end

  // STAGE 2: LARGER COLUMN
  logic [31:0] column_x;
  logic [31:0] column_y;
  logic        x_larger;

  assign column_x = stage1_x[31:0] + stage1_x[63:32];
  assign column_y = stage1_y[31:0] + stage1_y[63:32];
  assign x_larger = column_x >= column_y;

  logic                 stage2_clk;
  logic                 stage2_valid;
  logic [31:0]          stage2_larger;
  logic [4:0]           stage2_position;
  carried_t             stage2_carried;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      stage2_valid <= 1'b0;
    else
      stage2_valid <= stage1_valid;

  always_ff @(posedge stage2_clk or negedge rst_n)
    if (!rst_n) begin
      stage2_larger   <= '0;
      stage2_position <= '0;
      stage2_carried  <= '0;
    end else begin
      stage2_larger   <= x_larger ? column_x : column_y;
      stage2_position <= x_larger ? leading_one(column_x) : leading_one(column_y);
      stage2_carried  <= stage1_carried;
    end

  // STAGE 3: LOG2, BIAS AND CLAMP
  logic [31:0]       normalized;
  logic [4:0]        mantissa;
  logic signed [9:0] log_square;    // log2 M in 1/32
  logic signed [7:0] lod;
  logic signed [8:0] biased;
  logic [2:0]        lower_level;
  logic [2:0]        upper_level;
  logic signed [8:0] lower;
  logic signed [8:0] upper;
  logic [6:0]        clamped;

  // M = 0 gives position 0 and mantissa 0, the same as M = 1.
  assign normalized = stage2_larger << ~stage2_position;
  assign mantissa   = 5'(normalized >> 26);
  assign log_square = {~stage2_position[4], stage2_position[3:0], LOG_TABLE[5 * mantissa +: 5]};
  assign lod        = 8'((log_square + 10'sd2) >>> 2);
  assign biased     = 9'(lod) + 9'($signed(bias));

  assign lower_level = (min_level > 3'd5) ? 3'd5 : min_level;
  assign upper_level = (max_level > 3'd5) ? 3'd5 : max_level;
  assign lower       = $signed({2'b00, lower_level, 4'd0});
  assign upper       = $signed({2'b00, upper_level, 4'd0});

  // The upper bound wins when the window is empty.
  always_comb
    if (biased > upper || (biased < lower && lower > upper))
      clamped = upper[6:0];
    else if (biased < lower)
      clamped = lower[6:0];
    else
      clamped = biased[6:0];

  logic stage3_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= stage2_valid;

  always_ff @(posedge stage3_clk or negedge rst_n)
    if (!rst_n) begin
      out_level <= '0;
      out_frac  <= '0;
      out_u     <= '0;
      out_v     <= '0;
      out_tag   <= '0;
      out_role  <= 1'b0;
    end else begin
      out_level <= clamped[6:4];
      out_frac  <= clamped[3:0];
      out_u     <= stage2_carried.u;
      out_v     <= stage2_carried.v;
      out_tag   <= stage2_carried.tag;
      out_role  <= stage2_carried.role;
    end

endmodule

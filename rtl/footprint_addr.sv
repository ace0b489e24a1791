// Footprint coordinates and weights of both levels, and the word read from every macro.
module footprint_addr
  import tupelo_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // LEVEL
  input  logic                                      in_valid,
  input  logic [2:0]                                in_level,
  input  logic [FRAC_BITS-1:0]                      in_frac,
  input  logic [COORD_BITS-1:0]                     in_u,
  input  logic [COORD_BITS-1:0]                     in_v,
  input  logic [TAG_BITS-1:0]                       in_tag,
  input  logic                                      in_role,

  // READ ADDRESSES
  output logic                                      rd_valid,
  output logic [NUM_BANKS-1:0][1:0][ADDR_BITS-1:0]  rd_addr,     // bank, macro

  // SIDEBAND
  output logic                                      fp_valid,
  output logic [3:0][1:0]                           fp_fine_bank,     // t00, t10, t01, t11
  output logic [3:0][1:0]                           fp_coarse_bank,
  output logic                                      fp_fine_macro,
  output logic [WEIGHT_BITS-1:0]                    fp_wx_f,
  output logic [WEIGHT_BITS-1:0]                    fp_wy_f,
  output logic [WEIGHT_BITS-1:0]                    fp_wx_c,
  output logic [WEIGHT_BITS-1:0]                    fp_wy_c,
  output logic [FRAC_BITS-1:0]                      fp_frac,
  output logic [TAG_BITS-1:0]                       fp_tag
);

  typedef struct packed {
    logic [4:0] low;                   // clamped x0
    logic [4:0] high;                  // clamped x0 + 1
  } pair_t;

  typedef struct packed {
    pair_t                  texel;
    logic [WEIGHT_BITS-1:0] weight;
  } axis_t;

  // FUNCTIONS
  // Doubling the coordinate before the shift keeps one bit below the
  // level-0 fraction, which the weight needs at WEIGHT_BITS = 9. Bit 8 of
  // the shifted value is the half-texel bit: subtracting half a texel
  // inverts it and borrows from the texel number when it was clear.
  function automatic axis_t texel_axis(input logic [COORD_BITS-1:0] coord,
                                       input logic [2:0]            level);
    logic [COORD_BITS:0] scaled;
    logic [4:0]          whole;
    logic                upper_half;
    logic [4:0]          last;

    scaled     = {coord, 1'b0} >> level;
    whole      = scaled[COORD_BITS:9];
    upper_half = scaled[8];
    last       = 5'd31 >> level;

    if (upper_half) begin
      texel_axis.texel.low  = whole;
      texel_axis.texel.high = (whole == last) ? whole : whole + 5'd1;
    end else begin
      texel_axis.texel.low  = (whole == 5'd0) ? whole : whole - 5'd1;
      texel_axis.texel.high = whole;
    end
    texel_axis.weight = WEIGHT_BITS'({~upper_half, scaled[7:0]} >> (9 - WEIGHT_BITS));
  endfunction

  function automatic logic [ADDR_BITS-1:0] level_base(input logic [2:0] level);
    case (level)
      3'd0:    level_base = BASE_L0;
      3'd1:    level_base = BASE_L1;
      3'd2:    level_base = BASE_L2;
      3'd3:    level_base = BASE_L3;
      3'd4:    level_base = BASE_L4;
      default: level_base = BASE_L5;
    endcase
  endfunction

  // Bank b reads the footprint texel whose parities match b. Where a clamped
  // edge leaves no such texel, the address of the low texel is still inside
  // the level and its data is never used.
  function automatic logic [ADDR_BITS-1:0] word_address(input pair_t      x,
                                                        input pair_t      y,
                                                        input logic [2:0] level,
                                                        input logic [1:0] bank);
    logic [3:0] column;
    logic [3:0] row;
    logic [7:0] offset;

    column = 4'(((x.low[0] == bank[0]) ? x.low : x.high) >> 1);
    row    = 4'(((y.low[0] == bank[1]) ? y.low : y.high) >> 1);
    offset = ({row, 4'd0} >> level) | {4'd0, column};
    word_address = level_base(level) | {1'b0, offset};
  endfunction

  function automatic logic [3:0][1:0] footprint_banks(input pair_t x, input pair_t y);
    footprint_banks[0] = {y.low[0], x.low[0]};
    footprint_banks[1] = {y.low[0], x.high[0]};
    footprint_banks[2] = {y.high[0], x.low[0]};
    footprint_banks[3] = {y.high[0], x.high[0]};
  endfunction

  // STAGE 4: COORDINATES
  logic [2:0] coarse_level;

  assign coarse_level = (in_level == 3'd5) ? 3'd4 : in_level + 3'd1;

  logic                  coord_clk;
  logic [2:0]            coord_level;
  logic                  coord_role;
  logic [FRAC_BITS-1:0]  coord_frac;
  logic [TAG_BITS-1:0]   coord_tag;
  logic [2:0]            coord_coarse_level;
  axis_t                 fine_x;
  axis_t                 fine_y;
  axis_t                 coarse_x;
  axis_t                 coarse_y;

  clock_gate u_coord_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (coord_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rd_valid <= 1'b0;
    else
      rd_valid <= in_valid;

  always_ff @(posedge coord_clk or negedge rst_n)
    if (!rst_n) begin
      coord_level        <= '0;
      coord_coarse_level <= '0;
      coord_role         <= 1'b0;
      coord_frac         <= '0;
      coord_tag          <= '0;
      fine_x             <= '0;
      fine_y             <= '0;
      coarse_x           <= '0;
      coarse_y           <= '0;
    end else begin
      coord_level        <= in_level;
      coord_coarse_level <= coarse_level;
      coord_role         <= in_role;
      coord_frac         <= in_frac;
      coord_tag          <= in_tag;
      fine_x             <= texel_axis(in_u, in_level);
      fine_y             <= texel_axis(in_v, in_level);
      coarse_x           <= texel_axis(in_u, coarse_level);
      coarse_y           <= texel_axis(in_v, coarse_level);
    end

  // STAGE 5: WORD ADDRESSES
  // Adjacent levels have opposite parity, so the coarse level is always in
  // the other macro of each bank.
  logic                                    fine_macro;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]     fine_address;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]     coarse_address;

  assign fine_macro = coord_role ^ coord_level[0];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    assign fine_address[b]   = word_address(fine_x.texel, fine_y.texel, coord_level, 2'(b));
    assign coarse_address[b] = word_address(coarse_x.texel, coarse_y.texel, coord_coarse_level, 2'(b));
    assign rd_addr[b][0]     = fine_macro ? coarse_address[b] : fine_address[b];
    assign rd_addr[b][1]     = fine_macro ? fine_address[b] : coarse_address[b];
  end

  // SIDEBAND
  logic sideband_clk;

  clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (rd_valid),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fp_valid <= 1'b0;
    else
      fp_valid <= rd_valid;

  always_ff @(posedge sideband_clk or negedge rst_n)
    if (!rst_n) begin
      fp_fine_bank   <= '0;
      fp_coarse_bank <= '0;
      fp_fine_macro  <= 1'b0;
      fp_wx_f        <= '0;
      fp_wy_f        <= '0;
      fp_wx_c        <= '0;
      fp_wy_c        <= '0;
      fp_frac        <= '0;
      fp_tag         <= '0;
    end else begin
      fp_fine_bank   <= footprint_banks(fine_x.texel, fine_y.texel);
      fp_coarse_bank <= footprint_banks(coarse_x.texel, coarse_y.texel);
      fp_fine_macro  <= fine_macro;
      fp_wx_f        <= fine_x.weight;
      fp_wy_f        <= fine_y.weight;
      fp_wx_c        <= coarse_x.weight;
      fp_wy_c        <= coarse_y.weight;
      fp_frac        <= coord_frac;
      fp_tag         <= coord_tag;
    end

endmodule

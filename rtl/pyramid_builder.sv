// Mip pyramid of the loading tile, built one level per cycle.
module pyramid_builder
  import tupelo_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   quad_valid,
  input  logic [7:0]                             quad_index,   // qy in [7:4], qx in [3:0]
  input  logic [3:0][TEXEL_BITS-1:0]             quad_texel,

  output logic [NUM_LEVELS-1:1]                  level_valid,
  output logic [NUM_LEVELS-1:1][TEXEL_BITS-1:0]  level_texel,
  output logic [NUM_LEVELS-1:1][3:0]             level_x,
  output logic [NUM_LEVELS-1:1][3:0]             level_y
);

  localparam int PAIR_BITS = CHAN_BITS + 1;
  localparam int SUM_BITS  = CHAN_BITS + 2;

  // LEVEL 1 FROM THE QUAD
  logic [TEXEL_BITS-1:0] quad_average;

  always_comb
    for (int c = 0; c < 3; c++) begin
      logic [SUM_BITS-1:0] sum;
      sum = SUM_BITS'(quad_texel[0][c*CHAN_BITS +: CHAN_BITS])
          + SUM_BITS'(quad_texel[1][c*CHAN_BITS +: CHAN_BITS])
          + SUM_BITS'(quad_texel[2][c*CHAN_BITS +: CHAN_BITS])
          + SUM_BITS'(quad_texel[3][c*CHAN_BITS +: CHAN_BITS])
          + SUM_BITS'(2);
      quad_average[c*CHAN_BITS +: CHAN_BITS] = CHAN_BITS'(sum >> 2);
    end

  logic                  level1_valid;
  logic [TEXEL_BITS-1:0] level1_texel;
  logic [3:0]            level1_x;
  logic [3:0]            level1_y;
  logic                  level1_clk;

  clock_gate u_level1_gate (
    .clk         (clk),
    .enable      (quad_valid),
    .test_enable (scan_en),
    .gated_clk   (level1_clk)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      level1_valid <= 1'b0;
    else
      level1_valid <= quad_valid;

  always_ff @(posedge level1_clk or negedge rst_n)
    if (!rst_n) begin
      level1_texel <= '0;
      level1_x     <= '0;
      level1_y     <= '0;
    end else begin
      level1_texel <= quad_average;
      level1_x     <= quad_index[3:0];
      level1_y     <= quad_index[7:4];
    end

  assign level_valid[1] = level1_valid;
  assign level_texel[1] = level1_texel;
  assign level_x[1]     = level1_x;
  assign level_y[1]     = level1_y;

  // LEVELS 2 TO 5 FROM THE LEVEL BELOW
  // A texel at even x starts a partial sum, which in an odd row already holds
  // the pair sum of the row above and the rounding constant. The texel at odd
  // x completes it, so each cycle has one adder and the line buffer read lies
  // in the cycle before.
  for (genvar n = 2; n < NUM_LEVELS; n++) begin : g_level
    localparam int ENTRIES = 1 << (NUM_LEVELS - 1 - n);

    logic                  in_valid;
    logic [TEXEL_BITS-1:0] in_texel;
    logic [3:0]            in_x;
    logic [3:0]            in_y;

    assign in_valid = level_valid[n-1];
    assign in_texel = level_texel[n-1];
    assign in_x     = level_x[n-1];
    assign in_y     = level_y[n-1];

    logic                      even_x;
    logic                      odd_x;
    logic                      out_next;
    logic [ENTRIES-1:0]        line_load;
    logic [3*PAIR_BITS-1:0]    line_word;
    logic [3*SUM_BITS-1:0]     partial_next;
    logic [3*SUM_BITS-1:0]     sum;
    logic [3*PAIR_BITS-1:0]    pair;
    logic [TEXEL_BITS-1:0]     average;

    logic [ENTRIES-1:0][3*PAIR_BITS-1:0] line;   // pair sums of the even row
    logic [3*SUM_BITS-1:0]               partial;
    logic                                out_valid;
    logic [TEXEL_BITS-1:0]               out_texel;
    logic [3:0]                          out_x;
    logic [3:0]                          out_y;

    assign even_x   = in_valid & ~in_x[0];
    assign odd_x    = in_valid & in_x[0];
    assign out_next = odd_x & in_y[0];

    // Line buffer read
    always_comb begin
      line_word = '0;
      for (int i = 0; i < ENTRIES; i++)
        if (in_x[3:1] == 3'(i))
          line_word = line[i];
    end

    // Pair and quad sums
    always_comb
      for (int c = 0; c < 3; c++) begin
        logic [SUM_BITS-1:0] above;
        above = in_y[0] ? SUM_BITS'(line_word[c*PAIR_BITS +: PAIR_BITS]) + SUM_BITS'(2) : '0;
        partial_next[c*SUM_BITS +: SUM_BITS] = above + SUM_BITS'(in_texel[c*CHAN_BITS +: CHAN_BITS]);
        sum[c*SUM_BITS +: SUM_BITS] = partial[c*SUM_BITS +: SUM_BITS]
                                    + SUM_BITS'(in_texel[c*CHAN_BITS +: CHAN_BITS]);
        pair[c*PAIR_BITS +: PAIR_BITS] = sum[c*SUM_BITS +: PAIR_BITS];
        average[c*CHAN_BITS +: CHAN_BITS] = sum[c*SUM_BITS + 2 +: CHAN_BITS];
      end

    // Partial sum
    logic partial_clk;

    clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (even_x),
      .test_enable (scan_en),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk or negedge rst_n)
      if (!rst_n)
        partial <= '0;
      else
        partial <= partial_next;

    // Line buffer write
    for (genvar i = 0; i < ENTRIES; i++) begin : g_line
      logic                   line_clk;
      logic [3*PAIR_BITS-1:0] entry;

      assign line_load[i] = odd_x & ~in_y[0] & (in_x[3:1] == 3'(i));

      clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_load[i]),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
      );

      always_ff @(posedge line_clk or negedge rst_n)
        if (!rst_n)
          entry <= '0;
        else
          entry <= pair;

      assign line[i] = entry;
    end

    // Output register
    logic out_clk;

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_next),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        out_valid <= 1'b0;
      else
        out_valid <= out_next;

    always_ff @(posedge out_clk or negedge rst_n)
      if (!rst_n) begin
        out_texel <= '0;
        out_x     <= '0;
        out_y     <= '0;
      end else begin
        out_texel <= average;
        out_x     <= {1'b0, in_x[3:1]};
        out_y     <= {1'b0, in_y[3:1]};
      end

    assign level_valid[n] = out_valid;
    assign level_texel[n] = out_texel;
    assign level_x[n]     = out_x;
    assign level_y[n]     = out_y;
  end

endmodule

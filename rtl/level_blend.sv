// Blend of the fine and coarse filtered texels by the level fraction.
module level_blend
  import tupelo_pkg::*;
(
  input  logic                  in_valid,
  input  logic [TEXEL_BITS-1:0] in_fine,
  input  logic [TEXEL_BITS-1:0] in_coarse,
  input  logic [FRAC_BITS-1:0]  in_frac,
  input  logic [TAG_BITS-1:0]   in_tag,

  output logic                  out_valid,
  output logic [RES_BITS-1:0]   out_data      // tag, Cr, Cb, Y
);

  localparam int SUM_BITS = CHAN_BITS + FRAC_BITS;

  // fine (16 - f) + coarse f, as rows selected by the fraction bits
  function automatic logic [CHAN_BITS-1:0] blend(input logic [CHAN_BITS-1:0] fine,
                                                 input logic [CHAN_BITS-1:0] coarse,
                                                 input logic [FRAC_BITS-1:0] fraction);
    logic [SUM_BITS-1:0] total;

    total = SUM_BITS'(fine) + SUM_BITS'(1 << (FRAC_BITS - 1));
    for (int j = 0; j < FRAC_BITS; j++)
      total += SUM_BITS'(fraction[j] ? coarse : fine) << j;
    blend = total[SUM_BITS-1:FRAC_BITS];
  endfunction

  assign out_valid = in_valid;

  always_comb begin
    out_data[RES_BITS-1:TEXEL_BITS] = in_tag;
    for (int c = 0; c < 3; c++)
      out_data[CHAN_BITS * c +: CHAN_BITS] = blend(in_fine[CHAN_BITS * c +: CHAN_BITS],
                                                   in_coarse[CHAN_BITS * c +: CHAN_BITS],
                                                   in_frac);
  end

endmodule

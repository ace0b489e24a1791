// Two blends that differ only in the coarse value, both at a zero fraction.
module blend_skip
  import tupelo_pkg::*;
(
  input  logic [TEXEL_BITS-1:0] fine,
  input  logic [TEXEL_BITS-1:0] coarse_a,
  input  logic [TEXEL_BITS-1:0] coarse_b,
  input  logic [TAG_BITS-1:0]   tag
);

  logic                out_valid_a;
  logic                out_valid_b;
  logic [RES_BITS-1:0] out_a;
  logic [RES_BITS-1:0] out_b;

  level_blend u_blend_a (
    .in_valid  (1'b1),
    .in_fine   (fine),
    .in_coarse (coarse_a),
    .in_frac   ('0),
    .in_tag    (tag),
    .out_valid (out_valid_a),
    .out_data  (out_a)
  );

  level_blend u_blend_b (
    .in_valid  (1'b1),
    .in_fine   (fine),
    .in_coarse (coarse_b),
    .in_frac   ('0),
    .in_tag    (tag),
    .out_valid (out_valid_b),
    .out_data  (out_b)
  );

  always_comb begin
    assert (out_a == out_b);
    assert (out_a[TEXEL_BITS-1:0] == fine);
  end

endmodule

// Reset register of one clock domain.
module reset_ctrl (
  input  logic clk,
  input  logic test_mode,
  input  logic reset_in_n,     // reset port, active low
  output logic rst_n
);

  logic sampled_n;

  // The sampling register has no reset of its own, because it is the reset.
  always_ff @(posedge clk)
    sampled_n <= reset_in_n;

  assign rst_n = test_mode ? reset_in_n : sampled_n;

endmodule

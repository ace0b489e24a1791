// Port register of an input stream with a registered ready.
module stream_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             ready_next,   // owner's ready for the next cycle

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid
);

  // One entry is enough. The owner takes every word at the edge after it
  // arrives, so the register never holds a word that has to wait.

  logic fire;
  logic data_clk;

  assign fire = in_valid & in_ready;

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      in_ready  <= ready_next;
      out_valid <= fire;
    end

  // DATA
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n)
    if (!rst_n)
      out_data <= '0;
    else
      out_data <= in_data;

endmodule

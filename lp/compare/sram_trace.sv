// Accesses at the pins of one texel macro at every clock edge.
module sram_trace
  import trace_files::*;
(
  input logic        clk,
  input logic        a_enable,
  input logic        a_read_enable,
  input logic [8:0]  a_addr,
  input logic        b_enable,
  input logic        b_write_enable,
  input logic        b_read_enable,
  input logic [8:0]  b_addr,
  input logic [31:0] b_wdata
);

  int edge_count = 0;

  initial
    if (sram_file == 0)
      sram_file = open_trace("sram_trace");

  // Columns: edge, path, port A read and address, port B write, read,
  // address and write data.
  always @(posedge clk) begin
    edge_count++;
    $fwrite(sram_file, "%0d %m A %b %h B %b %b %h %h\n", edge_count, a_enable & a_read_enable, a_addr,
            b_enable & b_write_enable, b_enable & b_read_enable, b_addr, b_wdata);
  end

  final
    $fflush(sram_file);

endmodule

bind texel_sram sram_trace u_sram_trace (
  .clk            (clk),
  .a_enable       (u_macro.A_MEN),
  .a_read_enable  (u_macro.A_REN),
  .a_addr         (u_macro.A_ADDR),
  .b_enable       (u_macro.B_MEN),
  .b_write_enable (u_macro.B_WEN),
  .b_read_enable  (u_macro.B_REN),
  .b_addr         (u_macro.B_ADDR),
  .b_wdata        (u_macro.B_DIN)
);

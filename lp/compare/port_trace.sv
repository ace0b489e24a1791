// Every output port of the block at every core edge after the first reset.
module port_trace
  import trace_files::*;
(
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        load_ready,
  input logic        req_ready,
  input logic        res_valid,
  input logic [45:0] res_data,
  input logic        axi_awready,
  input logic        axi_wready,
  input logic [1:0]  axi_bresp,
  input logic        axi_bvalid,
  input logic        axi_arready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic        axi_rvalid,
  input logic [7:0]  scan_out
);

  int edge_count = 0;
  bit reset_seen = 1'b0;
  bit tracing = 1'b0;

  initial
    port_file = open_trace("port_trace");

  // Edges count from time zero, as in the macro trace, so that both traces
  // can be read against each other.
  always @(posedge core_clk) begin
    edge_count++;
    if (!core_rst_n)
      reset_seen = 1'b1;
    else if (reset_seen)
      tracing = 1'b1;
    if (tracing) begin
      $fwrite(port_file, "%0d load_ready=%b req_ready=%b res_valid=%b res_data=%h ", edge_count, load_ready,
              req_ready, res_valid, res_data);
      $fwrite(port_file, "axi_awready=%b axi_wready=%b axi_bresp=%b axi_bvalid=%b axi_arready=%b axi_rdata=%h ",
              axi_awready, axi_wready, axi_bresp, axi_bvalid, axi_arready, axi_rdata);
      $fwrite(port_file, "axi_rresp=%b axi_rvalid=%b scan_out=%h\n", axi_rresp, axi_rvalid, scan_out);
    end
  end

  final
    $fflush(port_file);

endmodule

bind tupelo_mip port_trace u_port_trace (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .load_ready  (load_ready),
  .req_ready   (req_ready),
  .res_valid   (res_valid),
  .res_data    (res_data),
  .axi_awready (axi_awready),
  .axi_wready  (axi_wready),
  .axi_bresp   (axi_bresp),
  .axi_bvalid  (axi_bvalid),
  .axi_arready (axi_arready),
  .axi_rdata   (axi_rdata),
  .axi_rresp   (axi_rresp),
  .axi_rvalid  (axi_rvalid),
  .scan_out    (scan_out)
);

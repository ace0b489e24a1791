// Four-state check: no control output of the block is unknown after each reset.
`timescale 1ps/1ps
module xcheck_tb;

  localparam int HALF_PERIOD = 4348;      // core_clk 115 MHz

  reg          core_clk = 1'b0;
  reg          aclk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          aresetn = 1'b0;
  reg  [127:0] load_data = 128'd0;
  reg          load_valid = 1'b0;
  reg  [106:0] req_data = 107'd0;
  reg          req_valid = 1'b0;
  reg          res_ready = 1'b1;
  reg          axi_arvalid = 1'b0;
  reg  [7:0]   axi_araddr = 8'd0;
  wire         load_ready;
  wire         req_ready;
  wire [45:0]  res_data;
  wire         res_valid;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [1:0]   axi_rresp;
  wire [31:0]  axi_rdata;
  wire [7:0]   scan_out;

  integer cycle = 0;
  integer checked = 0;
  integer unknown = 0;
  integer core_quiet = 0;
  integer axi_quiet = 0;
  integer quad;

  always #HALF_PERIOD core_clk = ~core_clk;
  always @(posedge core_clk) aclk <= ~aclk;

  tupelo_mip dut (
    .core_clk (core_clk), .aclk (aclk), .core_rst_n (core_rst_n), .aresetn (aresetn),
    .load_data (load_data), .load_valid (load_valid), .load_ready (load_ready),
    .req_data (req_data), .req_valid (req_valid), .req_ready (req_ready),
    .res_data (res_data), .res_valid (res_valid), .res_ready (res_ready),
    .axi_awaddr (8'd0), .axi_awvalid (1'b0), .axi_awready (axi_awready),
    .axi_wdata (32'd0), .axi_wstrb (4'd0), .axi_wvalid (1'b0), .axi_wready (axi_wready),
    .axi_bresp (axi_bresp), .axi_bvalid (axi_bvalid), .axi_bready (1'b1),
    .axi_araddr (axi_araddr), .axi_arvalid (axi_arvalid), .axi_arready (axi_arready),
    .axi_rdata (axi_rdata), .axi_rresp (axi_rresp), .axi_rvalid (axi_rvalid), .axi_rready (1'b1),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  // CONTROL OUTPUTS
  // A domain's outputs are judged from the second edge after its reset is first sampled low.
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_quiet = core_rst_n ? core_quiet : core_quiet + 1;
    axi_quiet = aresetn ? axi_quiet : axi_quiet + 1;
    if (core_quiet >= 2) begin
      checked = checked + 1;
      if (^{load_ready, req_ready, res_valid, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown core control output at cycle %0d: load_ready %b req_ready %b res_valid %b scan_out %b",
                   cycle, load_ready, req_ready, res_valid, scan_out);
      end
    end
    if (axi_quiet >= 4) begin
      checked = checked + 1;
      if (^{axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown AXI control output at cycle %0d: awready %b wready %b bvalid %b arready %b rvalid %b",
                   cycle, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid);
      end
    end
  end

  // STIMULUS
  task load_quads(input integer count);
    for (quad = 0; quad < count; quad = quad + 1) begin
      load_data = {$random, $random, $random, $random};
      load_valid = 1'b1;
      @(posedge core_clk);
      while (!load_ready) @(posedge core_clk);
      #1;
    end
    load_valid = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    aresetn = 1'b1;

    // first tile, then requests in flight
    load_quads(256);
    repeat (40) @(posedge core_clk);
    #1;
    req_valid = 1'b1;
    req_data = {1'b0, 16'h1234, 64'h0100_0000_0000_0100, 13'd1000, 13'd2000};
    axi_arvalid = 1'b1;
    axi_araddr = 8'h0C;
    repeat (6) @(posedge core_clk);

    // core reset alone in mid-traffic
    #1;
    core_rst_n = 1'b0;
    repeat (5) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    req_valid = 1'b0;
    load_quads(64);

    // AXI reset alone in mid-traffic
    #1;
    aresetn = 1'b0;
    repeat (6) @(posedge core_clk);
    #1;
    aresetn = 1'b1;
    load_quads(32);
    axi_arvalid = 1'b0;
    repeat (20) @(posedge core_clk);

    $display("checked %0d domain-cycles, %0d with an unknown control output", checked, unknown);
    if (checked > 0 && unknown == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule

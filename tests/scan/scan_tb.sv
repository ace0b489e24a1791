// Scan flush and capture through every chain of the stitched netlist.
`timescale 1ns / 1ps

module scan_tb;
  import tupelo_pkg::*;

  localparam realtime PERIOD = 40.0;    // 25 MHz shift on both clocks
  localparam int      REPORTED = 10;    // mismatches printed for each check

  // PORTS
  logic                 core_clk = 1'b0;
  logic                 aclk = 1'b0;
  logic                 core_rst_n = 1'b1;
  logic                 aresetn = 1'b1;
  logic [LOAD_BITS-1:0] load_data = '0;
  logic                 load_valid = 1'b0;
  logic                 load_ready;
  logic [REQ_BITS-1:0]  req_data = '0;
  logic                 req_valid = 1'b0;
  logic                 req_ready;
  logic [RES_BITS-1:0]  res_data;
  logic                 res_valid;
  logic                 res_ready = 1'b0;
  logic [7:0]           axi_awaddr = '0;
  logic                 axi_awvalid = 1'b0;
  logic                 axi_awready;
  logic [31:0]          axi_wdata = '0;
  logic [3:0]           axi_wstrb = '0;
  logic                 axi_wvalid = 1'b0;
  logic                 axi_wready;
  logic [1:0]           axi_bresp;
  logic                 axi_bvalid;
  logic                 axi_bready = 1'b0;
  logic [7:0]           axi_araddr = '0;
  logic                 axi_arvalid = 1'b0;
  logic                 axi_arready;
  logic [31:0]          axi_rdata;
  logic [1:0]           axi_rresp;
  logic                 axi_rvalid;
  logic                 axi_rready = 1'b0;
  logic                 scan_en = 1'b1;
  logic                 test_mode = 1'b1;
  logic [7:0]           scan_in = '0;
  logic [7:0]           scan_out;

  tupelo_mip dut (.*);

  `include "scan_chains.svh"

  // CLOCKS
  // Both clocks rise together, as the two clocks come from one source.
  always begin
    #(PERIOD / 2);
    core_clk = ~core_clk;
    aclk = ~aclk;
  end

  // PATTERN
  // Each chain gets zeros to clear the longest chain, a single one that walks through it, then a checkerboard that
  // fills it twice over. The one enters chain c at edge c later than chain 0's, and neighbouring chains get opposite
  // checkerboard phases, so that chains swapped at the ports cannot pass.
  int longest;
  int walk_edges;
  int total_edges;

  function automatic logic pattern_bit(int chain, int edge_index);
    if (edge_index < 0)
      return 1'bx;
    if (edge_index < walk_edges)
      return edge_index == longest + chain;
    return (edge_index - walk_edges + chain) % 2 == 0;
  endfunction

  // MACRO ENABLES
  // The macros sample their enables at the rising edge, so the value just before it is the one checked.
  int  enable_errors = 0;
  logic checking_enables = 1'b0;

  always @(posedge core_clk)
    if (checking_enables && scan_en === 1'b1)
      for (int k = 0; k < MACRO_PINS; k++)
        if (macro_enable[k] !== 1'b0) begin
          if (enable_errors < REPORTED)
            $display("macro enable %s is %b in shift at %0t", macro_pin_name[k], macro_enable[k], $time);
          enable_errors++;
        end

  // CHECKS
  int shift_errors = 0;
  int flop_errors = 0;
  int x_errors = 0;
  int arrival [CHAINS];
  int length [CHAINS];
  int first [CHAINS];

  task automatic check_chains(int edges);
    for (int c = 0; c < CHAINS; c++) begin
      logic expected;
      logic observed;

      observed = scan_out[chain_port(c)];
      expected = pattern_bit(c, edges - length[c]);
      if (edges >= length[c] && observed !== expected) begin
        if (shift_errors < REPORTED)
          $display("chain %0d scan_out is %b after %0d edges, expected %b", c, observed, edges, expected);
        shift_errors++;
      end
      if (arrival[c] < 0 && edges > longest + c && edges <= walk_edges && observed === 1'b1)
        arrival[c] = edges - longest - c;

      for (int p = 0; p < length[c] && p < edges; p++) begin
        expected = pattern_bit(c, edges - 1 - p);
        if (flop_q[first[c] + p] !== expected) begin
          if (flop_errors < REPORTED)
            $display("chain %0d position %0d %s is %b after %0d edges, expected %b", c, p,
                     flop_name[first[c] + p], flop_q[first[c] + p], edges, expected);
          flop_errors++;
        end
      end
    end
  endtask

  task automatic drive_scan_in(int edge_index);
    for (int c = 0; c < CHAINS; c++)
      scan_in[chain_port(c)] = pattern_bit(c, edge_index);
  endtask

  // SEQUENCE
  initial begin
    int measured_longest;
    int capture_x;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = chain_length(c);
      first[c] = chain_first(c);
      longest = length[c] > longest ? length[c] : longest;
      arrival[c] = -1;
    end
    walk_edges = 2 * longest + CHAINS + 8;
    total_edges = walk_edges + 2 * longest;

    // Flush
    checking_enables = 1'b1;
    drive_scan_in(0);
    for (int n = 0; n < total_edges; n++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      check_chains(n + 1);
      drive_scan_in(n + 1);
    end

    // Capture
    scan_en = 1'b0;
    @(posedge core_clk);
    @(negedge core_clk);
    scan_en = 1'b1;
    scan_in = '0;
    capture_x = 0;
    for (int k = 0; k < FLOPS; k++)
      if ($isunknown(flop_q[k])) begin
        if (capture_x < REPORTED)
          $display("%s is unknown after capture", flop_name[k]);
        capture_x++;
      end
    x_errors += capture_x;

    // Shift out
    for (int n = 0; n < longest; n++) begin
      for (int c = 0; c < CHAINS; c++)
        if (n < length[c] && $isunknown(scan_out[chain_port(c)])) begin
          if (x_errors < REPORTED)
            $display("chain %0d scan_out is unknown at bit %0d of the capture", c, n);
          x_errors++;
        end
      @(posedge core_clk);
      @(negedge core_clk);
    end
    checking_enables = 1'b0;

    // Figures
    measured_longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (arrival[c] < 0)
        $display("scan_chain_%0d_length none", c);
      else
        $display("scan_chain_%0d_length %0d", c, arrival[c]);
      if (arrival[c] != length[c])
        shift_errors++;
      measured_longest = arrival[c] > measured_longest ? arrival[c] : measured_longest;
    end
    $display("scan_chains %0d", CHAINS);
    $display("scan_flops %0d", FLOPS);
    $display("scan_longest_chain %0d", measured_longest);
    $display("scan_shift_mismatches %0d", shift_errors);
    $display("scan_flop_mismatches %0d", flop_errors);
    $display("scan_macro_enables_in_shift %0d", enable_errors);
    $display("scan_capture_unknowns %0d", x_errors);
    if (shift_errors || flop_errors || enable_errors || x_errors)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 20000);
    $display("watchdog expired at %0t", $time);
    $display("SCAN FAIL");
    $finish;
  end

endmodule

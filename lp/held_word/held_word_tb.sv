// Random port-A reads and port-B writes on one texel bank, each read checked against a shadow of the macros.
module held_word_tb;
  import tupelo_pkg::*;

  localparam int CYCLES    = 40000;
  localparam int ADDRESSES = 4;

  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;
  logic                             scan_en = 1'b0;
  logic [1:0]                       rd_read = '0;
  logic [1:0][ADDR_BITS-1:0]        rd_addr = '0;
  logic [1:0][WORD_BITS-1:0]        rd_data;
  logic [1:0]                       b_write = '0;
  logic [1:0]                       b_read = '0;
  logic [1:0][ADDR_BITS-1:0]        b_addr = '0;
  logic [1:0][TEXEL_BITS-1:0]       b_wdata = '0;
  logic [1:0][TEXEL_BITS-1:0]       b_rdata;

  texel_bank dut (.*);

  always #5 clk = ~clk;

  // SHADOW OF THE MACROS
  // A port-B write reaches its macro one edge after the bank samples it, and a
  // port-A read samples its macro one edge after the bank samples the request.
  // The captured word is used after the edge that follows.
  logic [1:0][ADDR_BITS-1:0]        base [ADDRESSES];
  logic [WORD_BITS-1:0]             shadow [2][ADDRESSES];
  logic [1:0]                       write_pending = '0;
  logic [1:0][ADDR_BITS-1:0]        write_addr;
  logic [1:0][TEXEL_BITS-1:0]       write_data;
  logic [1:0]                       read_pending = '0;
  logic [1:0][ADDR_BITS-1:0]        read_addr;
  logic [1:0]                       check_pending = '0;
  logic [1:0][WORD_BITS-1:0]        expected;
  logic [1:0]                       check_now = '0;
  logic [1:0][WORD_BITS-1:0]        check_word;
  logic [1:0][ADDR_BITS-1:0]        check_addr;
  logic [1:0][ADDR_BITS-1:0]        expected_addr;
  logic [1:0][ADDR_BITS-1:0]        last_addr = '0;
  logic [1:0]                       last_valid = '0;
  logic [1:0]                       rewritten = '0;
  int                               checked = 0;
  int                               repeats = 0;
  int                               rewrites = 0;
  int                               errors = 0;

  function automatic int slot(int macro, logic [ADDR_BITS-1:0] address);
    for (int i = 0; i < ADDRESSES; i++)
      if (base[i][macro] == address)
        return i;
    $fatal(1, "BENCH FAIL: word %0d of macro %0d is outside the bench's addresses", address, macro);
  endfunction

  always @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      check_now[m]  = check_pending[m];
      check_word[m] = expected[m];
      check_addr[m] = expected_addr[m];
      check_pending[m] = read_pending[m] && rst_n;
      if (read_pending[m]) begin
        expected[m]      = shadow[m][slot(m, read_addr[m])];
        expected_addr[m] = read_addr[m];
        if (last_valid[m] && read_addr[m] == last_addr[m])
          if (rewritten[m])
            rewrites++;
          else
            repeats++;
        last_addr[m]  = read_addr[m];
        last_valid[m] = 1'b1;
        rewritten[m]  = 1'b0;
      end
      if (write_pending[m]) begin
        shadow[m][slot(m, write_addr[m])] = {2'b00, write_data[m]};
        if (write_addr[m] == last_addr[m])
          rewritten[m] = 1'b1;
      end
      read_pending[m]  = rd_read[m] && rst_n && !scan_en;
      read_addr[m]     = rd_addr[m];
      write_pending[m] = b_write[m] && rst_n && !scan_en;
      write_addr[m]    = b_addr[m];
      write_data[m]    = b_wdata[m];
    end
  end

  always @(negedge clk)
    for (int m = 0; m < 2; m++)
      if (check_now[m]) begin
        checked++;
        if (rd_data[m] !== check_word[m]) begin
          errors++;
          if (errors <= 5)
            $display("BENCH FAIL at %0t: macro %0d word %0d read %h, expected %h", $time, m, check_addr[m],
                     rd_data[m], check_word[m]);
        end
      end

  // STIMULUS
  // Four addresses a macro, with the last read repeated more often than not.
  // A write never meets a read of the same word at the macro's edge, where the
  // macro gives no defined data.
  task automatic drive_cycle(bit writes_only);
    logic [1:0][ADDR_BITS-1:0] previous;
    previous = rd_addr;
    for (int m = 0; m < 2; m++) begin
      rd_read[m] = !writes_only && $urandom_range(99) < 60;
      if ($urandom_range(99) < 60)
        rd_addr[m] = previous[m];
      else
        rd_addr[m] = base[$urandom_range(ADDRESSES - 1)][m];
      b_write[m] = writes_only || $urandom_range(99) < 15;
      b_read[m]  = !b_write[m] && $urandom_range(99) < 5;
      b_addr[m]  = base[$urandom_range(ADDRESSES - 1)][m];
      b_wdata[m] = TEXEL_BITS'($urandom);
      if (b_write[m] && rd_read[m] && b_addr[m] == rd_addr[m])
        b_write[m] = 1'b0;
    end
  endtask

  task automatic idle();
    rd_read = '0;
    b_write = '0;
    b_read  = '0;
  endtask

  initial begin
    for (int i = 0; i < ADDRESSES; i++)
      for (int m = 0; m < 2; m++)
        base[i][m] = ADDR_BITS'($urandom_range(511));
    for (int i = 0; i < ADDRESSES; i++)
      for (int j = 0; j < i; j++)
        for (int m = 0; m < 2; m++)
          if (base[i][m] == base[j][m])
            base[i][m] = base[i][m] ^ ADDR_BITS'(i * 64 + 1);
    for (int m = 0; m < 2; m++)
      rd_addr[m] = base[0][m];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Every word written before it is read
    for (int i = 0; i < ADDRESSES; i++) begin
      @(negedge clk);
      for (int m = 0; m < 2; m++) begin
        b_write[m] = 1'b1;
        b_addr[m]  = base[i][m];
        b_wdata[m] = TEXEL_BITS'($urandom);
      end
    end
    @(negedge clk);
    idle();
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle % 997 == 500) begin
        // A pause, then scan mode and the reset that must follow it
        idle();
        repeat (4) @(negedge clk);
        scan_en = 1'b1;
        repeat (3) @(negedge clk);
        scan_en = 1'b0;
        rst_n   = 1'b0;
        @(negedge clk);
        rst_n   = 1'b1;
        @(negedge clk);
      end
      drive_cycle(cycle % 1500 > 1480);
    end
    @(negedge clk);
    idle();
    repeat (6) @(negedge clk);

    $display("FIGURE held_word_checked %0d", checked);
    $display("FIGURE held_word_repeats %0d", repeats);
    $display("FIGURE held_word_rewrites %0d", rewrites);
    if (errors == 0 && checked > CYCLES / 2)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d of %0d reads wrong", errors, checked);
    $finish;
  end

endmodule

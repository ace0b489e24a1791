module reread_tb;

  localparam int TILES         = 5;
  localparam int CREDITS       = 13;
  localparam int LATENCY_LIMIT = 13;
  localparam int WATCHDOG      = 4000;             // core cycles
  localparam int ERROR_LIMIT   = 200;
  localparam int SCALES        = 8;
  localparam int CLAMP_MAX     = 80;               // default LEVEL_CLAMP, in 1/16 level

  // Texel constants of the tiles, {Cr, Cb, Y}. Every channel differs widely
  // from tile to tile, so a word of the wrong tile moves any result it enters.
  localparam logic [29:0] TEXEL [1:TILES] = '{
    {10'd300,  10'd900,  10'd100},
    {10'd700,  10'd520,  10'd500},
    {10'd1000, 10'd100,  10'd900},
    {10'd40,   10'd700,  10'd300},
    {10'd620,  10'd1000, 10'd20}
  };

  localparam int SCALE [SCALES] = '{256, 279, 304, 332, 362, 395, 431, 470};   // 256 x 2^(i/8)
  localparam int EDGE [4] = '{0, 90, 8101, 8191};
  localparam int LOG2 [32] = '{0, 1, 3, 4, 5, 7, 8, 9, 10, 11, 13, 14, 15, 16, 17, 18,
                               19, 20, 21, 22, 22, 23, 24, 25, 26, 27, 27, 28, 29, 30, 31, 31};
  localparam int BASE [6] = '{0, 320, 256, 384, 272, 388};

  // CLOCKS, RESETS AND PORTS
  logic         core_clk = 1'b0;
  logic         aclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         aresetn = 1'b0;
  real          period_ns = 8.695;

  logic [127:0] load_data = '0;
  logic         load_valid = 1'b0;
  logic         load_ready;
  logic [106:0] req_data = '0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [45:0]  res_data;
  logic         res_valid;
  logic         res_ready = 1'b1;

  logic [7:0]   axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [7:0]   axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tupelo_mip dut (.*);

  // aclk toggles in the same step as each core_clk rise, so its rising edges
  // are core_clk rising edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  int cycle = 0;

  always @(posedge core_clk)
    cycle = cycle + 1;

  // READS OF A REQUEST
  // The bench works out the word each request reads in each macro, only to
  // confirm that its traffic sets up the case it is written for. A bank is
  // read where a footprint texel lies in it, and the coarse level only at a
  // nonzero fraction.
  typedef struct {
    bit read [4][2];                               // bank, macro
    int word [4][2];
    int level [4][2];
  } reads_t;

  function automatic int level_of_detail(logic [106:0] request);
    longint dudx = longint'($signed(request[41:26]));
    longint dvdx = longint'($signed(request[57:42]));
    longint dudy = longint'($signed(request[73:58]));
    longint dvdy = longint'($signed(request[89:74]));
    longint sx = dudx * dudx + dvdx * dvdx;
    longint sy = dudy * dudy + dvdy * dvdy;
    longint larger = sx > sy ? sx : sy;
    int lead = 0;
    int mantissa;
    int lod;
    if (larger == 0)
      larger = 1;
    for (int i = 0; i < 32; i++)
      if (larger[i])
        lead = i;
    mantissa = int'((((larger << (31 - lead)) & 64'hFFFF_FFFF) >> 26) & 31);
    lod = (32 * (lead - 16) + LOG2[mantissa] + 2) >>> 2;
    if (lod < 0)
      lod = 0;
    if (lod > CLAMP_MAX)
      lod = CLAMP_MAX;
    return lod;
  endfunction

  function automatic void add_level(inout reads_t reads, input logic [106:0] request, input int level,
                                    input bit role);
    int width = 32 >> level;
    int macro = int'(role) ^ (level % 2);
    int centre_u = int'(request[12:0]) - (1 << (7 + level));
    int centre_v = int'(request[25:13]) - (1 << (7 + level));
    int x [2];
    int y [2];
    x[0] = centre_u >>> (8 + level);
    y[0] = centre_v >>> (8 + level);
    x[1] = x[0] + 1;
    y[1] = y[0] + 1;
    for (int i = 0; i < 2; i++) begin
      x[i] = x[i] < 0 ? 0 : x[i] > width - 1 ? width - 1 : x[i];
      y[i] = y[i] < 0 ? 0 : y[i] > width - 1 ? width - 1 : y[i];
    end
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2; j++)
          if (x[i] % 2 == b % 2 && y[j] % 2 == b / 2) begin
            reads.read[b][macro] = 1'b1;
            reads.word[b][macro] = BASE[level] | ((y[j] >> 1) * (width / 2) + (x[i] >> 1));
            reads.level[b][macro] = level;
          end
  endfunction

  function automatic reads_t request_reads(logic [106:0] request, bit role);
    reads_t reads;
    int lod = level_of_detail(request);
    int level = lod >> 4;
    for (int b = 0; b < 4; b++)
      for (int m = 0; m < 2; m++) begin
        reads.read[b][m] = 1'b0;
        reads.word[b][m] = -1;
        reads.level[b][m] = -1;
      end
    add_level(reads, request, level, role);
    if (lod % 16 != 0)
      add_level(reads, request, level + 1, role);
    return reads;
  endfunction

  // REQUESTS
  function automatic logic [106:0] make_request(int u, int v, int dudx, int dvdx, int dudy, int dvdy, int tag,
                                                bit last);
    return {last, 16'(tag), 16'(dvdy), 16'(dudy), 16'(dvdx), 16'(dudx), 13'(v), 13'(u)};
  endfunction

  // The opening request reads both levels of every bank, with weight on every
  // texel, at u = 13.30 and v = 18.70 with level 0.5. Each tile's requests
  // start and end with it, so its words are the ones a bank holds when the
  // next tile of the same role is loaded.
  function automatic logic [106:0] opening_request(int tag, bit last);
    return make_request(13 * 256 + 77, 18 * 256 + 179, 362, 0, 0, 362, tag, last);
  endfunction

  // Level 0 at the texel-centre corner reads bank 0 alone.
  function automatic logic [106:0] corner_request(int tag);
    return make_request(0, 0, 256, 0, 0, 256, tag, 1'b1);
  endfunction

  // Levels from magnified to past level 5 in eighths of a level, three
  // positions each: one on the tile's edges, two spread by an LCG.
  logic [106:0] sweep [$];

  function automatic void build_sweep();
    int unsigned position = 32'd1;
    sweep.delete();
    sweep.push_back(opening_request(0, 1'b0));
    for (int k = 0; k < 7 * SCALES; k++) begin
      int scale = (SCALE[k % SCALES] << (k / SCALES)) >> 1;
      for (int p = 0; p < 3; p++) begin
        int u;
        int v;
        position = position * 32'd1103515245 + 32'd12345;
        u = int'(position[28:16]);
        position = position * 32'd1103515245 + 32'd12345;
        v = int'(position[28:16]);
        if (p == 0) begin
          u = EDGE[k % 4];
          v = EDGE[(k / 4) % 4];
        end
        if (p == 2)
          sweep.push_back(make_request(u, v, scale, scale / 2, -scale / 4, scale - scale / 8, 0, 1'b0));
        else
          sweep.push_back(make_request(u, v, scale, 0, 0, scale, 0, 1'b0));
      end
    end
    sweep.push_back(opening_request(0, 1'b0));
  endfunction

  // DRIVER AND SCOREBOARD STATE
  event tick;

  int          load_tile = TILES + 1;              // tile being offered, none until the reset ends
  int          load_quad = 0;
  bit          load_fire = 1'b0;

  logic [106:0] request_queue [$];
  int          request_tile [$];
  bit          req_fire = 1'b0;

  logic [45:0] expected_queue [$];
  int          expected_edge [$];
  int          errors = 0;
  int          requests_sent [1:TILES];
  int          results_checked [1:TILES];
  int          wrong_results [1:TILES];
  int          results_total = 0;
  int          max_latency = 0;

  // read tracking
  int          macro_reads [1:TILES][4][2];
  bit          level_read [6][4];
  int          last_word [4][2];
  int          last_tile [4][2];
  int          held_first [1:TILES];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at core edge %0d: %s", cycle, message);
  endfunction

  function automatic void note_reads(logic [106:0] request, int tile);
    reads_t reads = request_reads(request, 1'((tile - 1) % 2));
    for (int b = 0; b < 4; b++)
      for (int m = 0; m < 2; m++)
        if (reads.read[b][m]) begin
          macro_reads[tile][b][m]++;
          if (tile == 1)
            level_read[reads.level[b][m]][b] = 1'b1;
          if (tile % 2 == 1 && last_tile[b][m] == tile - 2 && last_word[b][m] == reads.word[b][m])
            held_first[tile]++;
          last_word[b][m] = reads.word[b][m];
          last_tile[b][m] = tile;
        end
  endfunction

  // EDGE ACCOUNTING
  // Inputs change at the falling edge. Every stream output comes from a flop,
  // so the values seen here are those that the next rising edge samples,
  // and a transfer at that edge is decided here.
  always @(negedge core_clk) begin : edge_accounting
    logic [45:0] expected;
    int          latency;
    int          tile;

    if (load_fire) begin
      load_quad++;
      if (load_quad == 256) begin
        load_quad = 0;
        load_tile++;
      end
    end
    if (req_fire) begin
      void'(request_queue.pop_front());
      void'(request_tile.pop_front());
    end

    // drivers
    load_valid = core_rst_n && load_tile <= TILES;
    if (load_tile <= TILES)
      load_data = {4{2'b00, TEXEL[load_tile]}};
    req_valid = core_rst_n && request_queue.size() > 0;
    if (request_queue.size() > 0)
      req_data = request_queue[0];

    // transfers at the next edge
    load_fire = load_valid && load_ready;
    req_fire = req_valid && req_ready;

    // results
    if (res_valid && res_ready) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("result %h with no request outstanding", res_data));
      end else begin
        expected = expected_queue.pop_front();
        latency = cycle + 1 - expected_edge.pop_front();
        tile = int'(expected[45:42]);
        if (res_data !== expected) begin
          wrong_results[tile]++;
          fail($sformatf("tile %0d request %0d (tag %h): expected %h got %h", tile, int'(expected[41:30]),
                         expected[45:30], expected, res_data));
        end
        if (latency > LATENCY_LIMIT)
          fail($sformatf("tag %h took %0d cycles", expected[45:30], latency));
        if (latency > max_latency)
          max_latency = latency;
        results_checked[tile]++;
        results_total++;
      end
    end

    // requests
    if (req_fire) begin
      tile = request_tile[0];
      if (expected_queue.size() >= CREDITS)
        fail($sformatf("request accepted with %0d outstanding", expected_queue.size()));
      expected_queue.push_back({req_data[105:90], TEXEL[tile]});
      expected_edge.push_back(cycle + 1);
      requests_sent[tile]++;
      note_reads(req_data, tile);
    end

    // watchdog and error limit
    if (cycle > WATCHDOG) begin
      $display("ERROR at core edge %0d: watchdog expired", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (errors >= ERROR_LIMIT) begin
      $display("ERROR at core edge %0d: too many errors", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    -> tick;
  end

  // SCENARIO HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // Tags carry the tile in bits 15:12 and the request's place in 11:0.
  task automatic send_sweep(int tile, bit last);
    for (int i = 0; i < sweep.size(); i++) begin
      logic [106:0] request = sweep[i];
      request[105:90] = 16'((tile << 12) | i);
      request[106] = last && i == sweep.size() - 1;
      request_queue.push_back(request);
      request_tile.push_back(tile);
    end
  endtask

  task automatic send_corner(int tile);
    request_queue.push_back(corner_request(tile << 12));
    request_tile.push_back(tile);
  endtask

  function automatic string bank_table(int tile);
    string text = "";
    for (int b = 0; b < 4; b++)
      text = {text, $sformatf("  bank %0d %0d/%0d", b, macro_reads[tile][b][0], macro_reads[tile][b][1])};
    return text;
  endfunction

  // SCENARIO
  // Tiles 1, 3 and 5 have role 0, tiles 2 and 4 role 1. Tiles 2 and 4 take a
  // single corner request, which reads bank 0 alone, so the other seven
  // macros still hold a word of the role-0 tile before them when the next
  // role-0 tile rewrites it, and that tile's first request reads it again.
  // Tile 5 starts one cycle later after its commit than tile 3 does, because
  // a held flag that toggles while idle would be missed on one parity.
  initial begin
    int total;
    for (int t = 1; t <= TILES; t++) begin
      requests_sent[t] = 0;
      results_checked[t] = 0;
      wrong_results[t] = 0;
      held_first[t] = 0;
      for (int b = 0; b < 4; b++)
        for (int m = 0; m < 2; m++)
          macro_reads[t][b][m] = 0;
    end
    for (int b = 0; b < 4; b++)
      for (int m = 0; m < 2; m++) begin
        last_word[b][m] = -1;
        last_tile[b][m] = 0;
      end
    build_sweep();

    // reset
    wait_cycles(6);
    core_rst_n = 1'b1;
    aresetn = 1'b1;
    load_tile = 1;

    // tiles 1 to 4
    send_sweep(1, 1'b1);
    send_corner(2);
    send_sweep(3, 1'b1);
    send_corner(4);

    // tile 5, one cycle late
    while (requests_sent[4] == 0)
      @(tick);
    while (req_ready)
      @(tick);
    while (!req_ready)
      @(tick);
    send_sweep(5, 1'b0);

    total = 3 * sweep.size() + 2;
    while (results_total < total)
      @(tick);
    wait_cycles(4);

    // report
    for (int t = 1; t <= TILES; t++)
      $display("tile %0d (role %0d): %0d requests, %0d results checked, %0d wrong", t, (t - 1) % 2,
               requests_sent[t], results_checked[t], wrong_results[t]);
    for (int t = 1; t <= TILES; t++)
      $display("tile %0d reads, macro 0/1:%s", t, bank_table(t));
    $display("first read of a macro at its word of the previous role-0 tile: tile 3 %0d of 8, tile 5 %0d of 8",
             held_first[3], held_first[5]);
    $display("largest latency %0d cycles, %0d core cycles", max_latency, cycle);

    // setup
    for (int level = 0; level < 6; level++)
      for (int b = 0; b < (level == 5 ? 1 : 4); b++)
        if (!level_read[level][b])
          fail($sformatf("tile 1 never reads level %0d in bank %0d", level, b));
    if (held_first[3] < 7 || held_first[5] < 7)
      fail("fewer than seven macros are first read at the word they held across the load");
    for (int b = 1; b < 4; b++)
      for (int m = 0; m < 2; m++)
        if (macro_reads[2][b][m] != 0 || macro_reads[4][b][m] != 0)
          fail($sformatf("a role-1 tile reads bank %0d, macro %0d", b, m));
    if (expected_queue.size() != 0)
      fail($sformatf("%0d results never arrived", expected_queue.size()));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
